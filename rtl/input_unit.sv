module input_unit (
  input  logic           clk,
  input  logic           reset,

  input  logic           in_valid,
  output logic           in_ready,
  input  logic [255:0]   in_data,
  input  logic           in_kind,
  input  logic           in_last,

  input  logic [1:0]     mode_depth,
  input  logic           mode_hold,
  input  logic           mode_valid,
  input  logic           clear_malformed,
  input  logic           clear_dropped,

  output logic [255:0]   write_data,

  output logic           record_write_valid,
  output logic           record_write_beat,
  output logic [5:0]     record_write_index,
  output logic [1:0]     record_write_depth,
  input  logic           record_write_ready,
  input  logic [6:0]     allocate_pointer,
  output logic           record_malformed_valid,
  output logic [5:0]     record_malformed_index,

  output logic           block_write_valid,
  output logic           block_write_beat,
  output logic [5:0]     block_write_tag,
  input  logic           block_write_ready,

  output logic           triangle_open,
  output logic [5:0]     triangle_index,
  output logic           input_empty,
  output logic           holding,
  output logic [15:0]    malformed_count,
  output logic [15:0]    dropped_count
);

  function automatic logic fp32_invalid(input logic [31:0] value);
    return (value[30:23] == 8'hff) || (value[30:23] == 8'h00 && value[22:0] != '0);
  endfunction

  function automatic logic fp16_invalid(input logic [15:0] value);
    return value[14:10] == 5'h1f;
  endfunction

  // pin registers, loaded every cycle
  logic         pin_valid;
  logic [255:0] pin_data;
  logic         pin_kind;
  logic         pin_last;
  logic [1:0]   pin_depth;
  logic         pin_taken;
  logic         ready;

  always_ff @(posedge clk) begin
    pin_valid <= in_valid;
    pin_data <= in_data;
    pin_kind <= in_kind;
    pin_last <= in_last;
    pin_depth <= mode_depth;
  end

  assign in_ready = ready;

  // skid buffer
  logic         skid_kind [2];
  logic         skid_last [2];
  logic [1:0]   skid_depth [2];
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         beat_in;
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_kind;
  logic         head_last;
  logic [1:0]   head_depth;
  logic         accept;
  logic         push;
  logic         pop;

  assign beat_in = pin_valid && pin_taken;
  assign head_valid = skid_count != 2'd0 || beat_in;
  assign head_kind = skid_count != 2'd0 ? skid_kind[0] : pin_kind;
  assign head_last = skid_count != 2'd0 ? skid_last[0] : pin_last;
  assign head_depth = skid_count != 2'd0 ? skid_depth[0] : pin_depth;

  assign pop = accept && skid_count != 2'd0;
  assign push = beat_in && !(accept && skid_count == 2'd0);
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_kind[0] <= skid_kind[1];
      skid_last[0] <= skid_last[1];
      skid_depth[0] <= skid_depth[1];
    end
    if (push) begin
      if (skid_count - {1'b0, pop} == 2'd0) begin
        skid_kind[0] <= pin_kind;
        skid_last[0] <= pin_last;
        skid_depth[0] <= pin_depth;
      end else begin
        skid_kind[1] <= pin_kind;
        skid_last[1] <= pin_last;
        skid_depth[1] <= pin_depth;
      end
    end
  end

  // data slices
  // Each 32-bit slice keeps its own copy of the count for its head select and next values,
  // because one count register driving the whole buffer set the worst setup path. The keep
  // goes on the process, since Yosys merges equal registers that carry it only on the variable.
  localparam int SLICE = 32;

  for (genvar slice = 0; slice < 256 / SLICE; slice++) begin : data_slice
    logic [1:0]       count;
    logic [SLICE-1:0] beat;
    logic [SLICE-1:0] first;
    logic [SLICE-1:0] second;
    logic [SLICE-1:0] first_kept;
    logic [SLICE-1:0] first_taken;
    logic [SLICE-1:0] second_kept;
    logic [SLICE-1:0] second_taken;

    (* keep *) always_ff @(posedge clk) begin
      if (reset)
        count <= '0;
      else
        count <= skid_count_next;
    end

    assign beat = pin_data[slice * SLICE +: SLICE];
    assign head_data[slice * SLICE +: SLICE] = count != 2'd0 ? first : beat;

    // Both next values are formed from the count alone, so that accept, the late signal,
    // only picks one of them at each bit.
    always_comb begin
      first_kept = beat_in && count == 2'd0 ? beat : first;
      second_kept = beat_in && count != 2'd0 ? beat : second;
      case (count)
        2'd0: first_taken = first;
        2'd1: first_taken = beat_in ? beat : second;
        default: first_taken = second;
      endcase
      second_taken = beat_in && count[1] ? beat : second;
    end

    always_ff @(posedge clk) begin
      first <= accept ? first_taken : first_kept;
      second <= accept ? second_taken : second_kept;
    end
  end

  // field checks
  logic beat0_fault;
  logic beat1_fault;

  always_comb begin
    beat0_fault = 1'b0;
    for (int word = 0; word < 8; word++)
      beat0_fault |= fp32_invalid(head_data[word * 32 +: 32]);
    beat1_fault = head_data[242:240] > 3'd5 || head_data[255:243] != '0;
    for (int word = 0; word < 3; word++)
      beat1_fault |= fp32_invalid(head_data[word * 32 +: 32]);
    for (int half = 0; half < 9; half++)
      beat1_fault |= fp16_invalid(head_data[96 + half * 16 +: 16]);
  end

  // framing
  logic       have_beat1;
  logic       faulty;
  logic [2:0] level;
  logic [3:0] block_count;
  logic       block_beat;
  logic       final_beat;
  logic       start;
  logic       close;
  logic       drop;
  logic       fault_now;
  logic       take_beat1;
  logic       skip_beat1;
  logic       take_block;
  logic       open_next;

  always_comb begin
    case (level)
      3'd4: final_beat = block_count == 4'd3 && block_beat;
      3'd5: final_beat = block_count == 4'd15 && block_beat;
      default: final_beat = block_count == 4'd0 && block_beat;
    endcase
  end

  always_comb begin
    accept = 1'b0;
    start = 1'b0;
    close = 1'b0;
    drop = 1'b0;
    fault_now = 1'b0;
    take_beat1 = 1'b0;
    skip_beat1 = 1'b0;
    take_block = 1'b0;
    record_write_valid = 1'b0;
    block_write_valid = 1'b0;
    if (head_valid) begin
      if (!triangle_open) begin
        if (head_kind) begin
          accept = 1'b1;
          drop = 1'b1;
        end else begin
          record_write_valid = 1'b1;
          accept = record_write_ready;
          start = 1'b1;
        end
      end else if (!have_beat1) begin
        if (!head_kind) begin
          record_write_valid = 1'b1;
          accept = record_write_ready;
          take_beat1 = 1'b1;
          fault_now = head_last || beat1_fault;
        end else begin
          accept = 1'b1;
          drop = 1'b1;
          fault_now = 1'b1;
          close = head_last;
          skip_beat1 = 1'b1;
        end
      end else if (!head_kind) begin
        // a record beat where a block belongs ends the triangle and opens the next
        record_write_valid = 1'b1;
        accept = record_write_ready;
        fault_now = 1'b1;
        close = 1'b1;
        start = 1'b1;
      end else if (faulty) begin
        accept = 1'b1;
        drop = 1'b1;
        close = head_last;
      end else if (head_last != final_beat) begin
        accept = 1'b1;
        drop = 1'b1;
        fault_now = 1'b1;
        close = head_last;
      end else begin
        block_write_valid = 1'b1;
        accept = block_write_ready;
        take_block = 1'b1;
        close = final_beat;
      end
    end
  end

  // The beat flag comes from the framing state alone, because the record queue
  // builds record_write_ready from it.
  assign record_write_beat = triangle_open && !have_beat1;
  assign write_data = head_data;
  assign record_write_index = triangle_index;
  assign record_write_depth = head_depth;
  assign block_write_beat = block_beat;
  assign block_write_tag = triangle_index;
  assign record_malformed_valid = accept && close && (faulty || fault_now);
  assign record_malformed_index = triangle_index;
  assign open_next = accept ? (start || (triangle_open && !close)) : triangle_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      triangle_open <= 1'b0;
      triangle_index <= '0;
      have_beat1 <= 1'b0;
      faulty <= 1'b0;
      level <= '0;
      block_count <= '0;
      block_beat <= 1'b0;
    end else if (accept) begin
      triangle_open <= open_next;
      if (start) begin
        triangle_index <= allocate_pointer[5:0];
        have_beat1 <= 1'b0;
        faulty <= head_last || beat0_fault;
        level <= '0;
        block_count <= '0;
        block_beat <= 1'b0;
      end else begin
        if (fault_now)
          faulty <= 1'b1;
        // a block beat in place of the second record beat uses up its place, so a
        // record beat after it opens the next triangle
        if (take_beat1 || skip_beat1)
          have_beat1 <= 1'b1;
        if (take_beat1)
          level <= head_data[242:240];
        if (take_block) begin
          block_beat <= !block_beat;
          if (block_beat)
            block_count <= block_count + 4'd1;
        end
      end
    end
  end

  // error counters, one cycle behind the beats to keep the saturating add off the accept path
  logic [1:0] new_malformed;
  logic [1:0] malformed_step;
  logic       drop_step;

  assign new_malformed = {1'b0, accept && fault_now && !faulty && triangle_open}
                       + {1'b0, accept && start && (head_last || beat0_fault)};

  always_ff @(posedge clk) begin
    if (reset) begin
      malformed_step <= '0;
      drop_step <= 1'b0;
    end else begin
      malformed_step <= new_malformed;
      drop_step <= accept && drop;
    end
  end

  // a clear restarts a count from zero and discards the step that lands with it
  always_ff @(posedge clk) begin
    if (reset || clear_malformed)
      malformed_count <= '0;
    else if (17'(malformed_count) + 17'(malformed_step) > 17'hffff)
      malformed_count <= 16'hffff;
    else
      malformed_count <= malformed_count + 16'(malformed_step);
  end

  always_ff @(posedge clk) begin
    if (reset || clear_dropped)
      dropped_count <= '0;
    else if (drop_step && dropped_count != 16'hffff)
      dropped_count <= dropped_count + 16'd1;
  end

  // in_ready is registered and leaves room for the beats already on the way
  logic hold_wait;

  // under MODE.HOLD a beat is requested only once every earlier beat has been framed and the
  // triangle is still open, because a beat taken blindly could start the next triangle
  assign hold_wait = mode_hold && (ready || skid_count_next != 2'd0 || !open_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      pin_taken <= 1'b0;
      skid_count <= '0;
    end else begin
      ready <= mode_valid && !hold_wait && ({1'b0, skid_count_next} + {2'b0, ready} <= 3'd1);
      pin_taken <= ready;
      skid_count <= skid_count_next;
    end
  end

  assign input_empty = skid_count == 2'd0 && !beat_in;
  assign holding = mode_hold && !triangle_open && input_empty && !ready;

endmodule
