module micromesh_bounds_tb;

  localparam int IN_WORDS = 16384;
  localparam int OUT_WORDS = 16384;
  localparam int TRI_WORDS = 2048;
  localparam int CASE_SLOTS = 16;
  localparam int GROUP_SLOTS = 4096;
  localparam int APB_WAIT_LIMIT = 100;
  localparam int CYCLE_LIMIT = 400000;

  localparam logic [11:0] ADDR_CAPABILITY = 12'h000;
  localparam logic [11:0] ADDR_MODE = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TRIANGLES = 12'h00C;
  localparam logic [11:0] ADDR_ERRORS = 12'h010;

  localparam int CORE_RESET_PS = 40000;
  localparam int APB_RESET_PS = 20000;
  localparam int APB_PERIOD_PS = 5000;

  // clocks
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic clk_enable = 1'b1;
  logic apb_clk_enable = 1'b1;
  real period_ns = 0.909;
  int clk_period_ps = 909;

  initial begin
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = int'(period_ns * 1000.0);
    high_ps = int'(period_ns * 500.0);
    forever begin
      #((clk_period_ps - high_ps) * 1ps);
      if (clk_enable) clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // odd start offset, so apb_clk edges drift across the clk cycle
  initial begin
    #(1234ps);
    forever begin
      if (apb_clk_enable) apb_clk = 1'b1;
      #((APB_PERIOD_PS / 2) * 1ps);
      apb_clk = 1'b0;
      #((APB_PERIOD_PS / 2) * 1ps);
    end
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // dut
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic in_kind = 1'b0;
  logic in_last = 1'b0;
  wire in_ready;
  wire out_valid;
  wire [255:0] out_data;
  wire out_last;
  logic out_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  micromesh_bounds dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_kind(in_kind),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  logic failed = 1'b0;

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL: %s: %s (cycle %0d)", test_name, message, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(string message);
    $display("%s: cycle %0d: %s", test_name, cycle, message);
  endfunction

  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic logic chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // cases
  logic [263:0] in_words [IN_WORDS];
  logic [259:0] out_words [OUT_WORDS];
  logic [31:0] tri_words [TRI_WORDS];
  int in_fill = 0;
  int out_fill = 0;
  int tri_fill = 0;
  int case_total = 0;
  string case_name [CASE_SLOTS];
  int case_in_first [CASE_SLOTS];
  int case_in_count [CASE_SLOTS];
  int case_out_first [CASE_SLOTS];
  int case_out_count [CASE_SLOTS];
  int case_tri_first [CASE_SLOTS];
  int case_tri_count [CASE_SLOTS];
  logic [31:0] case_groups [CASE_SLOTS];
  logic [31:0] case_errors [CASE_SLOTS];

  task automatic load_case(input string name, output int handle);
    string path;
    handle = case_total;
    if (handle >= CASE_SLOTS) fail("too many cases");
    case_total++;
    case_name[handle] = name;
    path = {"tests/cases/", name};

    $readmemh({path, ".in.hex"}, in_words, in_fill);
    case_in_first[handle] = in_fill;
    while (in_fill < IN_WORDS && !in_words[in_fill][263]) in_fill++;
    if (in_fill >= IN_WORDS) fail({path, ".in.hex: missing, or no end marker"});
    case_in_count[handle] = in_fill - case_in_first[handle];
    in_fill++;

    $readmemh({path, ".out.hex"}, out_words, out_fill);
    case_out_first[handle] = out_fill;
    while (out_fill < OUT_WORDS && !out_words[out_fill][259]) out_fill++;
    if (out_fill >= OUT_WORDS) fail({path, ".out.hex: missing, or no end marker"});
    case_out_count[handle] = out_fill - case_out_first[handle];
    case_groups[handle] = out_words[out_fill][31:0];
    case_errors[handle] = out_words[out_fill][63:32];
    out_fill++;

    $readmemh({path, ".tri.hex"}, tri_words, tri_fill);
    case_tri_first[handle] = tri_fill;
    while (tri_fill < TRI_WORDS && !tri_words[tri_fill][31]) tri_fill++;
    if (tri_fill >= TRI_WORDS) fail({path, ".tri.hex: missing, or no end marker"});
    case_tri_count[handle] = tri_fill - case_tri_first[handle];
    tri_fill++;

    if (case_in_count[handle] == 0 || case_out_count[handle] == 0 || case_tri_count[handle] == 0)
      fail({"case ", name, " is empty"});
  endtask

  // mode as written over APB
  logic [1:0] mode_depth = 2'd3;
  logic mode_hold = 1'b0;

  // input driver
  logic drive_on = 1'b0;
  logic drive_fresh = 1'b0;
  int drive_case = 0;
  int drive_index = 0;
  int drive_triangle = 0;
  int drive_stop_at = -1;
  logic drive_held = 1'b0;
  int valid_percent = 100;
  int beats_taken = 0;
  int triangles_started = 0;
  longint triangle_start [GROUP_SLOTS];
  longint triangle_end [GROUP_SLOTS];
  logic drive_isolated = 1'b0;
  logic depth_request = 1'b0;
  logic [1:0] depth_wanted = 2'd3;

  function automatic logic drive_done();
    return drive_index >= case_in_count[drive_case];
  endfunction

  // stream inputs are decided at the rising edge and applied at the falling edge, because a flip-flop
  // behind a clock gate can see a value assigned at its own rising edge in Verilator
  logic next_valid = 1'b0;
  logic [255:0] next_data = '0;
  logic next_kind = 1'b0;
  logic next_last = 1'b0;
  logic next_ready = 1'b0;

  always @(negedge clk) begin
    in_valid = next_valid;
    in_data = next_data;
    in_kind = next_kind;
    in_last = next_last;
    out_ready = next_ready;
  end

  task automatic present_beat();
    logic [263:0] word;
    word = in_words[case_in_first[drive_case] + drive_index];
    next_valid = 1'b1;
    next_data = word[255:0];
    next_kind = word[256];
    next_last = word[257];
  endtask

  task automatic present_nothing();
    next_valid = 1'b0;
    next_data = {8{random_word()}};
    next_kind = random_word() % 2 == 1;
    next_last = random_word() % 2 == 1;
  endtask

  // stray block beats
  int stray_left = 0;
  logic presenting_stray = 1'b0;

  task automatic present_stray();
    next_valid = 1'b1;
    next_data = {8{random_word()}};
    next_kind = 1'b1;
    next_last = random_word() % 4 == 0;
  endtask

  always @(posedge clk) begin
    logic [31:0] entry;
    logic restart;
    restart = drive_fresh;
    drive_fresh = 1'b0;
    if (in_valid && in_ready) begin
      if (restart) fail("bench error: case restarted while a beat was taken");
      if (presenting_stray) begin
        stray_left--;
      end else begin
        if (triangles_started < GROUP_SLOTS && triangles_started < case_tri_count[drive_case] &&
            drive_index == int'(tri_words[case_tri_first[drive_case] + triangles_started][15:0])) begin
          triangle_start[triangles_started] = cycle;
          triangles_started++;
        end
        if (in_last && triangles_started > 0 && triangles_started <= GROUP_SLOTS)
          triangle_end[triangles_started - 1] = cycle;
        drive_index++;
        beats_taken++;
      end
    end

    drive_held = 1'b0;
    if (in_valid && !in_ready && !restart && (drive_on || presenting_stray)) begin
      // hold the beat until it is taken
    end else if (stray_left > 0) begin
      presenting_stray = 1'b1;
      present_stray();
    end else begin
      presenting_stray = 1'b0;
      entry = tri_words[case_tri_first[drive_case] + drive_triangle];
      if (!drive_on || drive_done()) begin
        present_nothing();
      end else if (drive_triangle < case_tri_count[drive_case] && drive_index == int'(entry[15:0])) begin
        if (drive_triangle == drive_stop_at) begin
          drive_held = 1'b1;
          present_nothing();
        end else if (drive_isolated && groups_seen < drive_triangle) begin
          // every earlier group out, so the triangle enters an idle block
          present_nothing();
        end else if (entry[17:16] != mode_depth) begin
          // a new depth must be complete on APB before the triangle's first beat is offered
          if (!depth_request) begin
            depth_wanted = entry[17:16];
            depth_request = 1'b1;
          end
          present_nothing();
        end else if (chance(valid_percent)) begin
          drive_triangle++;
          present_beat();
        end else begin
          present_nothing();
        end
      end else if (chance(valid_percent)) begin
        present_beat();
      end else begin
        present_nothing();
      end
    end
  end

  function automatic int triangles_taken();
    int count = 0;
    for (int k = 0; k < case_tri_count[drive_case]; k++)
      if (int'(tri_words[case_tri_first[drive_case] + k][15:0]) < beats_taken) count++;
    return count;
  endfunction

  function automatic int next_boundary(int beat);
    for (int k = 0; k < case_tri_count[drive_case]; k++)
      if (int'(tri_words[case_tri_first[drive_case] + k][15:0]) >= beat)
        return int'(tri_words[case_tri_first[drive_case] + k][15:0]);
    return case_in_count[drive_case];
  endfunction

  function automatic logic at_triangle_boundary();
    if (beats_taken >= case_in_count[drive_case]) return 1'b1;
    for (int k = 0; k < case_tri_count[drive_case]; k++)
      if (int'(tri_words[case_tri_first[drive_case] + k][15:0]) == beats_taken) return 1'b1;
    return 1'b0;
  endfunction

  // output ready
  int ready_percent = 100;
  logic ready_hold_low = 1'b1;

  always @(posedge clk) next_ready = !ready_hold_low && chance(ready_percent);

  // stall patterns that change every few hundred cycles
  logic stall_shuffle = 1'b0;
  int stall_left = 0;

  always @(posedge clk) begin
    if (stall_shuffle) begin
      if (stall_left == 0) begin
        case (random_range(0, 5))
          0: begin valid_percent = 100; ready_percent = 100; end
          1: begin valid_percent = 100; ready_percent = 20; end
          2: begin valid_percent = 30; ready_percent = 100; end
          3: begin valid_percent = 60; ready_percent = 60; end
          4: begin valid_percent = 90; ready_percent = 0; end
          default: begin valid_percent = 75; ready_percent = 85; end
        endcase
        stall_left = random_range(20, 400);
      end else begin
        stall_left--;
      end
    end
  end

  // scoreboard
  logic score_on = 1'b0;
  int score_case = 0;
  int score_next = 0;
  int groups_seen = 0;
  int groups_since_reset = 0;
  logic group_open = 1'b0;
  longint group_start [GROUP_SLOTS];
  longint group_end [GROUP_SLOTS];
  logic [31:0] errors_expected = '0;

  function automatic string describe_beat(logic [256:0] beat);
    return $sformatf("last %0d triangle %0d level %0d depth %0d index %0d malformed %0d min %h %h %h max %h %h %h top %h",
                     beat[256], beat[223:192], beat[226:224], beat[228:227], beat[234:229], beat[235],
                     beat[31:0], beat[63:32], beat[95:64], beat[127:96], beat[159:128], beat[191:160],
                     beat[255:236]);
  endfunction

  always @(posedge clk) begin
    logic [256:0] expected;
    logic [256:0] got;
    if (out_valid && out_ready) begin
      got = {out_last, out_data};
      if (!score_on) fail($sformatf("output beat with no case running: %s", describe_beat(got)));
      if (score_next >= case_out_count[score_case])
        fail($sformatf("%s: extra output beat after all %0d expected: %s", case_name[score_case],
                       case_out_count[score_case], describe_beat(got)));
      expected = out_words[case_out_first[score_case] + score_next][256:0];
      if (got != expected) begin
        $display("  expected %s", describe_beat(expected));
        $display("  got      %s", describe_beat(got));
        fail($sformatf("%s: output beat %0d differs", case_name[score_case], score_next));
      end
      if (!group_open && groups_seen < GROUP_SLOTS) group_start[groups_seen] = cycle;
      group_open = !out_last;
      if (out_last) begin
        if (groups_seen < GROUP_SLOTS) group_end[groups_seen] = cycle;
        groups_seen++;
        groups_since_reset++;
      end
      score_next++;
    end
  end

  function automatic logic score_done();
    return score_next >= case_out_count[score_case];
  endfunction

  // port monitors
  logic monitors_on = 1'b0;
  int core_resets = 0;
  int apb_resets = 0;
  logic held_valid = 1'b0;
  logic [256:0] held_beat = '0;
  int held_resets = 0;

  always @(negedge rst_n) core_resets++;
  always @(negedge apb_rst_n) apb_resets++;

  always @(negedge rst_n) begin
    if (monitors_on) begin
      #(1ps);
      if (in_ready || out_valid) fail("in_ready or out_valid still high 1 ps after rst_n fell");
    end
  end

  always @(negedge apb_rst_n) begin
    if (monitors_on) begin
      #(1ps);
      if (apb_pready) fail("apb_pready still high 1 ps after apb_rst_n fell");
    end
  end

  always @(posedge clk) begin
    if (monitors_on) begin
      if (!rst_n && (in_ready || out_valid)) fail("in_ready or out_valid high while rst_n is low");
      if (held_valid && held_resets == core_resets && (!out_valid || {out_last, out_data} != held_beat))
        fail($sformatf("output beat dropped or changed while out_ready was low: held %s", describe_beat(held_beat)));
      held_valid = out_valid && !out_ready;
      held_beat = {out_last, out_data};
      held_resets = core_resets;
    end
  end

  always @(posedge apb_clk) begin
    if (monitors_on && !apb_rst_n && apb_pready) fail("apb_pready high while apb_rst_n is low");
  end

  // watchdogs
  int quiet_cycles = 0;

  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) fail($sformatf("watchdog: no end after %0d clk cycles", CYCLE_LIMIT));
    if ((in_valid && in_ready) || (out_valid && out_ready) || !score_on || score_done() || ready_hold_low ||
        mode_hold || drive_held)
      quiet_cycles = 0;
    else quiet_cycles++;
    if (quiet_cycles > 5000)
      fail($sformatf("%s: no transfer for 5000 cycles with %0d of %0d output beats seen",
                     case_name[score_case], score_next, case_out_count[score_case]));
  end

  initial begin
    #(CYCLE_LIMIT * 2ns);
    fail("watchdog: simulated time limit");
  end

  // apb master
  function automatic string access_name(logic write);
    return write ? "write" : "read";
  endfunction

  logic apb_busy = 1'b0;
  event apb_setup;

  // APB inputs change on the falling edge. A nonblocking assignment made by a task right after a rising edge
  // is seen by the dut at that same edge in Verilator, so stimulus never changes on the rising edge.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output logic done);
    int waits = 0;
    int resets_at_start;
    while (apb_busy) @(negedge apb_clk);
    apb_busy = 1'b1;
    done = 1'b0;
    error = 1'b0;
    read_data = '0;

    @(negedge apb_clk);
    resets_at_start = apb_resets;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random_word();
    -> apb_setup;

    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (!done && apb_resets == resets_at_start) begin
      @(posedge apb_clk);
      if (apb_resets != resets_at_start) break;
      if (apb_pready) begin
        done = 1'b1;
        error = apb_pslverr;
        read_data = apb_prdata;
      end else begin
        waits++;
        if (waits > APB_WAIT_LIMIT)
          fail($sformatf("APB %s of 0x%03h: no apb_pready after %0d cycles", access_name(write), address, APB_WAIT_LIMIT));
      end
    end

    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(random_word());
    apb_busy = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    logic done;
    apb_access(1'b0, address, '0, value, error, done);
    if (!done) fail($sformatf("read of 0x%03h ended without a response", address));
    if (error) fail($sformatf("read of 0x%03h gave apb_pslverr", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic error;
    logic done;
    apb_access(1'b1, address, value, unused, error, done);
    if (!done) fail($sformatf("write of 0x%03h ended without a response", address));
    if (error) fail($sformatf("write of 0x%03h gave apb_pslverr", address));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address);
    logic [31:0] value;
    logic error;
    logic done;
    apb_access(write, address, {23'd0, !mode_hold, 6'd0, ~mode_depth}, value, error, done);
    if (!done || !error)
      fail($sformatf("%s of 0x%03h completed without apb_pslverr", access_name(write), address));
    if (!write && value != 0) fail($sformatf("read of 0x%03h with apb_pslverr returned 0x%08h", address, value));
  endtask

  // core-domain accesses give apb_pslverr until the core reset has been seen to end
  task automatic read_core_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    logic done;
    for (int attempt = 0; attempt < 60; attempt++) begin
      apb_access(1'b0, address, '0, value, error, done);
      if (!done) fail($sformatf("read of 0x%03h ended without a response", address));
      if (!error) return;
    end
    fail($sformatf("read of 0x%03h still gave apb_pslverr after 60 attempts", address));
  endtask

  task automatic check_mode_readback();
    logic [31:0] value;
    read_register(ADDR_MODE, value);
    if (value[1:0] != mode_depth || value[8] != mode_hold)
      fail($sformatf("MODE reads 0x%08h, expected DEPTH %0d HOLD %0d", value, mode_depth, mode_hold));
  endtask

  task automatic set_mode(input logic [1:0] depth, input logic hold);
    logic [31:0] unused;
    logic error;
    logic done;
    for (int attempt = 0; attempt < 60; attempt++) begin
      apb_access(1'b1, ADDR_MODE, {23'd0, hold, 6'd0, depth}, unused, error, done);
      if (!done) fail("MODE write ended without a response");
      if (!error) break;
      if (attempt == 59) fail("MODE write still gave apb_pslverr after 60 attempts");
    end
    mode_depth = depth;
    mode_hold = hold;
    check_mode_readback();
  endtask

  initial begin
    forever begin
      wait (depth_request);
      set_mode(depth_wanted, mode_hold);
      depth_request = 1'b0;
    end
  end

  task automatic check_status(input logic idle, input int outstanding);
    logic [31:0] value;
    read_core_register(ADDR_STATUS, value);
    if (value[0] != idle || int'(value[14:8]) != outstanding || value[1] != (mode_hold && idle))
      fail($sformatf("STATUS 0x%08h, expected IDLE %0d HOLDING %0d OUTSTANDING %0d", value, idle,
                     mode_hold && idle, outstanding));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    read_core_register(ADDR_TRIANGLES, value);
    if (value != groups_since_reset)
      fail($sformatf("TRIANGLES reads %0d, %0d groups were sent", value, groups_since_reset));
    read_core_register(ADDR_ERRORS, value);
    if (value != errors_expected)
      fail($sformatf("ERRORS reads 0x%08h (malformed %0d, dropped %0d), expected 0x%08h (malformed %0d, dropped %0d)",
                     value, value[15:0], value[31:16], errors_expected, errors_expected[15:0], errors_expected[31:16]));
  endtask

  function automatic logic [31:0] add_errors(logic [31:0] total, logic [31:0] more);
    int malformed = int'(total[15:0]) + int'(more[15:0]);
    int dropped = int'(total[31:16]) + int'(more[31:16]);
    return {dropped > 65535 ? 16'hffff : 16'(dropped), malformed > 65535 ? 16'hffff : 16'(malformed)};
  endfunction

  // case sequencing
  logic case_since_reset = 1'b0;

  task automatic start_case(input int handle);
    if (case_since_reset) fail({"bench error: ", case_name[handle], " started without a core reset"});
    case_since_reset = 1'b1;
    score_case = handle;
    score_next = 0;
    groups_seen = 0;
    group_open = 1'b0;
    score_on = 1'b1;
    drive_case = handle;
    drive_index = 0;
    drive_triangle = 0;
    beats_taken = 0;
    triangles_started = 0;
    drive_fresh = 1'b1;
    drive_on = 1'b1;
  endtask

  task automatic wait_case(input int handle, input int limit);
    longint begin_cycle = cycle;
    while (!(score_done() && drive_done())) begin
      @(posedge clk);
      if (cycle - begin_cycle > limit)
        fail($sformatf("%s: %0d of %0d input beats taken, %0d of %0d output beats seen after %0d cycles",
                       case_name[handle], beats_taken, case_in_count[handle], score_next,
                       case_out_count[handle], limit));
    end
  endtask

  task automatic finish_case(input int handle, input int limit);
    ready_hold_low = 1'b0;
    wait_case(handle, limit);
    stall_shuffle = 1'b0;
    valid_percent = 100;
    ready_percent = 100;
    repeat (200) @(posedge clk);
    drive_on = 1'b0;
    errors_expected = add_errors(errors_expected, case_errors[handle]);
    if (groups_seen != case_groups[handle])
      fail($sformatf("%s: %0d groups seen, %0d expected", case_name[handle], groups_seen, case_groups[handle]));
    check_counters();
    check_status(1'b1, 0);
  endtask

  task automatic run_case(input int handle, input int limit);
    start_case(handle);
    finish_case(handle, limit);
  endtask

  task automatic check_capability();
    logic [31:0] value;
    read_register(ADDR_CAPABILITY, value);
    if (!(value[7:0] inside {8'd3, 8'd6, 8'd9}) || value[11:8] != 4'd5 || value[23:16] != 8'd64 ||
        value[31:24] != 8'd32)
      fail($sformatf("CAPABILITY reads 0x%08h", value));
  endtask

  // resets
  task automatic wait_clk_phase();
    @(posedge clk);
    #(random_range(clk_period_ps / 10, clk_period_ps - clk_period_ps / 10) * 1ps);
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    case_since_reset = 1'b0;
    drive_on = 1'b0;
    score_on = 1'b0;
    groups_since_reset = 0;
    errors_expected = '0;
  endtask

  task automatic assert_apb_reset();
    apb_rst_n = 1'b0;
    mode_depth = 2'd3;
    mode_hold = 1'b0;
  endtask

  task automatic core_reset(input int length_ps);
    assert_core_reset();
    #(length_ps * 1ps);
    rst_n = 1'b1;
  endtask

  // triangle numbers restart only with a core reset, so every case after the first needs one
  task automatic fresh_core();
    wait_clk_phase();
    core_reset(CORE_RESET_PS + random_range(0, 10000));
  endtask

  task automatic power_on();
    logic [31:0] value;
    #(1ns);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(60ns);
    monitors_on = 1'b1;
    apb_rst_n = 1'b1;
    #(random_range(0, 3000) * 1ps);
    rst_n = 1'b1;
    ready_hold_low = 1'b0;
    read_core_register(ADDR_STATUS, value);
  endtask

  // workload
  task automatic run_workload();
    int handle;
    int count;
    int lanes;
    logic [31:0] value;
    real mean;
    real lane_cycles;
    load_case("workload", handle);

    check_capability();
    read_register(ADDR_CAPABILITY, value);
    lanes = int'(value[7:0]);
    $display("FIGURE lanes %0d", lanes);

    valid_percent = 100;
    ready_percent = 100;
    run_case(handle, 60000);

    count = groups_seen;
    if (count < 32) fail("workload has fewer than 32 triangles");
    mean = real'(group_start[count - 1] - group_start[2]) / real'(count - 3);
    $display("workload: %0d level-5 triangles, output groups start %0.2f cycles apart", count, mean);

    // the output banks release groups in bursts, so the rate is taken where triangles enter once the queues are full
    mean = real'(triangle_start[count - 1] - triangle_start[4]) / real'(count - 5);
    $display("FIGURE triangle_cycles %0.2f", mean);

    // only the lanes run at their limit, so 85 boxes of 18 operations each set the rate
    lane_cycles = 85.0 * 18.0 / real'(lanes);
    if (mean > lane_cycles * 1.01)
      fail($sformatf("level-5 triangles enter every %0.2f cycles, %0d lanes need %0.2f", mean, lanes, lane_cycles));
  endtask

  // mixed levels
  task automatic run_mixed();
    int handle;
    longint begin_cycle;
    load_case("mixed", handle);
    stall_shuffle = 1'b1;
    begin_cycle = cycle;
    start_case(handle);
    wait_case(handle, 80000);
    $display("mixed: %0d triangles in %0d cycles", groups_seen, cycle - begin_cycle);
    finish_case(handle, 1000);
  endtask

  // directed cases
  task automatic run_directed();
    int level3;
    int used;
    int arith;
    load_case("d_level3", level3);
    load_case("d_used", used);
    load_case("d_arith", arith);

    valid_percent = 100;
    ready_percent = 100;
    run_case(level3, 5000);

    wait_clk_phase();
    assert_core_reset();
    start_case(used);
    #(CORE_RESET_PS * 1ps);
    rst_n = 1'b1;
    finish_case(used, 5000);

    wait_clk_phase();
    assert_core_reset();
    start_case(arith);
    #(CORE_RESET_PS * 1ps);
    rst_n = 1'b1;
    finish_case(arith, 10000);
  endtask

  // latency of isolated triangles
  localparam int LATENCY_CYCLES = 39;
  localparam int BOX_CYCLES = 6;
  localparam int WRITE_WAIT_CYCLES = 2;

  task automatic run_latency();
    int handle;
    int first;
    int size;
    int level;
    int expected;
    int measured;
    logic [31:0] value;
    load_case("latency", handle);

    read_register(ADDR_CAPABILITY, value);
    if (value[7:0] != 8'd3) fail($sformatf("latencies are given for 3 lanes, CAPABILITY shows %0d", value[7:0]));

    drive_isolated = 1'b1;
    valid_percent = 100;
    ready_percent = 100;
    run_case(handle, 20000);
    drive_isolated = 1'b0;

    first = case_out_first[handle];
    for (int group = 0; group < groups_seen; group++) begin
      size = 1;
      while (!out_words[first + size - 1][256]) size++;
      level = int'(out_words[first][226:224]);

      // levels 4 and 5 sent back to back write their last block beat behind the read of the block before it
      expected = LATENCY_CYCLES + BOX_CYCLES * (size - 1) + (level >= 4 ? WRITE_WAIT_CYCLES : 0);
      measured = int'(group_start[group] - triangle_end[group]);
      $display("latency: triangle %0d level %0d beats %0d first beat %0d cycles after the last input beat",
               group, level, size, measured);
      if (measured != expected)
        fail($sformatf("triangle %0d (level %0d, %0d beats): first output beat %0d cycles after the last input beat, expected %0d",
                       group, level, size, measured, expected));
      if (group_end[group] - group_start[group] != size - 1)
        fail($sformatf("triangle %0d: %0d beats sent over %0d cycles", group, size,
                       group_end[group] - group_start[group] + 1));
      first += size;
    end
  endtask

  // back-pressure
  task automatic run_backpressure();
    int flat;
    int deep;
    int taken;
    logic [31:0] value;
    load_case("bp_flat", flat);
    load_case("bp_deep", deep);

    valid_percent = 100;
    ready_hold_low = 1'b1;
    start_case(flat);
    repeat (1800) @(posedge clk);
    taken = beats_taken;
    repeat (200) @(posedge clk);
    if (beats_taken != taken || !in_valid) fail("input not stopped by a full record queue with out_ready low");
    if (triangles_taken() < 64) fail($sformatf("input stopped after %0d triangles", triangles_taken()));
    read_core_register(ADDR_STATUS, value);
    if (value[0] || value[1] || value[14:8] != 7'd64)
      fail($sformatf("STATUS 0x%08h with the record queue full, expected OUTSTANDING 64", value));
    if (score_next != 0) fail("output beat taken while out_ready was low");
    finish_case(flat, 20000);

    wait_clk_phase();
    core_reset(CORE_RESET_PS);
    ready_hold_low = 1'b1;
    ready_percent = 30;
    start_case(deep);
    repeat (600) @(posedge clk);
    ready_hold_low = 1'b0;
    repeat (300) @(posedge clk);
    ready_hold_low = 1'b1;
    repeat (500) @(posedge clk);
    finish_case(deep, 20000);
  endtask

  // malformed input
  task automatic run_malformed();
    int handles [3];
    int stray;
    int stalls;
    load_case("m_fields", handles[0]);
    load_case("m_framing", handles[1]);
    load_case("m_ahead", handles[2]);

    foreach (handles[k]) begin
      note(case_name[handles[k]]);
      if (k > 0) begin
        wait_clk_phase();
        core_reset(CORE_RESET_PS + random_range(0, 20000));
      end
      stall_shuffle = k != 1;
      valid_percent = 100;
      ready_percent = 100;
      run_case(handles[k], 30000);
    end

    note("stray block beats");
    stray = 300;
    stalls = 0;
    drive_on = 1'b0;
    stray_left = stray;
    while (stray_left > 0) begin
      @(posedge clk);
      if (in_valid && !in_ready && stray_left < stray - 1) stalls++;
      if (stalls > 4) fail("in_ready fell while stray beats were dropped");
    end
    repeat (100) @(posedge clk);
    errors_expected = add_errors(errors_expected, stray << 16);
    check_counters();
    check_status(1'b1, 0);
  endtask

  // modes and registers
  task automatic run_modes();
    int depth_case;
    int hold_case;
    int sent;
    int taken;
    int limit;
    logic [31:0] value;
    logic [31:0] previous;
    load_case("mode_depth", depth_case);
    load_case("mode_hold", hold_case);

    note("register map");
    check_capability();
    read_register(ADDR_MODE, value);
    if (value[1:0] != 2'd3 || value[8]) fail($sformatf("MODE reads 0x%08h after reset", value));
    for (int depth = 0; depth < 4; depth++) begin
      write_register(ADDR_MODE, 32'(depth));
      mode_depth = 2'(depth);
      check_mode_readback();
    end
    write_register(ADDR_MODE, 32'h0000_0102);
    mode_depth = 2'd2;
    mode_hold = 1'b1;
    check_mode_readback();
    set_mode(2'd3, 1'b0);
    read_register(ADDR_MODE | 12'h003, value);
    if (value[1:0] != 2'd3) fail("MODE not read with apb_paddr[1:0] = 3");
    read_register(ADDR_CAPABILITY | 12'h002, previous);
    read_register(ADDR_CAPABILITY, value);
    if (previous != value) fail("CAPABILITY depends on apb_paddr[1:0]");
    write_register(ADDR_MODE | 12'h001, 32'h0000_0001);
    mode_depth = 2'd1;
    check_mode_readback();
    set_mode(2'd3, 1'b0);

    expect_error(1'b1, ADDR_CAPABILITY);
    read_register(ADDR_CAPABILITY, previous);
    if (previous != value) fail("a write changed CAPABILITY");
    expect_error(1'b1, ADDR_STATUS);
    expect_error(1'b1, ADDR_TRIANGLES);
    expect_error(1'b1, ADDR_ERRORS);
    for (int k = 0; k < 9; k++) begin
      logic [11:0] address;
      case (k)
        0: address = 12'h014;
        1: address = 12'h018;
        2: address = 12'h01c;
        3: address = 12'h020;
        4: address = 12'h044;
        5: address = 12'h104;
        6: address = 12'h404;
        7: address = 12'h804;
        default: address = 12'hffc;
      endcase
      expect_error(1'b0, address);
      expect_error(1'b1, address);
    end
    check_mode_readback();

    note("MODE.DEPTH changes with triangles in flight");
    stall_shuffle = 1'b1;
    run_case(depth_case, 40000);
    write_register(ADDR_MODE, 32'h0000_0003);
    mode_depth = 2'd3;
    expect_error(1'b1, ADDR_TRIANGLES);
    check_counters();

    note("MODE.HOLD with groups waiting at the output");
    wait_clk_phase();
    core_reset(CORE_RESET_PS);
    valid_percent = 100;
    ready_hold_low = 1'b1;
    start_case(hold_case);
    for (int wait_cycle = 0; triangles_taken() < 6; wait_cycle++) begin
      if (wait_cycle > 5000) fail("mode_hold: input did not start");
      @(posedge clk);
    end
    write_register(ADDR_MODE, {23'd0, 1'b1, 6'd0, mode_depth});
    mode_hold = 1'b1;
    limit = next_boundary(beats_taken);
    check_mode_readback();
    for (int poll = 0; poll <= 40; poll++) begin
      read_core_register(ADDR_STATUS, value);
      if (value[1]) break;
      if (poll == 40) fail($sformatf("STATUS.HOLDING not set, STATUS 0x%08h", value));
    end
    if (!at_triangle_boundary()) fail($sformatf("HOLD stopped the input inside a triangle at beat %0d", beats_taken));
    if (beats_taken > limit)
      fail($sformatf("input taken up to beat %0d, triangle boundary at the end of the MODE.HOLD write was beat %0d",
                     beats_taken, limit));
    taken = beats_taken;
    repeat (50) @(posedge clk);
    read_core_register(ADDR_STATUS, value);
    if (value[0] || int'(value[14:8]) != triangles_taken())
      fail($sformatf("STATUS 0x%08h while holding, %0d triangles accepted and none sent", value, triangles_taken()));

    ready_hold_low = 1'b0;
    ready_percent = 100;
    for (int poll = 0; poll <= 60; poll++) begin
      read_core_register(ADDR_STATUS, value);
      if (value[0]) break;
      if (poll == 60) fail($sformatf("STATUS.IDLE not set while holding, STATUS 0x%08h", value));
    end
    if (!value[1] || value[14:8] != 0) fail($sformatf("STATUS 0x%08h when idle while holding", value));
    repeat (100) @(posedge clk);
    if (beats_taken != taken)
      fail($sformatf("input beats %0d to %0d taken while MODE.HOLD was set", taken, beats_taken - 1));
    if (!in_valid) fail($sformatf("bench error: no beat offered while holding (beat %0d of %0d, triangle %0d, in_ready %0d, valid %0d)", drive_index, case_in_count[drive_case], drive_triangle, in_ready, valid_percent));
    sent = groups_since_reset;
    if (sent != triangles_taken()) fail($sformatf("%0d groups sent while holding, expected %0d", sent, triangles_taken()));
    check_counters();

    set_mode(mode_depth, 1'b0);
    finish_case(hold_case, 20000);

    note("MODE.HOLD with the input idle");
    set_mode(mode_depth, 1'b1);
    check_status(1'b1, 0);
    set_mode(mode_depth, 1'b0);
    check_status(1'b1, 0);
  endtask

  // resets
  int pre_d1;
  int pre_d2;
  int post_d1;
  int post_d3;
  int apb_case;

  task automatic core_reset_in_traffic(input int pre, input int post, input int length_ps);
    logic [31:0] value;
    logic error;
    logic done;
    fresh_core();
    stall_shuffle = 1'b1;
    start_case(pre);
    repeat (random_range(100, 700)) @(posedge clk);
    wait_clk_phase();
    assert_core_reset();
    stall_shuffle = 1'b0;
    valid_percent = 100;
    ready_percent = 100;
    start_case(post);

    // accesses during the reset
    fork
      begin
        #(length_ps * 1ps);
        rst_n = 1'b1;
      end
      begin
        apb_access(1'b0, ADDR_STATUS, '0, value, error, done);
        if (!done || !error) fail("STATUS read during a core reset completed without apb_pslverr");
        apb_access(1'b0, ADDR_MODE, '0, value, error, done);
        if (!done || error || value[1:0] != mode_depth || value[8] != mode_hold)
          fail($sformatf("MODE read during a core reset: 0x%08h", value));
      end
    join

    // access in the first apb_clk cycle after the release
    apb_access(1'b0, ADDR_STATUS, '0, value, error, done);
    if (!done) fail("STATUS read right after rst_n release ended without a response");
    if (!error && value[14:8] > 7'd1) fail($sformatf("STATUS 0x%08h right after a core reset", value));
    check_mode_readback();
    finish_case(post, 20000);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic error;
    logic done;
    load_case("r_pre_d1", pre_d1);
    load_case("r_pre_d2", pre_d2);
    load_case("r_post_d1", post_d1);
    load_case("r_post_d3", post_d3);
    load_case("r_apb", apb_case);

    note("core reset alone in traffic");
    core_reset_in_traffic(pre_d1, post_d1, CORE_RESET_PS);
    core_reset_in_traffic(pre_d1, post_d1, CORE_RESET_PS + random_range(0, 30000));

    note("APB reset alone during a MODE write");
    stall_shuffle = 1'b0;
    valid_percent = 100;
    ready_percent = 100;
    drive_stop_at = 4;
    fresh_core();
    start_case(apb_case);
    wait (drive_held);
    repeat (random_range(0, 60)) @(posedge clk);
    fork
      begin
        logic [31:0] unused;
        logic write_error;
        logic write_done;
        apb_access(1'b1, ADDR_MODE, 32'h0000_0002, unused, write_error, write_done);
      end
      begin
        @(apb_setup);
        repeat (random_range(1, 4)) @(posedge apb_clk);
        #(random_range(200, APB_PERIOD_PS - 200) * 1ps);
        assert_apb_reset();
        #(APB_RESET_PS * 1ps);
        apb_rst_n = 1'b1;
      end
    join
    apb_access(1'b0, ADDR_MODE, '0, value, error, done);
    if (!done || error || value[1:0] != 2'd3 || value[8])
      fail($sformatf("MODE read right after apb_rst_n release: 0x%08h", value));
    repeat (40) @(posedge apb_clk);
    drive_stop_at = -1;
    finish_case(apb_case, 20000);

    note("both resets at their minimum lengths");
    for (int order = 0; order < 2; order++) begin
      int offset_ps = random_range(0, 15000);
      fresh_core();
      stall_shuffle = 1'b1;
      start_case(pre_d2);
      repeat (random_range(200, 1500)) @(posedge clk);
      wait_clk_phase();
      fork
        begin
          if (order == 1) #(offset_ps * 1ps);
          assert_core_reset();
          #(CORE_RESET_PS * 1ps);
          rst_n = 1'b1;
        end
        begin
          if (order == 0) #(offset_ps * 1ps);
          drive_on = 1'b0;
          assert_apb_reset();
          #(APB_RESET_PS * 1ps);
          apb_rst_n = 1'b1;
          apb_access(1'b0, ADDR_MODE, '0, value, error, done);
          if (!done || error || value[1:0] != 2'd3 || value[8])
            fail($sformatf("MODE read after both resets: 0x%08h", value));
        end
      join
      stall_shuffle = 1'b0;
      valid_percent = 100;
      ready_percent = 100;
      run_case(post_d3, 20000);
    end

    note("core reset at random phases");
    for (int trial = 0; trial < 4; trial++) begin
      logic was_high;
      set_mode(2'd1, 1'b0);
      stall_shuffle = 1'b0;
      valid_percent = 100;
      ready_percent = 100;
      ready_hold_low = trial % 2 == 0;
      fresh_core();
      start_case(pre_d1);
      repeat (random_range(600, 1200)) @(posedge clk);
      #(random_range(1, clk_period_ps - 1) * 1ps);
      was_high = in_ready || out_valid;
      if (trial % 2 == 0 && !out_valid) fail("no output beat waiting after 600 cycles with out_ready low");
      assert_core_reset();
      start_case(post_d1);
      #(1ps);
      if (in_ready || out_valid) fail("in_ready or out_valid did not fall at once with rst_n");
      #((CORE_RESET_PS + random_range(0, 5000)) * 1ps);
      rst_n = 1'b1;
      finish_case(post_d1, 20000);
      if (!was_high) $display("resets: trial %0d found in_ready and out_valid both low", trial);
    end

    note("resets with the clock stopped");
    stopped_clock_core_reset(1'b0);
    stopped_clock_core_reset(1'b1);
    stopped_clock_apb_reset();
    running_clock_apb_reset();

    note("core reset during status reads");
    for (int trial = 0; trial < 6; trial++) begin
      fresh_core();
      stall_shuffle = 1'b1;
      start_case(pre_d1);
      repeat (random_range(100, 600)) @(posedge clk);
      fork
        begin
          apb_access(1'b0, trial % 2 == 0 ? ADDR_STATUS : ADDR_TRIANGLES, '0, value, error, done);
          if (!done) fail("status read during a core reset ended without a response");
          if (!error && trial % 2 == 0 && value[14:8] > 7'd64) fail($sformatf("STATUS 0x%08h", value));
        end
        begin
          @(apb_setup);
          repeat (random_range(0, 24)) @(posedge clk);
          #(random_range(1, clk_period_ps - 1) * 1ps);
          assert_core_reset();
          start_case(post_d1);
          #(CORE_RESET_PS * 1ps);
          rst_n = 1'b1;
        end
      join
      check_mode_readback();
      finish_case(post_d1, 20000);
    end
  endtask

  task automatic stopped_clock_core_reset(input logic with_output);
    stall_shuffle = 1'b0;
    ready_percent = 100;
    if (with_output) begin
      ready_hold_low = 1'b1;
      fresh_core();
      start_case(post_d1);
      for (int k = 0; k < 2000 && !out_valid; k++) @(posedge clk);
      if (!out_valid) fail("no output beat waiting with out_ready low");
    end else begin
      repeat (20) @(posedge clk);
      if (!in_ready) fail("in_ready low on an idle core");
    end
    @(negedge clk);
    clk_enable = 1'b0;
    #(random_range(1000, 8000) * 1ps);
    if (with_output ? !out_valid : !in_ready) fail("port changed with the clock stopped");
    assert_core_reset();
    #(1ps);
    if (in_ready || out_valid) fail("in_ready or out_valid did not fall with rst_n while clk was stopped");
    #(random_range(1000, 8000) * 1ps);
    clk_enable = 1'b1;
    start_case(post_d1);
    #(CORE_RESET_PS * 1ps);
    rst_n = 1'b1;
    finish_case(post_d1, 20000);
  endtask

  task automatic apb_read_in_access(input logic stop_clock);
    while (apb_busy) @(negedge apb_clk);
    apb_busy = 1'b1;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_MODE;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    apb_clk_enable = !stop_clock;
    #(200ps);
    if (!apb_pready) fail("MODE read did not complete in its first access cycle");
    if (stop_clock) #(random_range(3000, 9000) * 1ps);
    else #(random_range(0, APB_PERIOD_PS / 2 - 500) * 1ps);
    assert_apb_reset();
    #(1ps);
    if (apb_pready) fail("apb_pready did not fall at once with apb_rst_n");
    #(random_range(1000, 4000) * 1ps);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_clk_enable = 1'b1;
    apb_busy = 1'b0;
    #(APB_RESET_PS * 1ps);
    apb_rst_n = 1'b1;
  endtask

  task automatic stopped_clock_apb_reset();
    set_mode(2'd1, 1'b0);
    apb_read_in_access(1'b1);
    check_mode_readback();
    repeat (40) @(posedge apb_clk);
    fresh_core();
    run_case(post_d3, 20000);
  endtask

  task automatic running_clock_apb_reset();
    set_mode(2'd1, 1'b0);
    apb_read_in_access(1'b0);
    check_mode_readback();
    repeat (40) @(posedge apb_clk);
    fresh_core();
    run_case(post_d3, 20000);
  endtask

  // core reset at each cycle of a MODE write
  task automatic run_reset_sweep();
    int sweep [4];
    int refused = 0;
    int first_completed = -1;
    logic [31:0] value;
    load_case("s_d1", sweep[1]);
    load_case("s_d2", sweep[2]);
    valid_percent = 100;
    ready_percent = 100;
    set_mode(2'd1, 1'b0);

    note("core reset at each cycle of a MODE write");
    for (int step = 0; step < 48; step++) begin
      logic [1:0] target;
      logic [1:0] previous;
      logic [31:0] unused;
      logic error;
      logic done;
      previous = mode_depth;
      target = mode_depth == 2'd1 ? 2'd2 : 2'd1;
      fork
        apb_access(1'b1, ADDR_MODE, {30'd0, target}, unused, error, done);
        begin
          @(apb_setup);
          repeat (step) @(posedge clk);
          #(random_range(1, clk_period_ps - 1) * 1ps);
          assert_core_reset();
          #(CORE_RESET_PS * 1ps);
          rst_n = 1'b1;
        end
      join
      if (!done) fail($sformatf("step %0d: MODE write ended without a response", step));
      if (error) refused++;
      else if (refused == step) first_completed = step;
      mode_depth = error ? previous : target;
      check_mode_readback();
      run_case(sweep[mode_depth], 5000);
    end

    $display("reset_sweep: %0d of 48 MODE writes ended with apb_pslverr, the first to complete was step %0d",
             refused, first_completed);
    if (refused == 0 || refused == 48) fail("the sweep did not cross the MODE write handshake");

    note("core reset at each cycle of a status read");
    for (int step = 0; step < 36; step += 3) begin
      logic error;
      logic done;
      fork
        begin
          apb_access(1'b0, ADDR_STATUS, '0, value, error, done);
          if (!done) fail($sformatf("step %0d: STATUS read ended without a response", step));
          if (!error && (!value[0] || value[14:8] != 0))
            fail($sformatf("step %0d: STATUS 0x%08h on an idle core", step, value));
        end
        begin
          @(apb_setup);
          repeat (step) @(posedge clk);
          #(random_range(1, clk_period_ps - 1) * 1ps);
          assert_core_reset();
          #(CORE_RESET_PS * 1ps);
          rst_n = 1'b1;
        end
      join
      check_counters();
      run_case(sweep[mode_depth], 5000);
    end
  endtask

  initial begin
    for (int k = 0; k < IN_WORDS; k++) in_words[k] = '0;
    for (int k = 0; k < OUT_WORDS; k++) out_words[k] = '0;
    for (int k = 0; k < TRI_WORDS; k++) tri_words[k] = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) random_state = 32'h1;
    $display("test %s seed %0d clk period %0d ps", test_name, seed, clk_period_ps);

    power_on();
    case (test_name)
      "workload": run_workload();
      "mixed": run_mixed();
      "directed": run_directed();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "malformed": run_malformed();
      "modes": run_modes();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      default: fail({"unknown test ", test_name});
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
