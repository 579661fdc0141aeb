`timescale 1ns / 1ps

module apb_cdc_tb;

  localparam int LANES = 6;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic clk_run = 1'b1;
  logic apb_run = 1'b1;
  real  clk_half = 0.4545;
  real  apb_half = 2.5;

  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic test_mode = 1'b0;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready_reg;
  logic        apb_pready;
  logic        pslverr;

  logic        core_port_n;
  logic        core_reset_n;
  logic        apb_port_n;
  logic        apb_reset_n;
  logic        core_seen_n;

  logic        request;
  logic [1:0]  held_mode_depth;
  logic        held_mode_hold;
  logic        held_clear_malformed;
  logic        held_clear_dropped;
  logic        acknowledge;
  logic [31:0] held_status;
  logic [31:0] held_triangles;
  logic [31:0] held_errors;
  logic [1:0]  mode_depth;
  logic        mode_hold;
  logic        mode_valid;
  logic        clear_malformed;
  logic        clear_dropped;

  logic [31:0] counter = '0;

  initial begin
    #0.17;
    forever begin
      #(clk_half);
      if (clk_run)
        clk = !clk;
    end
  end

  initial begin
    #1.31;
    forever begin
      #(apb_half);
      if (apb_run)
        apb_clk = !apb_clk;
    end
  end

  reset_sync core_reset_sync (
    .clk            (clk),
    .reset_n        (rst_n),
    .test_mode      (test_mode),
    .port_reset_n   (core_port_n),
    .synced_reset_n (core_reset_n)
  );

  reset_sync apb_reset_sync (
    .clk            (apb_clk),
    .reset_n        (apb_rst_n),
    .test_mode      (test_mode),
    .port_reset_n   (apb_port_n),
    .synced_reset_n (apb_reset_n)
  );

  sync_cell core_seen_sync (
    .clk      (apb_clk),
    .data_in  (core_reset_n),
    .data_out (core_seen_n)
  );

  apb_regs #(
    .LANES (LANES)
  ) apb (
    .clk             (apb_clk),
    .reset           (!apb_reset_n),
    .core_in_reset   (!core_seen_n),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready_reg),
    .pslverr         (pslverr),
    .request         (request),
    .held_mode_depth (held_mode_depth),
    .held_mode_hold  (held_mode_hold),
    .held_clear_malformed (held_clear_malformed),
    .held_clear_dropped   (held_clear_dropped),
    .acknowledge     (acknowledge),
    .held_status     (held_status),
    .held_triangles  (held_triangles),
    .held_errors     (held_errors)
  );

  assign apb_pready = pready_reg && apb_port_n;

  core_regs core (
    .clk             (clk),
    .reset           (!core_reset_n),
    .request         (request),
    .held_mode_depth (held_mode_depth),
    .held_mode_hold  (held_mode_hold),
    .held_clear_malformed (held_clear_malformed),
    .held_clear_dropped   (held_clear_dropped),
    .acknowledge     (acknowledge),
    .idle            (counter[8]),
    .holding         (counter[7]),
    .outstanding     (counter[6:0]),
    .triangles       (counter),
    .malformed_count (counter[15:0] ^ 16'h5a5a),
    .dropped_count   (counter[31:16] ^ 16'h0f0f),
    .held_status     (held_status),
    .held_triangles  (held_triangles),
    .held_errors     (held_errors),
    .mode_depth      (mode_depth),
    .mode_hold       (mode_hold),
    .mode_valid      (mode_valid),
    .clear_malformed (clear_malformed),
    .clear_dropped   (clear_dropped)
  );

  // status source: one count per core cycle, never reset, so a copy can be placed in time
  always @(posedge clk)
    counter <= counter + 32'd1;

  int errors = 0;
  int wait_limit = 12;
  int longest_wait = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // model state
  logic [1:0] model_depth = 2'd3;
  logic       model_hold = 1'b0;
  realtime    last_apb_reset_low = -1000.0;

  always @(negedge apb_rst_n)
    last_apb_reset_low = $realtime;
  always @(posedge apb_rst_n)
    last_apb_reset_low = $realtime;

  // register resets lag the port resets, and the flag lags the core register reset, by two
  // edges, each history taking the value from before the edge as the stages do
  logic [1:0] core_port_history = 2'bxx;
  logic [1:0] apb_port_history = 2'bxx;
  logic [1:0] flag_history = 2'bxx;
  logic [1:0] core_test_history = 2'b11;
  logic [1:0] apb_test_history = 2'b11;
  int         reset_checks = 0;

  always @(posedge clk) begin
    core_port_history <= {core_port_history[0], core_port_n};
    core_test_history <= {core_test_history[0], test_mode};
    #0.01;
    if (!test_mode && core_test_history == 2'b00 && !$isunknown(core_port_history)) begin
      reset_checks++;
      if (core_reset_n !== core_port_history[1])
        fail("core register reset is not the port reset of two edges before");
    end
  end

  always @(posedge apb_clk) begin
    apb_port_history <= {apb_port_history[0], apb_port_n};
    apb_test_history <= {apb_test_history[0], test_mode};
    flag_history <= {flag_history[0], core_reset_n};
    #0.01;
    if (!test_mode && apb_test_history == 2'b00 && !$isunknown(apb_port_history)) begin
      reset_checks++;
      if (apb_reset_n !== apb_port_history[1])
        fail("apb register reset is not the port reset of two edges before");
    end
    if (!$isunknown(flag_history)) begin
      reset_checks++;
      if (core_seen_n !== flag_history[1])
        fail("core reset flag is not the core register reset of two apb_clk edges before");
    end
  end

  // ready falls with the apb reset, clock running or not
  always @(negedge apb_rst_n) begin
    #0.001;
    checks++;
    if (apb_pready)
      fail("apb_pready high after apb_rst_n fell");
  end

  always @(negedge apb_clk) begin
    if ((!apb_rst_n || !apb_reset_n) && apb_pready)
      fail("apb_pready high in apb reset");
  end

  // ERRORS writes whose clear may still arrive, newest last
  int         clear_number [$];
  logic [1:0] clear_bits [$];
  logic       clear_seen [$];
  int         clears = 0;

  function automatic int clear_find(input int number);
    foreach (clear_number[position])
      if (clear_number[position] == number)
        return position;
    return -1;
  endfunction

  // an exchange that completed later shows that the core has loaded no older request since
  function automatic void clear_retire(input int number);
    for (int position = clear_number.size() - 1; position >= 0; position--)
      if (clear_number[position] <= number) begin
        clear_number.delete(position);
        clear_bits.delete(position);
        clear_seen.delete(position);
      end
  endfunction

  task automatic clear_take(input logic [1:0] bits);
    for (int position = clear_number.size() - 1; position >= 0; position--)
      if (clear_bits[position] == bits && !clear_seen[position]) begin
        clear_seen[position] = 1'b1;
        return;
      end
    fail($sformatf("clear %b with no ERRORS write that asks for it", bits));
  endtask

  // core reset: mode_valid low in reset, acknowledge only for a fresh request
  logic request_low_seen = 1'b0;
  logic acknowledge_before = 1'b0;
  logic reset_at_edge = 1'b0;

  always @(posedge clk)
    reset_at_edge <= !core_reset_n;

  always @(negedge clk) begin
    if (!core_reset_n) begin
      request_low_seen = 1'b0;
      if (reset_at_edge && (mode_valid || acknowledge || clear_malformed || clear_dropped))
        fail("core handshake state not cleared in reset");
    end else begin
      if (clear_malformed || clear_dropped) begin
        clears++;
        checks++;
        if (!(acknowledge && !acknowledge_before))
          fail("clear not in the cycle after the load");
        clear_take({clear_dropped, clear_malformed});
      end
      if (acknowledge && !acknowledge_before) begin
        checks++;
        if (!request_low_seen)
          fail("core acknowledged a request that was high when its reset ended");
      end
      if (!request)
        request_low_seen = 1'b1;
    end
    acknowledge_before = acknowledge;
  end

  // held registers change only when a request loads them
  logic [95:0] core_held_before;
  logic [4:0]  apb_held_before;
  logic        request_before = 1'b0;

  always @(posedge clk) begin
    core_held_before <= {held_status, held_triangles, held_errors};
    #0.01;
    if (core_reset_n !== 1'b0 && {held_status, held_triangles, held_errors} !== core_held_before && !(acknowledge && !acknowledge_before))
      fail("core held status changed without a request");
  end

  always @(posedge apb_clk) begin
    apb_held_before <= {held_mode_depth, held_mode_hold, held_clear_dropped, held_clear_malformed};
    request_before <= request;
    #0.01;
    if ({held_mode_depth, held_mode_hold, held_clear_dropped, held_clear_malformed} !== apb_held_before
        && !(request && !request_before))
      fail("held mode or clear changed without a new request");
  end

  // apb master
  logic [31:0] last_data;
  logic        last_error;
  int          last_wait;
  logic        last_done;
  int          flag_first;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    realtime start;
    last_done = 1'b0;
    last_wait = 0;
    flag_first = -1;
    @(negedge apb_clk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    if (!core_seen_n)
      flag_first = 0;
    @(negedge apb_clk);
    penable = 1'b1;
    while (!apb_pready && last_wait < 200 && apb_rst_n) begin
      if (flag_first < 0 && !core_seen_n)
        flag_first = last_wait + 1;
      @(negedge apb_clk);
      last_wait++;
    end
    if (apb_pready && apb_rst_n) begin
      last_done = 1'b1;
      last_data = prdata;
      last_error = pslverr;
    end
    @(negedge apb_clk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  function automatic logic [31:0] capability();
    return {8'd32, 8'd64, 4'd0, 4'd5, 8'(LANES)};
  endfunction

  function automatic logic [31:0] mode_word();
    return {23'd0, model_hold, 6'd0, model_depth};
  endfunction

  function automatic logic [31:0] status_of(input logic [31:0] value, input int which);
    case (which)
      2: return {17'd0, value[6:0], 6'd0, value[7], value[8]};
      3: return value;
      default: return {value[31:16] ^ 16'h0f0f, value[15:0] ^ 16'h5a5a};
    endcase
  endfunction

  // one random access with its checks
  int completed_core = 0;
  int aborted_core = 0;
  int resets_core = 0;
  int resets_apb = 0;
  int errors_writes = 0;
  int access_number = 0;
  int core_reset_edges = 0;

  always @(posedge clk)
    if (!core_reset_n)
      core_reset_edges++;

  // core reset flag: refused in the first access cycle, or at the edge after it is set in flight
  // (a flag sample at a negedge is the value that apb_regs takes at the next posedge)
  task automatic check_flag_rule(input string what, input int quick);
    if (last_error && flag_first < 0)
      fail($sformatf("%s refused with the core reset flag clear", what));
    if (quick == 0 && flag_first >= 0 && (!last_error || last_wait != flag_first))
      fail($sformatf("%s: flag set %0d cycles into the access, response after %0d cycles with error %b",
                     what, flag_first, last_wait, last_error));
  endtask

  task automatic random_access();
    int          pick;
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] count_start;
    logic [31:0] count_end;
    realtime     start;
    logic        core_was_down;
    logic        found;
    int          which;
    int          quick;
    int          number;
    int          position;
    int          resets_before;
    logic        core_access;
    logic [1:0]  bits;

    pick = $urandom_range(99, 0);
    write = $urandom_range(1, 0);
    data = $urandom;
    if (pick < 10)
      address = 12'h000;
    else if (pick < 45)
      address = 12'h004;
    else if (pick < 60)
      address = 12'h008;
    else if (pick < 75)
      address = 12'h00c;
    else if (pick < 90)
      address = 12'h010;
    else
      address = 12'($urandom_range(4095, 20));
    if (pick < 90)
      address[1:0] = 2'($urandom);
    if (address[11:2] == 10'h001 && pick < 40)
      data[1:0] = 2'($urandom);
    which = int'(address[11:2]);
    core_access = (which == 1 && write) || (which >= 2 && which <= 3 && !write) || which == 4;
    bits = {data[16], data[0]};

    access_number++;
    number = access_number;
    if (which == 4 && write && bits != 2'b00) begin
      clear_number.push_back(number);
      clear_bits.push_back(bits);
      clear_seen.push_back(1'b0);
    end

    start = $realtime;
    count_start = counter;
    resets_before = core_reset_edges;
    apb_access(write, address, data);
    count_end = counter;
    if (!last_done) begin
      checks++;
      if (last_apb_reset_low < start - 4.0 * 2.0 * apb_half && apb_rst_n)
        fail($sformatf("access %b to %h did not complete: request %b ack %b pending %b resend %b armed %b seen_n %b core_n %b",
                       write, address, request, acknowledge, apb.access_pending, apb.resend_pending, core.armed,
                       core_seen_n, core_reset_n));
      return;
    end
    // an access that starts while the apb registers leave reset waits for its first cycle
    quick = (last_apb_reset_low >= start - 4.0 * 2.0 * apb_half) ? 5 : 0;
    if (last_wait > longest_wait && !last_error)
      longest_wait = last_wait;
    core_was_down = core_reset_edges != resets_before || !core_reset_n;
    checks++;
    if (core_access)
      check_flag_rule($sformatf("%s to %h", write ? "write" : "read", address), quick);

    case (which)
      0: begin
        if (write && (!last_error || last_data != 0 || last_wait > quick))
          fail("write to CAPABILITY not refused at once");
        if (!write && (last_error || last_data != capability() || last_wait > quick))
          fail($sformatf("CAPABILITY read %h error %b wait %0d", last_data, last_error, last_wait));
      end
      1: begin
        if (!write) begin
          if (last_error || last_data != mode_word() || last_wait > quick)
            fail($sformatf("MODE read %h expected %h", last_data, mode_word()));
        end else if (last_error) begin
          aborted_core++;
        end else begin
          completed_core++;
          model_depth = data[1:0];
          model_hold = data[8];
          if (!core_was_down && (mode_depth != model_depth || mode_hold != model_hold || !mode_valid))
            fail($sformatf("MODE write done but the core holds %0d/%0d valid %b", mode_depth, mode_hold, mode_valid));
          if (last_wait > wait_limit + quick)
            fail($sformatf("MODE write took %0d cycles", last_wait));
        end
      end
      2, 3, 4: begin
        if (write && which != 4) begin
          if (!last_error || last_wait > quick || last_data != 0)
            fail("write to a status register not refused at once");
        end else if (write) begin
          errors_writes++;
          position = clear_find(number);
          if (last_error) begin
            aborted_core++;
            if (flag_first == 0 && position >= 0 && clear_seen[position])
              fail("ERRORS write refused in its first cycle cleared a count");
          end else begin
            completed_core++;
            if (bits != 2'b00 && (position < 0 || !clear_seen[position]))
              fail($sformatf("ERRORS write with clear bits %b completed before its clear", bits));
            if (!core_was_down && (mode_depth != model_depth || mode_hold != model_hold || !mode_valid))
              fail($sformatf("ERRORS write left the core mode %0d/%0d valid %b, apb mode %0d/%0d",
                             mode_depth, mode_hold, mode_valid, model_depth, model_hold));
            if (last_wait > wait_limit + quick)
              fail($sformatf("ERRORS write took %0d cycles", last_wait));
          end
        end else if (last_error) begin
          aborted_core++;
          if (last_data != 0)
            fail("refused read returned data");
        end else begin
          completed_core++;
          found = 1'b0;
          for (logic [31:0] value = count_start - 32'd4; value != count_end + 32'd1; value++)
            if (status_of(value, which) == last_data)
              found = 1'b1;
          if (!found)
            fail($sformatf("register %0d read %h, no core value between %0d and %0d", which, last_data, count_start, count_end));
          if (last_wait > wait_limit + quick)
            fail($sformatf("status read took %0d cycles", last_wait));
        end
      end
      default: begin
        if (!last_error || last_data != 0 || last_wait > quick)
          fail($sformatf("unmapped address %h not refused at once", address));
      end
    endcase
    if (core_access)
      clear_retire(number);
  endtask

  // Resets at random times, often inside a handshake. Overlapping pulses hold the
  // reset until the last one ends, because a release by one pulse would otherwise
  // cut another short of the minimum length.
  int core_holds = 0;
  int apb_holds = 0;

  task automatic core_reset_pulse(input real length);
    core_holds++;
    rst_n = 1'b0;
    resets_core++;
    #(length);
    core_holds--;
    if (core_holds == 0)
      rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input real length);
    apb_holds++;
    apb_rst_n = 1'b0;
    resets_apb++;
    #(length);
    apb_holds--;
    if (apb_holds == 0)
      apb_rst_n = 1'b1;
    model_depth = 2'd3;
    model_hold = 1'b0;
  endtask

  // after things settle the core copy must match the apb copy
  task automatic check_settled(input string when);
    int waited;
    waited = 0;
    while ((!mode_valid || mode_depth != model_depth || mode_hold != model_hold) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (!mode_valid || mode_depth != model_depth || mode_hold != model_hold)
      fail($sformatf("%s: core mode %0d/%0d valid %b, apb mode %0d/%0d", when, mode_depth, mode_hold,
                     mode_valid, model_depth, model_hold));
  endtask

  // called as rst_n falls: port gate at once, registers at the second edge, released at the second and fourth
  task automatic check_release(input string name, input logic clock_stopped);
    int      edges;
    realtime fall;
    fall = $realtime;
    #0.01;
    if (core_port_n !== 1'b0)
      fail($sformatf("%s: port reset not asserted at once", name));
    if (clock_stopped) begin
      #2;
      if (core_port_n !== 1'b0 || core_reset_n !== 1'b1)
        fail($sformatf("%s: port reset %b, register reset %b with the clock stopped", name, core_port_n, core_reset_n));
      clk_run = 1'b1;
      fall = $realtime;
    end
    edges = 0;
    while (core_reset_n !== 1'b0 && edges < 6) begin
      @(posedge clk);
      #0.01;
      edges++;
    end
    if (edges != 2)
      fail($sformatf("%s: register reset asserted after %0d edges", name, edges));
    if ($realtime < fall + 40.0)
      #(fall + 40.0 - $realtime);
    rst_n = 1'b1;
    edges = 0;
    while ((core_port_n !== 1'b1 || core_reset_n !== 1'b1) && edges < 8) begin
      @(posedge clk);
      #0.01;
      edges++;
      if ((core_port_n === 1'b1) != (edges >= 2))
        fail($sformatf("%s: port reset %b after %0d edges", name, core_port_n, edges));
      if ((core_reset_n === 1'b1) != (edges >= 4))
        fail($sformatf("%s: register reset %b after %0d edges", name, core_reset_n, edges));
    end
    if (edges != 4)
      fail($sformatf("%s: reset released after %0d edges", name, edges));
  endtask

  initial begin
    int seed;
    int rounds;
    real length;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 3000;
    // nominal ratio for most seeds, a core clock near or below the apb clock for the rest
    case (seed % 4)
      0, 1: clk_half = 0.4545 * (1.0 + 0.05 * $urandom_range(8, 0));
      2: clk_half = 1.5 + 0.1 * $urandom_range(20, 0);
      default: clk_half = 3.0 + 0.2 * $urandom_range(20, 0);
    endcase
    apb_half = 2.5 + 0.013 * $urandom_range(40, 0);
    wait_limit = 12 + int'($ceil(10.0 * clk_half / apb_half));

    // reset synchroniser with the clock running and stopped, bypassed in test mode
    #40;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #30;
    wait (core_reset_n === 1'b1);
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
    check_release("running clock", 1'b0);
    @(negedge clk);
    clk_run = 1'b0;
    #2;
    rst_n = 1'b0;
    check_release("stopped clock", 1'b1);
    test_mode = 1'b1;
    #1;
    rst_n = 1'b0;
    #0.01;
    if (core_reset_n !== 1'b0 || core_port_n !== 1'b0)
      fail("test mode: reset does not follow rst_n low");
    #40;
    rst_n = 1'b1;
    #0.01;
    if (core_reset_n !== 1'b1 || core_port_n !== 1'b1)
      fail("test mode: reset does not follow rst_n high");
    test_mode = 1'b0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    check_settled("after both resets");

    // pready falls with apb_rst_n while the apb clock is stopped
    fork
      apb_access(1'b0, 12'h000, 32'd0);
      begin
        @(posedge apb_pready);
        #0.1;
        apb_run = 1'b0;
        #1;
        apb_rst_n = 1'b0;
        #0.01;
        if (apb_pready)
          fail("apb_pready high after apb_rst_n fell with the clock stopped");
        #3;
        apb_run = 1'b1;
        #25;
        apb_rst_n = 1'b1;
      end
    join
    check_settled("after stopped-clock apb reset");

    // a core reset of the shortest allowed length from the moment the request rises
    for (int trial = 0; trial < 20; trial++) begin
      fork
        apb_access(1'b1, 12'h004, {23'd0, 1'($urandom), 6'd0, 2'($urandom)});
        begin
          @(posedge request);
          #(0.05 * $urandom_range(10, 0));
          rst_n = 1'b0;
          #(40.0 + 0.05 * $urandom_range(10, 0));
          rst_n = 1'b1;
        end
      join
      checks++;
      if (!last_done)
        fail("MODE write with a core reset in flight got no response");
      else
        check_flag_rule("MODE write with a core reset in flight", 0);
      if (last_done && !last_error) begin
        model_depth = pwdata[1:0];
        model_hold = pwdata[8];
      end
      check_settled("core reset in a handshake");
    end

    // accesses right after apb_rst_n rises are answered, not dropped
    for (int trial = 0; trial < 10; trial++) begin
      @(negedge apb_clk);
      #(0.1 * $urandom_range(20, 0));
      apb_reset_pulse(20.0 + $urandom_range(5, 0));
      apb_access(1'b0, 12'h000, 32'd0);
      checks++;
      if (!last_done || last_error || last_data != capability())
        fail("access started as apb_rst_n rose was not answered");
      apb_access(1'b0, 12'h004, 32'd0);
      if (!last_done || last_error || last_data != mode_word())
        fail("MODE read after apb_rst_n did not return the reset value");
    end
    check_settled("after apb resets");

    // random traffic with resets of either domain inside handshakes
    for (int round = 0; round < rounds; round++) begin
      pick_reset: begin
        int kind;
        kind = $urandom_range(99, 0);
        if (kind < 8) begin
          length = (kind < 2) ? 40.0 + 0.01 * $urandom_range(1000, 0) : 40.0 + $urandom_range(40, 0);
          fork
            begin
              #($urandom_range(40000, 0) / 1000.0);
              core_reset_pulse(length);
            end
          join_none
        end else if (kind < 14) begin
          length = 20.0 + $urandom_range(20, 0);
          fork
            begin
              #($urandom_range(40000, 0) / 1000.0);
              apb_reset_pulse(length);
            end
          join_none
        end else if (kind < 16) begin
          length = 40.0 + $urandom_range(20, 0);
          fork
            begin
              #($urandom_range(20000, 0) / 1000.0);
              fork
                core_reset_pulse(length);
                begin
                  #($urandom_range(20000, 0) / 1000.0);
                  apb_reset_pulse(20.0 + $urandom_range(10, 0));
                end
              join
            end
          join_none
        end
      end
      random_access();
      repeat ($urandom_range(3, 0)) @(negedge apb_clk);
      if (round % 50 == 49) begin
        wait fork;
        #100;
        check_settled($sformatf("round %0d", round));
      end
    end
    wait fork;
    #100;
    check_settled("end");

    $display("apb_cdc_tb: clk %.3f ns, apb_clk %.3f ns, longest handshake %0d apb cycles (limit %0d)",
             2.0 * clk_half, 2.0 * apb_half, longest_wait, wait_limit);
    $display("apb_cdc_tb: %0d rounds, %0d core accesses completed, %0d refused in core reset, %0d core resets, %0d apb resets, %0d checks",
             rounds, completed_core, aborted_core, resets_core, resets_apb, checks);
    $display("apb_cdc_tb: %0d ERRORS writes, %0d clears, %0d synchroniser checks", errors_writes, clears, reset_checks);
    if (completed_core < rounds / 6 || aborted_core == 0 || clears == 0)
      fail("traffic did not reach both outcomes and a clear");
    if (errors == 0)
      $display("apb_cdc_tb: 1 passed, 0 failed");
    else
      $display("apb_cdc_tb: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5000000;
    $display("apb_cdc_tb: watchdog expired");
    $display("apb_cdc_tb: 0 passed, 1 failed");
    $finish;
  end

endmodule
