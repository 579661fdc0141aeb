module corner_generator #(
  parameter int BEAT_CYCLES = 1
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         slot_load_valid,
  input  logic         slot_load_index,
  input  logic [511:0] slot_load_record,
  output logic [1:0]   slot_free,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_slot,
  input  logic [7:0]   job_sequence,
  input  logic [2:0]   job_level,
  input  logic [1:0]   job_depth,
  input  logic [5:0]   job_index,
  input  logic         job_malformed,
  input  logic         job_last,

  input  logic         offset_slot,
  output logic [31:0]  offset_scale,
  output logic [31:0]  offset_bias,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_phase,
  output logic [7:0]   beat_sequence,
  output logic [2:0]   beat_level,
  output logic [1:0]   beat_depth,
  output logic [5:0]   beat_index,
  output logic         beat_malformed,
  output logic [31:0]  beat_position_low [3],
  output logic [31:0]  beat_position_high [3],
  output logic [31:0]  beat_direction_low [3],
  output logic [31:0]  beat_direction_high [3],

  output logic         active
);

  typedef struct packed {
    logic       valid;
    logic       lanes;
    logic       block_write;
    logic       block_slot;
    logic [3:0] block_index;
    logic [1:0] corner;
    logic       phase;
    logic       first;
    logic       last;
    logic [7:0] sequence_number;
    logic [2:0] level;
    logic [1:0] depth;
    logic [5:0] index;
    logic       malformed;
  } beat_tag_t;

  localparam int POSITION_BASE [3] = '{0, 96, 256};

  function automatic logic [31:0] position_field(input logic [511:0] record, input int corner, input int axis);
    position_field = record[POSITION_BASE[corner] + 32 * axis +: 32];
  endfunction

  function automatic logic [15:0] direction_field(input logic [511:0] record, input int corner, input int axis);
    direction_field = record[352 + 48 * corner + 16 * axis +: 16];
  endfunction

  // point numbers: 0-2 root corners, 3-5 root midpoints, 6-8 block corners
  function automatic logic [3:0] parent_point(input logic [1:0] kind, input logic [1:0] root_child, input logic [1:0] corner);
    logic [1:0] pair;
    pair = corner + root_child == 2'd1 ? 2'd0 : corner + root_child == 2'd3 ? 2'd1 : 2'd2;
    case (kind)
      2'd0: parent_point = {2'd0, corner};
      2'd1: begin
        if (root_child == 2'd3) begin
          parent_point = corner == 2'd2 ? 4'd3 : 4'd4 + {2'd0, corner};
        end else if (corner == root_child) begin
          parent_point = {2'd0, corner};
        end else begin
          parent_point = 4'd3 + {2'd0, pair};
        end
      end
      default: parent_point = 4'd6 + {2'd0, corner};
    endcase
  endfunction

  // The upper bound of a root midpoint is rebuilt from its lower bound and
  // its own bits 0 and 23. An inexact result steps one unit in the last place,
  // which always flips bit 0. A result below the normal range rounds to zero
  // on one side and to the smallest normal on the other, which flips bit 23
  // only.
  function automatic logic [31:0] upper_bound(input logic [31:0] lower, input logic [1:0] kept);
    if (lower[0] != kept[0]) begin
      upper_bound = {lower[31], lower[30:0] + {{30{lower[31]}}, 1'b1}};
    end else if (lower[23] != kept[1]) begin
      upper_bound = lower[31] ? 32'h0000_0000 : 32'h0080_0000;
    end else begin
      upper_bound = lower;
    end
  endfunction

  function automatic logic [11:0] corner_weights(input logic [1:0] depth, input logic [5:0] index, input logic [1:0] corner);
    logic [3:0] weight [3][3];
    logic [3:0] next [3][3];
    logic [1:0] digit;
    for (int point = 0; point < 3; point++) begin
      for (int root = 0; root < 3; root++) begin
        weight[point][root] = point == root ? 4'd8 : 4'd0;
      end
    end
    for (int level = 0; level < 3; level++) begin
      if (level < depth) begin
        digit = index[2 * (int'(depth) - 1 - level) +: 2];
        for (int point = 0; point < 3; point++) begin
          for (int root = 0; root < 3; root++) begin
            if (digit == 2'd3) begin
              next[point][root] = 4'((5'(weight[(point + 1) % 3][root]) + 5'(weight[(point + 2) % 3][root])) >> 1);
            end else begin
              next[point][root] = 4'((5'(weight[point][root]) + 5'(weight[digit][root])) >> 1);
            end
          end
        end
        weight = next;
      end
    end
    corner_weights = {weight[corner][2], weight[corner][1], weight[corner][0]};
  endfunction

  // record slots
  logic [511:0] record [2];
  logic [1:0]   slot_busy;

  always_ff @(posedge clk) begin
    if (slot_load_valid) begin
      record[slot_load_index] <= slot_load_record;
    end
  end

  // current job
  logic        current_valid;
  logic        current_slot;
  logic [7:0]  current_sequence;
  logic [2:0]  current_level;
  logic [1:0]  current_depth;
  logic [5:0]  current_index;
  logic        current_malformed;
  logic        current_last;
  logic [1:0]  beat;
  logic        phase;
  logic        filling;

  // root midpoints per slot and the corners of the last block node
  logic [31:0] middle_low [2][3][3];
  logic [1:0]  middle_kept [2][3][3];
  logic [1:0]  middle_valid;
  logic [1:0]  middle_pending;
  logic [31:0] block_low [3][3];
  logic [31:0] block_high [3][3];
  logic [31:0] midpoint_low [3];
  logic [31:0] midpoint_high [3];
  logic        block_tag_valid;
  logic        block_tag_slot;
  logic [3:0]  block_tag_index;
  logic [2:0]  block_entry_valid;
  beat_tag_t   issue_tag;
  beat_tag_t   tag [4];

  // beat selection
  logic       block_hit;
  logic [2:0] block_written;
  logic       fill_needed;
  logic       filling_now;
  logic [1:0] kind;
  logic [1:0] root_child;
  logic [1:0] child;
  logic [1:0] first_corner;
  logic [1:0] second_corner;
  logic [3:0] first_point;
  logic [3:0] second_point;
  logic       beat_ready;
  logic       issue;
  logic       last_phase;
  logic       job_done;
  logic       start_of_sequence;
  logic       block_start;

  assign fill_needed = current_valid & ~current_malformed & (current_depth == 2'd3)
                     & ~(block_tag_valid & (block_tag_slot == current_slot) & (block_tag_index == current_index[5:2]));
  assign start_of_sequence = (beat == 2'd0) & ~phase;
  assign filling_now = filling | (start_of_sequence & fill_needed);

  always_comb begin
    kind = 2'd0;
    root_child = 2'd0;
    child = beat;
    if (filling_now) begin
      kind = 2'd1;
      root_child = current_index[5:4];
      child = current_index[3:2];
    end else begin
      case (current_depth)
        2'd0: child = beat;
        2'd1: child = current_index[1:0];
        2'd2: begin
          kind = 2'd1;
          root_child = current_index[3:2];
          child = current_index[1:0];
        end
        default: begin
          kind = 2'd2;
          child = current_index[1:0];
        end
      endcase
    end
    first_corner = child == 2'd3 ? (beat == 2'd2 ? 2'd0 : beat + 2'd1) : beat;
    second_corner = child == 2'd3 ? (beat == 2'd0 ? 2'd2 : beat - 2'd1) : child;
    first_point = parent_point(kind, root_child, first_corner);
    second_point = parent_point(kind, root_child, second_corner);
  end

  always_comb begin
    beat_ready = current_valid;
    if (current_valid & ~current_malformed) begin
      if (kind == 2'd1) begin
        beat_ready = middle_valid[current_slot];
      end else if (kind == 2'd2) begin
        beat_ready = block_written[first_corner] & block_written[second_corner];
      end
    end
  end

  assign issue = beat_ready;
  assign last_phase = (BEAT_CYCLES == 1) | phase;
  assign job_done = issue & ~filling_now & (beat == 2'd2) & last_phase;
  assign job_ready = ~current_valid | job_done;
  assign block_start = issue & start_of_sequence & ~current_malformed & (filling_now | (current_depth == 2'd2));

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      beat <= 2'd0;
      phase <= 1'b0;
      filling <= 1'b0;
    end else if (job_valid & job_ready) begin
      current_valid <= 1'b1;
      beat <= 2'd0;
      phase <= 1'b0;
      filling <= 1'b0;
    end else if (job_done) begin
      current_valid <= 1'b0;
      beat <= 2'd0;
      phase <= 1'b0;
      filling <= 1'b0;
    end else if (issue) begin
      if (last_phase) begin
        phase <= 1'b0;
        beat <= beat == 2'd2 ? 2'd0 : beat + 2'd1;
        filling <= filling_now & (beat != 2'd2);
      end else begin
        phase <= 1'b1;
        filling <= filling_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid & job_ready) begin
      current_slot <= job_slot;
      current_sequence <= job_sequence;
      current_level <= job_level;
      current_depth <= job_depth;
      current_index <= job_index;
      current_malformed <= job_malformed;
      current_last <= job_last;
    end
  end

  // scale and bias for the offset unit
  assign offset_scale = record[offset_slot][223:192];
  assign offset_bias = record[offset_slot][255:224];

  // slot state
  logic [1:0] slot_release;

  assign slot_release[0] = job_done & current_last & ~current_malformed & ~current_slot;
  assign slot_release[1] = job_done & current_last & ~current_malformed & current_slot;
  assign slot_free = ~slot_busy;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (reset) begin
        slot_busy[slot] <= 1'b0;
      end else if (slot_load_valid & (slot_load_index == 1'(slot))) begin
        slot_busy[slot] <= 1'b1;
      end else if (slot_release[slot]) begin
        slot_busy[slot] <= 1'b0;
      end
    end
  end

  // root midpoint engine, one coordinate a cycle
  logic       engine_busy;
  logic       engine_slot;
  logic [3:0] engine_step;
  logic       engine_start;
  logic       engine_start_slot;
  logic [1:0] engine_point;
  logic [1:0] engine_axis;
  logic [31:0] engine_first;
  logic [31:0] engine_second;
  logic [31:0] engine_down;
  logic [31:0] engine_up;

  typedef struct packed {
    logic       valid;
    logic       slot;
    logic [1:0] point;
    logic [1:0] axis;
    logic       last;
  } engine_tag_t;

  engine_tag_t engine_tag [3];

  // a new run waits for the last one to drain, so that its final write
  // cannot validate a slot that was reloaded in the meantime
  assign engine_start = ~engine_busy & ~engine_tag[0].valid & ~engine_tag[1].valid & ~engine_tag[2].valid
                      & (|middle_pending);
  assign engine_start_slot = ~middle_pending[0];
  assign engine_point = 2'(engine_step / 4'd3);
  assign engine_axis = 2'(engine_step % 4'd3);

  always_ff @(posedge clk) begin
    engine_first <= '0;
    engine_second <= '0;
    for (int point = 0; point < 3; point++) begin
      for (int axis = 0; axis < 3; axis++) begin
        if (engine_point == 2'(point) && engine_axis == 2'(axis)) begin
          engine_first <= position_field(record[engine_slot], point, axis);
          engine_second <= position_field(record[engine_slot], (point + 1) % 3, axis);
        end
      end
    end
  end

  midpoint_adder engine_adder (
    .clk         (clk),
    .first       (engine_first),
    .second      (engine_second),
    .result_down (engine_down),
    .result_up   (engine_up)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_busy <= 1'b0;
      engine_step <= 4'd0;
      engine_tag[0].valid <= 1'b0;
      engine_tag[1].valid <= 1'b0;
      engine_tag[2].valid <= 1'b0;
    end else begin
      if (engine_start) begin
        engine_busy <= 1'b1;
        engine_slot <= engine_start_slot;
        engine_step <= 4'd0;
      end else if (engine_busy) begin
        engine_step <= engine_step + 4'd1;
        if (engine_step == 4'd8) begin
          engine_busy <= 1'b0;
        end
      end
      engine_tag[0].valid <= engine_busy;
      engine_tag[0].slot <= engine_slot;
      engine_tag[0].point <= engine_point;
      engine_tag[0].axis <= engine_axis;
      engine_tag[0].last <= engine_step == 4'd8;
      engine_tag[1] <= engine_tag[0];
      engine_tag[2] <= engine_tag[1];
    end
  end

  // a reload during a run sets the slot pending again, which keeps the
  // stale run from marking the midpoints valid
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (reset) begin
        middle_pending[slot] <= 1'b0;
        middle_valid[slot] <= 1'b0;
      end else if (slot_load_valid & (slot_load_index == 1'(slot))) begin
        middle_pending[slot] <= 1'b1;
        middle_valid[slot] <= 1'b0;
      end else begin
        if (engine_start & (engine_start_slot == 1'(slot))) begin
          middle_pending[slot] <= 1'b0;
        end
        if (engine_tag[2].valid & engine_tag[2].last & (engine_tag[2].slot == 1'(slot)) & ~middle_pending[slot]) begin
          middle_valid[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_tag[2].valid) begin
      middle_low[engine_tag[2].slot][engine_tag[2].point][engine_tag[2].axis] <= engine_down;
      middle_kept[engine_tag[2].slot][engine_tag[2].point][engine_tag[2].axis] <= {engine_up[23], engine_up[0]};
    end
  end

  // operand selection
  // A block corner that leaves the adders in the issue cycle of its reader is
  // taken straight from the adder outputs.
  logic [31:0] point_low [9][3];
  logic [31:0] point_high [9][3];
  logic        forward_first;
  logic        forward_second;
  logic [31:0] first_low [3];
  logic [31:0] first_high [3];
  logic [31:0] second_low [3];
  logic [31:0] second_high [3];

  // the upper bounds are rebuilt ahead of the point select, off the issue path
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      for (int corner = 0; corner < 3; corner++) begin
        point_low[corner][axis] = position_field(record[current_slot], corner, axis);
        point_high[corner][axis] = position_field(record[current_slot], corner, axis);
        point_low[3 + corner][axis] = middle_low[current_slot][corner][axis];
        point_high[3 + corner][axis] = upper_bound(middle_low[current_slot][corner][axis],
                                                   middle_kept[current_slot][corner][axis]);
        point_low[6 + corner][axis] = block_low[corner][axis];
        point_high[6 + corner][axis] = block_high[corner][axis];
      end
    end
  end

  assign forward_first = block_hit & (first_point == 4'd6 + {2'd0, tag[2].corner});
  assign forward_second = block_hit & (second_point == 4'd6 + {2'd0, tag[2].corner});

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      first_low[axis] <= forward_first ? midpoint_low[axis] : point_low[first_point][axis];
      first_high[axis] <= forward_first ? midpoint_high[axis] : point_high[first_point][axis];
      second_low[axis] <= forward_second ? midpoint_low[axis] : point_low[second_point][axis];
      second_high[axis] <= forward_second ? midpoint_high[axis] : point_high[second_point][axis];
    end
  end

  // job weights and directions
  // The weights rotate as the beat advances, so that the current corner's
  // weights are always in the first entry. The directions are read from the
  // record when the job is taken.
  logic [11:0] job_weights [3];
  logic [15:0] job_half [3][3];

  always_ff @(posedge clk) begin
    if (job_valid & job_ready) begin
      for (int corner = 0; corner < 3; corner++) begin
        job_weights[corner] <= corner_weights(job_depth, job_index, 2'(corner));
      end
    end else if (issue & last_phase) begin
      job_weights[0] <= job_weights[1];
      job_weights[1] <= job_weights[2];
      job_weights[2] <= job_weights[0];
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid & job_ready) begin
      for (int axis = 0; axis < 3; axis++) begin
        for (int corner = 0; corner < 3; corner++) begin
          job_half[axis][corner] <= direction_field(record[job_slot], corner, axis);
        end
      end
    end
  end

  // corner units
  logic [31:0] unused_up [3];
  logic [31:0] unused_down [3];
  logic [3:0]  weight [3];

  assign {weight[2], weight[1], weight[0]} = job_weights[0];

  for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
    midpoint_adder #(
      .ROUND_UP    (1'b0)
    ) low_adder (
      .clk         (clk),
      .first       (first_low[axis]),
      .second      (second_low[axis]),
      .result_down (midpoint_low[axis]),
      .result_up   (unused_up[axis])
    );

    midpoint_adder #(
      .ROUND_DOWN  (1'b0)
    ) high_adder (
      .clk         (clk),
      .first       (first_high[axis]),
      .second      (second_high[axis]),
      .result_down (unused_down[axis]),
      .result_up   (midpoint_high[axis])
    );

    direction_sum direction (
      .clk         (clk),
      .weight      (weight),
      .half        (job_half[axis]),
      .result_down (beat_direction_low[axis]),
      .result_up   (beat_direction_high[axis])
    );
  end

  // beat tags
  always_comb begin
    issue_tag.valid = issue;
    issue_tag.lanes = issue & ~filling_now;
    issue_tag.block_write = issue & ~current_malformed & (filling_now | (current_depth == 2'd2));
    issue_tag.block_slot = current_slot;
    issue_tag.block_index = filling_now ? current_index[5:2] : current_index[3:0];
    issue_tag.corner = beat;
    issue_tag.phase = phase;
    issue_tag.first = start_of_sequence & ~filling_now;
    issue_tag.last = job_done;
    issue_tag.sequence_number = current_sequence;
    issue_tag.level = current_level;
    issue_tag.depth = current_depth;
    issue_tag.index = current_index;
    issue_tag.malformed = current_malformed;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 4; stage++) begin
        tag[stage] <= '0;
      end
    end else begin
      tag[0] <= issue_tag;
      for (int stage = 1; stage < 4; stage++) begin
        tag[stage] <= tag[stage - 1];
      end
    end
  end

  // block corners, written as the results leave the adders
  assign block_hit = tag[2].block_write & block_tag_valid
                   & (tag[2].block_slot == block_tag_slot) & (tag[2].block_index == block_tag_index);

  always_comb begin
    for (int corner = 0; corner < 3; corner++) begin
      block_written[corner] = block_entry_valid[corner] | (block_hit & (tag[2].corner == 2'(corner)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_tag_valid <= 1'b0;
      block_entry_valid <= 3'b000;
    end else if (block_start) begin
      block_tag_valid <= 1'b1;
      block_tag_slot <= current_slot;
      block_tag_index <= filling_now ? current_index[5:2] : current_index[3:0];
      block_entry_valid <= 3'b000;
    end else begin
      if (slot_load_valid & (slot_load_index == block_tag_slot)) begin
        block_tag_valid <= 1'b0;
      end
      if (block_hit) begin
        block_entry_valid[tag[2].corner] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_hit) begin
      for (int axis = 0; axis < 3; axis++) begin
        block_low[tag[2].corner][axis] <= midpoint_low[axis];
        block_high[tag[2].corner][axis] <= midpoint_high[axis];
      end
    end
  end

  // beat register
  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      beat_position_low[axis] <= midpoint_low[axis];
      beat_position_high[axis] <= midpoint_high[axis];
    end
  end

  assign beat_valid = tag[3].lanes;
  assign beat_first = tag[3].first;
  assign beat_last = tag[3].last;
  assign beat_phase = tag[3].phase;
  assign beat_sequence = tag[3].sequence_number;
  assign beat_level = tag[3].level;
  assign beat_depth = tag[3].depth;
  assign beat_index = tag[3].index;
  assign beat_malformed = tag[3].malformed;

  assign active = slot_load_valid | job_valid | current_valid | engine_busy | (|middle_pending)
                | engine_tag[0].valid | engine_tag[1].valid | engine_tag[2].valid
                | tag[0].valid | tag[1].valid | tag[2].valid | tag[3].valid;

endmodule
