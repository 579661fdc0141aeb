module errors_clear_tb;

  localparam logic RECORD = 1'b0;
  localparam logic BLOCK = 1'b1;
  localparam logic [255:0] CLEAN = '0;
  localparam logic [255:0] INFINITE_POSITION = 256'h7f80_0000;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic         in_kind = 1'b0;
  logic         in_last = 1'b0;
  logic         clear_malformed = 1'b0;
  logic         clear_dropped = 1'b0;
  logic         record_write_ready = 1'b1;
  logic         block_write_ready = 1'b1;
  logic [15:0]  malformed_count;
  logic [15:0]  dropped_count;

  input_unit dut (
    .clk                    (clk),
    .reset                  (reset),
    .in_valid               (in_valid),
    .in_ready               (in_ready),
    .in_data                (in_data),
    .in_kind                (in_kind),
    .in_last                (in_last),
    .mode_depth             (2'd3),
    .mode_hold              (1'b0),
    .mode_valid             (1'b1),
    .clear_malformed        (clear_malformed),
    .clear_dropped          (clear_dropped),
    .write_data             (),
    .record_write_valid     (),
    .record_write_beat      (),
    .record_write_index     (),
    .record_write_depth     (),
    .record_write_ready     (record_write_ready),
    .allocate_pointer       (7'd0),
    .record_malformed_valid (),
    .record_malformed_index (),
    .block_write_valid      (),
    .block_write_beat       (),
    .block_write_tag        (),
    .block_write_ready      (block_write_ready),
    .triangle_open          (),
    .triangle_index         (),
    .input_empty            (),
    .holding                (),
    .malformed_count        (malformed_count),
    .dropped_count          (dropped_count)
  );

  always #1 clk = !clk;

  // inputs change and counts are read at the negedge after the edge counted here
  int edge_number = 0;

  always @(posedge clk)
    edge_number <= edge_number + 1;

  task automatic at(input int number);
    while (edge_number < number)
      @(negedge clk);
  endtask

  // returns at the negedge after the edge at which the pin registers load the beat
  task automatic put(input logic kind, input logic last, input logic [255:0] data, output int pin_edge);
    while (!in_ready)
      @(negedge clk);
    in_valid = 1'b1;
    in_kind = kind;
    in_last = last;
    in_data = data;
    @(negedge clk);
    in_valid = 1'b0;
    pin_edge = edge_number;
  endtask

  task automatic put_beats(input logic kind, input logic last, input int count);
    int pin_edge;
    repeat (count)
      put(kind, last, CLEAN, pin_edge);
  endtask

  // core_regs raises the clear for the cycle after its load, so the load is at C - 1
  task automatic clear_at(input int number, input logic malformed, input logic dropped);
    at(number - 1);
    clear_malformed = malformed;
    clear_dropped = dropped;
    at(number);
    clear_malformed = 1'b0;
    clear_dropped = 1'b0;
  endtask

  task automatic settle(output int malformed, output int dropped);
    repeat (4)
      @(negedge clk);
    malformed = malformed_count;
    dropped = dropped_count;
  endtask

  // checks
  int    checks = 0;
  int    failures = 0;
  string check_name;
  int    check_errors;
  int    clear_edge;

  task automatic begin_check(input string name);
    check_name = name;
    check_errors = 0;
  endtask

  task automatic look(input int offset, input int malformed, input int dropped);
    at(clear_edge + offset);
    if (malformed_count != 16'(malformed) || dropped_count != 16'(dropped)) begin
      check_errors++;
      $display("      after %s: malformed %h dropped %h, expected %h %h",
               offset == 0 ? "C" : $sformatf("C%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset),
               malformed_count, dropped_count, 16'(malformed), 16'(dropped));
    end
  endtask

  task automatic end_check();
    checks++;
    if (check_errors == 0) begin
      $display("pass  %s", check_name);
    end else begin
      failures++;
      $display("fail  %s", check_name);
    end
  endtask

  // A beat loaded by the pin registers at edge p is taken from the skid buffer at p + 1,
  // where its step is registered, and the step reaches the count at p + 2. With the clear
  // high in the cycle before the clearing edge C, a beat on the pins at C - 2 lands with
  // the clear and one on the pins at C - 1 is taken at C and counts from zero at C + 1.
  initial begin
    int malformed;
    int dropped;
    int pin_edge;

    repeat (4)
      @(negedge clk);
    reset = 1'b0;

    // three triangles cut short by a block beat, each counted once in both counts
    repeat (3) begin
      put(RECORD, 1'b0, CLEAN, pin_edge);
      put(BLOCK, 1'b1, CLEAN, pin_edge);
    end

    begin_check("both steps land two edges after the pins, no clear");
    settle(malformed, dropped);
    put(RECORD, 1'b0, CLEAN, pin_edge);
    put(BLOCK, 1'b1, CLEAN, pin_edge);
    clear_edge = pin_edge + 2;
    look(-1, malformed, dropped);
    look(0, malformed + 1, dropped + 1);
    end_check();

    begin_check("stray block beat lands at the clearing edge, dropped cleared");
    settle(malformed, dropped);
    put(BLOCK, 1'b0, CLEAN, pin_edge);
    clear_edge = pin_edge + 2;
    fork
      clear_at(clear_edge, 1'b0, 1'b1);
    join_none
    look(-1, malformed, dropped);
    look(0, malformed, 0);
    look(1, malformed, 0);
    end_check();

    begin_check("malformed triangle lands at the clearing edge, malformed cleared");
    settle(malformed, dropped);
    put(RECORD, 1'b1, CLEAN, pin_edge);
    clear_edge = pin_edge + 2;
    fork
      clear_at(clear_edge, 1'b1, 1'b0);
    join_none
    look(-1, malformed, dropped);
    look(0, 0, dropped);
    look(1, 0, dropped);
    end_check();
    put(BLOCK, 1'b1, CLEAN, pin_edge);

    begin_check("two malformed triangles land at the clearing edge, malformed cleared");
    put_beats(RECORD, 1'b0, 2);
    settle(malformed, dropped);
    put(RECORD, 1'b0, INFINITE_POSITION, pin_edge);
    clear_edge = pin_edge + 2;
    fork
      clear_at(clear_edge, 1'b1, 1'b0);
    join_none
    look(-1, malformed, dropped);
    look(0, 0, dropped);
    look(1, 0, dropped);
    end_check();
    put(BLOCK, 1'b1, CLEAN, pin_edge);

    begin_check("malformed clear leaves the dropped step that lands with it");
    put(RECORD, 1'b0, CLEAN, pin_edge);
    settle(malformed, dropped);
    put(BLOCK, 1'b1, CLEAN, pin_edge);
    clear_edge = pin_edge + 2;
    fork
      clear_at(clear_edge, 1'b1, 1'b0);
    join_none
    look(-1, malformed, dropped);
    look(0, 0, dropped + 1);
    look(1, 0, dropped + 1);
    end_check();

    begin_check("dropped clear leaves the malformed step that lands with it");
    put(RECORD, 1'b0, CLEAN, pin_edge);
    settle(malformed, dropped);
    put(BLOCK, 1'b1, CLEAN, pin_edge);
    clear_edge = pin_edge + 2;
    fork
      clear_at(clear_edge, 1'b0, 1'b1);
    join_none
    look(-1, malformed, dropped);
    look(0, malformed + 1, 0);
    look(1, malformed + 1, 0);
    end_check();

    begin_check("stray block beat taken at the clearing edge counts 1");
    settle(malformed, dropped);
    put(BLOCK, 1'b0, CLEAN, pin_edge);
    clear_edge = pin_edge + 1;
    fork
      clear_at(clear_edge, 1'b0, 1'b1);
    join_none
    look(0, malformed, 0);
    look(1, malformed, 1);
    end_check();

    begin_check("record beat taken at the clearing edge ends one triangle and starts another, counts 2");
    put_beats(RECORD, 1'b0, 2);
    settle(malformed, dropped);
    put(RECORD, 1'b0, INFINITE_POSITION, pin_edge);
    clear_edge = pin_edge + 1;
    fork
      clear_at(clear_edge, 1'b1, 1'b0);
    join_none
    look(0, 0, dropped);
    look(1, 2, dropped);
    end_check();
    put(BLOCK, 1'b1, CLEAN, pin_edge);

    // the record queue holds the beat in the skid buffer until the cycle before C
    begin_check("record beat held in the skid buffer and taken at the clearing edge counts 1");
    settle(malformed, dropped);
    record_write_ready = 1'b0;
    put(RECORD, 1'b1, CLEAN, pin_edge);
    clear_edge = pin_edge + 4;
    fork
      clear_at(clear_edge, 1'b1, 1'b0);
    join_none
    at(clear_edge - 1);
    record_write_ready = 1'b1;
    look(-1, malformed, dropped);
    look(0, 0, dropped);
    look(1, 1, dropped);
    end_check();
    put(BLOCK, 1'b1, CLEAN, pin_edge);

    // a record beat with in_last high and a block beat that ends the triangle, a few more
    // times than saturation needs, so that a count that wraps ends low
    begin_check("both counts saturate at 0xffff");
    repeat (65540) begin
      put(RECORD, 1'b1, CLEAN, pin_edge);
      put(BLOCK, 1'b1, CLEAN, pin_edge);
    end
    settle(malformed, dropped);
    clear_edge = edge_number;
    look(0, 16'hffff, 16'hffff);
    end_check();

    begin_check("saturated malformed count clears, dropped stays saturated");
    clear_edge = edge_number + 2;
    fork
      clear_at(clear_edge, 1'b1, 1'b0);
    join_none
    look(-1, malformed, dropped);
    look(0, 0, dropped);
    look(1, 0, dropped);
    end_check();

    begin_check("saturated dropped count clears");
    settle(malformed, dropped);
    clear_edge = edge_number + 2;
    fork
      clear_at(clear_edge, 1'b0, 1'b1);
    join_none
    look(0, malformed, 0);
    look(1, malformed, 0);
    end_check();

    if (failures == 0)
      $display("PASS errors_clear: %0d checks, %0d cycles", checks, edge_number);
    else
      $display("FAIL errors_clear: %0d of %0d checks failed", failures, checks);
    $finish;
  end

endmodule
