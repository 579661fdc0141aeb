module input_unit_cosim;
  logic         clk = 1'b0;
  logic         reset;
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_kind;
  logic         in_last;
  logic [1:0]   mode_depth;
  logic         mode_hold;
  logic         mode_valid;
  logic         record_write_ready;
  logic [6:0]   allocate_pointer;
  logic         block_write_ready;

  localparam int WIDTH = 1 + 256 + 1 + 1 + 6 + 2 + 1 + 6 + 1 + 1 + 6 + 1 + 6 + 1 + 1 + 16 + 16;
  logic [WIDTH-1:0] gold;
  logic [WIDTH-1:0] revised;

  input_unit_gold reference (.*,
    .in_ready (gold[0]), .write_data (gold[256:1]), .record_write_valid (gold[257]),
    .record_write_beat (gold[258]), .record_write_index (gold[264:259]), .record_write_depth (gold[266:265]),
    .record_malformed_valid (gold[267]), .record_malformed_index (gold[273:268]), .block_write_valid (gold[274]),
    .block_write_beat (gold[275]), .block_write_tag (gold[281:276]), .triangle_open (gold[282]),
    .triangle_index (gold[288:283]), .input_empty (gold[289]), .holding (gold[290]),
    .malformed_count (gold[306:291]), .dropped_count (gold[322:307]));

  input_unit candidate (.*,
    .in_ready (revised[0]), .write_data (revised[256:1]), .record_write_valid (revised[257]),
    .record_write_beat (revised[258]), .record_write_index (revised[264:259]), .record_write_depth (revised[266:265]),
    .record_malformed_valid (revised[267]), .record_malformed_index (revised[273:268]), .block_write_valid (revised[274]),
    .block_write_beat (revised[275]), .block_write_tag (revised[281:276]), .triangle_open (revised[282]),
    .triangle_index (revised[288:283]), .input_empty (revised[289]), .holding (revised[290]),
    .malformed_count (revised[306:291]), .dropped_count (revised[322:307]));

  // beats with valid fields most of the time, so that triangles reach the block writes
  function automatic logic [255:0] beat_data(input logic second, input logic [2:0] level);
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[word * 32 +: 32] = $urandom;
    if ($urandom_range(19) != 0) begin
      for (int word = 0; word < 8; word++)
        data[word * 32 + 23 +: 8] = 8'($urandom_range(254, 1));
      for (int half = 0; half < 9; half++)
        data[96 + half * 16 + 10 +: 5] = 5'($urandom_range(30));
      if (second)
        data[255:240] = 16'(level);
    end
    return data;
  endfunction

  // triangle stream: two record beats, then two beats for each block, with a few framing faults
  logic [2:0] level;
  int         position;
  int         length;

  task automatic next_beat();
    if (position == 0) begin
      level = 3'($urandom_range(5));
      case (level)
        3'd4: length = 2 + 8;
        3'd5: length = 2 + 32;
        default: length = 2 + 2;
      endcase
    end
    in_data = beat_data(position == 1, level);
    in_kind = position >= 2;
    in_last = position == length - 1;
    if ($urandom_range(49) == 0)
      in_kind = !in_kind;
    if ($urandom_range(49) == 0)
      in_last = !in_last;
    position = in_last || $urandom_range(199) == 0 ? 0 : position + 1;
  endtask

  int cycles;
  int cycle;
  int errors;
  int ready_percent;
  int records;
  int blocks;
  int stalls;
  logic taken;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 100000;
    errors = 0;
    records = 0;
    blocks = 0;
    stalls = 0;
    ready_percent = 80;
    position = 0;
    next_beat();
    in_valid = 1'b0;
    taken = 1'b0;
    for (cycle = 0; cycle < cycles; cycle++) begin
      reset = cycle < 2 || $urandom_range(4999) == 0;
      if (cycle % 2000 == 0)
        ready_percent = $urandom_range(100);
      if (taken)
        next_beat();
      in_valid = $urandom_range(99) < 70;
      mode_depth = 2'($urandom);
      mode_hold = $urandom_range(99) < 10;
      mode_valid = $urandom_range(99) < 95;
      record_write_ready = $urandom_range(99) < ready_percent;
      block_write_ready = $urandom_range(99) < ready_percent;
      allocate_pointer = 7'($urandom);
      #1;
      if (cycle >= 1 && gold !== revised) begin
        errors++;
        if (errors <= 5)
          $display("mismatch in cycle %0d: gold %h revised %h", cycle, gold, revised);
      end
      records += int'(gold[257] && record_write_ready);
      blocks += int'(gold[274] && block_write_ready);
      stalls += int'((gold[257] && !record_write_ready) || (gold[274] && !block_write_ready));
      taken = in_valid && gold[0];
      clk = 1'b1;
      #1;
      clk = 1'b0;
    end
    $display("record beats %0d, block beats %0d, stalled cycles %0d, malformed %0d, dropped %0d", records, blocks,
             stalls, gold[306:291], gold[322:307]);
    if (errors == 0)
      $display("COSIM PASS %0d cycles", cycles);
    else
      $display("COSIM FAIL %0d of %0d cycles differ", errors, cycles);
    $finish;
  end
endmodule
