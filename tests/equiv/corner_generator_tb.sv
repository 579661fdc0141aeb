module corner_generator_tb;

  logic         clk = 1'b0;
  logic         reset;
  logic         slot_load_valid;
  logic         slot_load_index;
  logic [511:0] slot_load_record;
  logic         job_valid;
  logic         job_slot;
  logic [7:0]   job_sequence;
  logic [2:0]   job_level;
  logic [1:0]   job_depth;
  logic [5:0]   job_index;
  logic         job_malformed;
  logic         job_last;
  logic         offset_slot;

  typedef struct packed {
    logic [1:0]  slot_free;
    logic        job_ready;
    logic [31:0] offset_scale;
    logic [31:0] offset_bias;
    logic        beat_valid;
    logic        beat_first;
    logic        beat_last;
    logic        beat_phase;
    logic [7:0]  beat_sequence;
    logic [2:0]  beat_level;
    logic [1:0]  beat_depth;
    logic [5:0]  beat_index;
    logic        beat_malformed;
    logic [3*32-1:0] position_low;
    logic [3*32-1:0] position_high;
    logic [3*32-1:0] direction_low;
    logic [3*32-1:0] direction_high;
    logic        active;
  } ports_t;

  ports_t      present, original;
  logic [31:0] position_low [2][3];
  logic [31:0] position_high [2][3];
  logic [31:0] direction_low [2][3];
  logic [31:0] direction_high [2][3];

  corner_generator #(.BEAT_CYCLES(`BEAT_CYCLES)) dut (
    .clk, .reset, .slot_load_valid, .slot_load_index, .slot_load_record,
    .slot_free (present.slot_free),
    .job_valid, .job_ready (present.job_ready), .job_slot, .job_sequence, .job_level, .job_depth,
    .job_index, .job_malformed, .job_last, .offset_slot,
    .offset_scale (present.offset_scale), .offset_bias (present.offset_bias),
    .beat_valid (present.beat_valid), .beat_first (present.beat_first), .beat_last (present.beat_last),
    .beat_phase (present.beat_phase), .beat_sequence (present.beat_sequence), .beat_level (present.beat_level),
    .beat_depth (present.beat_depth), .beat_index (present.beat_index), .beat_malformed (present.beat_malformed),
    .beat_position_low (position_low[0]), .beat_position_high (position_high[0]),
    .beat_direction_low (direction_low[0]), .beat_direction_high (direction_high[0]),
    .active (present.active)
  );

  corner_generator_release #(.BEAT_CYCLES(`BEAT_CYCLES)) reference (
    .clk, .reset, .slot_load_valid, .slot_load_index, .slot_load_record,
    .slot_free (original.slot_free),
    .job_valid, .job_ready (original.job_ready), .job_slot, .job_sequence, .job_level, .job_depth,
    .job_index, .job_malformed, .job_last, .offset_slot,
    .offset_scale (original.offset_scale), .offset_bias (original.offset_bias),
    .beat_valid (original.beat_valid), .beat_first (original.beat_first), .beat_last (original.beat_last),
    .beat_phase (original.beat_phase), .beat_sequence (original.beat_sequence), .beat_level (original.beat_level),
    .beat_depth (original.beat_depth), .beat_index (original.beat_index), .beat_malformed (original.beat_malformed),
    .beat_position_low (position_low[1]), .beat_position_high (position_high[1]),
    .beat_direction_low (direction_low[1]), .beat_direction_high (direction_high[1]),
    .active (original.active)
  );

  assign present.position_low = {position_low[0][2], position_low[0][1], position_low[0][0]};
  assign present.position_high = {position_high[0][2], position_high[0][1], position_high[0][0]};
  assign present.direction_low = {direction_low[0][2], direction_low[0][1], direction_low[0][0]};
  assign present.direction_high = {direction_high[0][2], direction_high[0][1], direction_high[0][0]};
  assign original.position_low = {position_low[1][2], position_low[1][1], position_low[1][0]};
  assign original.position_high = {position_high[1][2], position_high[1][1], position_high[1][0]};
  assign original.direction_low = {direction_low[1][2], direction_low[1][1], direction_low[1][0]};
  assign original.direction_high = {direction_high[1][2], direction_high[1][1], direction_high[1][0]};

  // coordinates near the ends of the range and near each other
  function automatic logic [31:0] coordinate(input logic [31:0] neighbour);
    logic [31:0] value;
    value = $urandom;
    case ($urandom_range(9))
      0: value[30:23] = 8'($urandom_range(2));
      1: value[30:23] = 8'd253 + 8'($urandom_range(2));
      2: value = neighbour ^ 32'($urandom_range(7));
      3: value = {~neighbour[31], neighbour[30:0]};
      4: value = {neighbour[31:23], value[22:0]};
      5: value[30:0] = 31'($urandom_range(3));
      6: value[30:23] = neighbour[30:23] + 8'($urandom_range(2));
      default: ;
    endcase
    return value;
  endfunction

  function automatic logic [511:0] make_record();
    logic [511:0] value;
    logic [31:0]  previous;
    localparam int BASE [3] = '{0, 96, 256};
    for (int word = 0; word < 16; word++) begin
      value[32 * word +: 32] = $urandom;
    end
    previous = $urandom;
    for (int axis = 0; axis < 3; axis++) begin
      for (int corner = 0; corner < 3; corner++) begin
        previous = coordinate(previous);
        value[BASE[corner] + 32 * axis +: 32] = previous;
      end
    end
    return value;
  endfunction

  localparam int CYCLES = `CYCLES;

  int     errors = 0;
  int     beats = 0;
  int     tiny_writes = 0;
  int     step_writes = 0;
  int     forwards = 0;
  int     loads = 0;
  logic [3:0] block = '0;

  always #5 clk = ~clk;

  // coverage of the rebuilt upper bounds
  always @(posedge clk) begin
    if (dut.engine_tag[2].valid) begin
      step_writes += int'(dut.engine_down != dut.engine_up);
      tiny_writes += int'((dut.engine_down != dut.engine_up)
                          && (dut.engine_down[30:23] == 8'd0 || dut.engine_up[30:23] == 8'd0));
    end
    forwards += int'(dut.forward_first | dut.forward_second);
  end

  initial begin
    reset = 1'b1;
    slot_load_valid = 1'b0;
    slot_load_index = 1'b0;
    slot_load_record = '0;
    job_valid = 1'b0;
    job_slot = 1'b0;
    job_sequence = '0;
    job_level = '0;
    job_depth = '0;
    job_index = '0;
    job_malformed = 1'b0;
    job_last = 1'b0;
    offset_slot = 1'b0;
    repeat (3) @(posedge clk);
    #1 reset = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      if (present !== original) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch at cycle %0d: %h / %h", cycle, present, original);
        end
      end
      beats += int'(present.beat_valid);

      // mostly loads into free slots, sometimes a reload of a busy one
      slot_load_valid = 1'b0;
      if ($urandom_range(29) == 0) begin
        slot_load_index = 1'($urandom);
        if (present.slot_free[slot_load_index] || $urandom_range(19) == 0) begin
          slot_load_valid = 1'b1;
          slot_load_record = make_record();
          loads++;
        end
      end

      if (!job_valid || present.job_ready) begin
        job_valid = $urandom_range(3) != 0;
        job_slot = $urandom_range(7) == 0 ? 1'($urandom) : job_slot;
        job_sequence = 8'($urandom);
        job_level = 3'($urandom);
        job_depth = 2'($urandom);
        if ($urandom_range(3) == 0) begin
          block = 4'($urandom);
        end
        job_index = {block, 2'($urandom)};
        job_malformed = $urandom_range(15) == 0;
        job_last = $urandom_range(5) == 0;
      end
      offset_slot = 1'($urandom);
      reset = $urandom_range(CYCLES / 4) == 0;
    end

    $display("cycles %0d, beats %0d, loads %0d, inexact midpoints %0d, tiny midpoints %0d, forwarded operands %0d",
             CYCLES, beats, loads, step_writes, tiny_writes, forwards);
    if (errors != 0) begin
      $display("FAIL: %0d cycles differ", errors);
      $fatal(1);
    end
    $display("PASS: every port equal on every cycle");
    $finish;
  end

endmodule
