diff --git a/tb/micromesh_bounds_tb.sv b/tb/micromesh_bounds_tb.sv
index 7d3baac..7636d23 100644
--- a/tb/micromesh_bounds_tb.sv
+++ b/tb/micromesh_bounds_tb.sv
@@ -7,6 +7,7 @@ module micromesh_bounds_tb;
   localparam int GROUP_SLOTS = 4096;
   localparam int APB_WAIT_LIMIT = 100;
   localparam int CYCLE_LIMIT = 400000;
+  localparam int SATURATION_CYCLE_LIMIT = 600000;
 
   localparam logic [11:0] ADDR_CAPABILITY = 12'h000;
   localparam logic [11:0] ADDR_MODE = 12'h004;
@@ -162,7 +163,7 @@ module micromesh_bounds_tb;
     if (handle >= CASE_SLOTS) fail("too many cases");
     case_total++;
     case_name[handle] = name;
-    path = {"tests/cases/", name};
+    path = {"build/eco/src/tests/cases/", name};
 
     $readmemh({path, ".in.hex"}, in_words, in_fill);
     case_in_first[handle] = in_fill;
@@ -211,6 +212,9 @@ module micromesh_bounds_tb;
   logic drive_isolated = 1'b0;
   logic depth_request = 1'b0;
   logic [1:0] depth_wanted = 2'd3;
+  logic clear_request = 1'b0;
+  logic [31:0] clear_wanted = '0;
+  int clear_served = -1;
 
   function automatic logic drive_done();
     return drive_index >= case_in_count[drive_case];
@@ -259,6 +263,21 @@ module micromesh_bounds_tb;
     next_last = random_word() % 4 == 0;
   endtask
 
+  // short malformed triangles, each a record beat and a block beat with in_last
+  int short_left = 0;
+  logic short_open = 1'b0;
+  logic presenting_short = 1'b0;
+  int strays_taken = 0;
+  int shorts_taken = 0;
+  int short_groups = 0;
+
+  task automatic present_short();
+    next_valid = 1'b1;
+    next_data = {8{random_word()}};
+    next_kind = short_open;
+    next_last = short_open;
+  endtask
+
   always @(posedge clk) begin
     logic [31:0] entry;
     logic restart;
@@ -268,6 +287,14 @@ module micromesh_bounds_tb;
       if (restart) fail("bench error: case restarted while a beat was taken");
       if (presenting_stray) begin
         stray_left--;
+        strays_taken++;
+      end else if (presenting_short) begin
+        if (short_open) begin
+          short_left--;
+          shorts_taken++;
+          short_groups++;
+        end
+        short_open = !short_open;
       end else begin
         if (triangles_started < GROUP_SLOTS && triangles_started < case_tri_count[drive_case] &&
             drive_index == int'(tri_words[case_tri_first[drive_case] + triangles_started][15:0])) begin
@@ -282,13 +309,19 @@ module micromesh_bounds_tb;
     end
 
     drive_held = 1'b0;
-    if (in_valid && !in_ready && !restart && (drive_on || presenting_stray)) begin
+    if (in_valid && !in_ready && !restart && (drive_on || presenting_stray || presenting_short)) begin
       // hold the beat until it is taken
-    end else if (stray_left > 0) begin
+    end else if (stray_left > 0 && !short_open) begin
       presenting_stray = 1'b1;
+      presenting_short = 1'b0;
       present_stray();
+    end else if (short_left > 0) begin
+      presenting_stray = 1'b0;
+      presenting_short = 1'b1;
+      present_short();
     end else begin
       presenting_stray = 1'b0;
+      presenting_short = 1'b0;
       entry = tri_words[case_tri_first[drive_case] + drive_triangle];
       if (!drive_on || drive_done()) begin
         present_nothing();
@@ -306,6 +339,13 @@ module micromesh_bounds_tb;
             depth_request = 1'b1;
           end
           present_nothing();
+        end else if (entry[19:18] != 2'd0 && clear_served != drive_triangle) begin
+          // bits 19 and 18 of a triangle word ask for an ERRORS clear before its first beat
+          if (!clear_request) begin
+            clear_wanted = random_word() & ~32'h0001_0001 | {15'd0, entry[19], 15'd0, entry[18]};
+            clear_request = 1'b1;
+          end
+          present_nothing();
         end else if (chance(valid_percent)) begin
           drive_triangle++;
           present_beat();
@@ -392,15 +432,27 @@ module micromesh_bounds_tb;
     logic [256:0] got;
     if (out_valid && out_ready) begin
       got = {out_last, out_data};
-      if (!score_on) fail($sformatf("output beat with no case running: %s", describe_beat(got)));
-      if (score_next >= case_out_count[score_case])
-        fail($sformatf("%s: extra output beat after all %0d expected: %s", case_name[score_case],
-                       case_out_count[score_case], describe_beat(got)));
-      expected = out_words[case_out_first[score_case] + score_next][256:0];
-      if (got != expected) begin
-        $display("  expected %s", describe_beat(expected));
-        $display("  got      %s", describe_beat(got));
-        fail($sformatf("%s: output beat %0d differs", case_name[score_case], score_next));
+      if (score_on) begin
+        if (score_next >= case_out_count[score_case])
+          fail($sformatf("%s: extra output beat after all %0d expected: %s", case_name[score_case],
+                         case_out_count[score_case], describe_beat(got)));
+        expected = out_words[case_out_first[score_case] + score_next][256:0];
+        if (got != expected) begin
+          $display("  expected %s", describe_beat(expected));
+          $display("  got      %s", describe_beat(got));
+          fail($sformatf("%s: output beat %0d differs", case_name[score_case], score_next));
+        end
+      end else if (short_groups > 0) begin
+        // a short triangle never gets its second record beat, so its level field is zero
+        expected = {1'b1, 20'd0, 1'b1, 6'd0, 2'd0, 3'd0, 32'(groups_since_reset), 192'd0};
+        if (got != expected) begin
+          $display("  expected %s", describe_beat(expected));
+          $display("  got      %s", describe_beat(got));
+          fail($sformatf("group of short triangle %0d differs", groups_since_reset));
+        end
+        short_groups--;
+      end else begin
+        fail($sformatf("output beat with no case running: %s", describe_beat(got)));
       end
       if (!group_open && groups_seen < GROUP_SLOTS) group_start[groups_seen] = cycle;
       group_open = !out_last;
@@ -459,9 +511,10 @@ module micromesh_bounds_tb;
 
   // watchdogs
   int quiet_cycles = 0;
+  int cycle_limit = CYCLE_LIMIT;
 
   always @(posedge clk) begin
-    if (cycle > CYCLE_LIMIT) fail($sformatf("watchdog: no end after %0d clk cycles", CYCLE_LIMIT));
+    if (cycle > cycle_limit) fail($sformatf("watchdog: no end after %0d clk cycles", cycle_limit));
     if ((in_valid && in_ready) || (out_valid && out_ready) || !score_on || score_done() || ready_hold_low ||
         mode_hold || drive_held)
       quiet_cycles = 0;
@@ -639,6 +692,7 @@ module micromesh_bounds_tb;
     drive_triangle = 0;
     beats_taken = 0;
     triangles_started = 0;
+    clear_served = -1;
     drive_fresh = 1'b1;
     drive_on = 1'b1;
   endtask
@@ -695,6 +749,7 @@ module micromesh_bounds_tb;
     score_on = 1'b0;
     groups_since_reset = 0;
     errors_expected = '0;
+    short_groups = 0;
   endtask
 
   task automatic assert_apb_reset();
@@ -963,7 +1018,8 @@ module micromesh_bounds_tb;
     if (previous != value) fail("a write changed CAPABILITY");
     expect_error(1'b1, ADDR_STATUS);
     expect_error(1'b1, ADDR_TRIANGLES);
-    expect_error(1'b1, ADDR_ERRORS);
+    write_register(ADDR_ERRORS, {23'd0, !mode_hold, 6'd0, ~mode_depth});
+    check_mode_readback();
     for (int k = 0; k < 9; k++) begin
       logic [11:0] address;
       case (k)
@@ -1367,6 +1423,269 @@ module micromesh_bounds_tb;
     end
   endtask
 
+  // ERRORS clear
+  function automatic logic [31:0] saturated_errors(int malformed, int dropped);
+    return {dropped > 65535 ? 16'hffff : 16'(dropped), malformed > 65535 ? 16'hffff : 16'(malformed)};
+  endfunction
+
+  task automatic send_faults(input int strays, input int shorts);
+    int groups = groups_since_reset + shorts;
+    longint begin_cycle = cycle;
+    stray_left = strays;
+    short_left = shorts;
+    while (stray_left > 0 || short_left > 0 || groups_since_reset < groups) begin
+      @(posedge clk);
+      if (cycle - begin_cycle > 4 * (strays + 2 * shorts) + 2000)
+        fail($sformatf("%0d stray beats and %0d short triangles not taken, %0d of their groups not sent",
+                       stray_left, short_left, groups - groups_since_reset));
+    end
+    repeat (20) @(posedge clk);
+    errors_expected = add_errors(errors_expected, saturated_errors(shorts, strays + shorts));
+  endtask
+
+  task automatic clear_errors(input logic [31:0] data);
+    write_register(ADDR_ERRORS, data);
+    if (data[0]) errors_expected[15:0] = '0;
+    if (data[16]) errors_expected[31:16] = '0;
+  endtask
+
+  // the wait lets the input unit take every earlier beat from its skid buffer before the clear
+  initial begin
+    forever begin
+      wait (clear_request);
+      repeat (50) @(posedge clk);
+      clear_errors(clear_wanted);
+      clear_served = drive_triangle;
+      clear_request = 1'b0;
+    end
+  end
+
+  task automatic hold_at(input int triangle);
+    drive_stop_at = triangle;
+    wait (drive_held && drive_triangle == triangle);
+  endtask
+
+  // the core takes the clear between the setup phase and the response, so the count of a cleared field
+  // lies between the faults taken after the response and those taken after the setup phase
+  task automatic clear_in_traffic(input logic [31:0] data, input int strays, input int shorts);
+    int setup_strays;
+    int setup_shorts;
+    int done_strays;
+    int done_shorts;
+    int groups;
+    int low [2];
+    int high [2];
+    logic [31:0] expected;
+    logic [31:0] value;
+    groups = groups_since_reset + shorts;
+    stray_left = strays;
+    short_left = shorts;
+    repeat (random_range(20, 80)) @(posedge clk);
+    fork
+      write_register(ADDR_ERRORS, data);
+      begin
+        @(apb_setup);
+        setup_strays = strays_taken;
+        setup_shorts = shorts_taken;
+      end
+    join
+    done_strays = strays_taken;
+    done_shorts = shorts_taken;
+    if (stray_left == 0 && short_left == 0) fail("bench error: faults ended before the clear completed");
+    for (int wait_cycle = 0; stray_left > 0 || short_left > 0 || groups_since_reset < groups; wait_cycle++) begin
+      if (wait_cycle > 4 * (strays + 2 * shorts) + 2000) fail("faults not taken around a clear");
+      @(posedge clk);
+    end
+    repeat (20) @(posedge clk);
+
+    low[0] = shorts_taken - done_shorts;
+    high[0] = shorts_taken - setup_shorts;
+    low[1] = low[0] + strays_taken - done_strays;
+    high[1] = high[0] + strays_taken - setup_strays;
+    $display("errors: clear 0x%08h with %0d stray beats and %0d short triangles in the handshake", data,
+             done_strays - setup_strays, done_shorts - setup_shorts);
+    expected = add_errors(errors_expected, saturated_errors(shorts, strays + shorts));
+    read_core_register(ADDR_ERRORS, value);
+    if (data[0] ? int'(value[15:0]) < low[0] || int'(value[15:0]) > high[0] : value[15:0] != expected[15:0])
+      fail($sformatf("malformed count %0d after a clear of 0x%08h in traffic, expected %0d, or %0d to %0d if cleared",
+                     value[15:0], data, expected[15:0], low[0], high[0]));
+    if (data[16] ? int'(value[31:16]) < low[1] || int'(value[31:16]) > high[1] : value[31:16] != expected[31:16])
+      fail($sformatf("dropped count %0d after a clear of 0x%08h in traffic, expected %0d, or %0d to %0d if cleared",
+                     value[31:16], data, expected[31:16], low[1], high[1]));
+    errors_expected = value;
+    check_counters();
+  endtask
+
+  task automatic run_errors();
+    int post_d1;
+    int post_d3;
+    int framing;
+    int clear_case;
+    int refused;
+    logic [31:0] value;
+    logic error;
+    logic done;
+    load_case("r_post_d1", post_d1);
+    load_case("r_post_d3", post_d3);
+    load_case("m_framing", framing);
+    load_case("e_clear", clear_case);
+    valid_percent = 100;
+    ready_percent = 100;
+
+    note("ERRORS writes leave MODE");
+    check_mode_readback();
+    start_case(post_d3);
+    hold_at(0);
+    write_register(ADDR_ERRORS, 32'hffff_ffff);
+    check_mode_readback();
+    hold_at(3);
+    write_register(ADDR_ERRORS, 32'h0001_0001);
+    check_mode_readback();
+    read_core_register(ADDR_STATUS, value);
+    drive_stop_at = -1;
+    finish_case(post_d3, 20000);
+    fresh_core();
+    run_case(post_d3, 20000);
+    check_mode_readback();
+
+    set_mode(2'd1, 1'b0);
+    fresh_core();
+    start_case(post_d1);
+    hold_at(3);
+    write_register(ADDR_ERRORS, 32'hfffe_fffe);
+    check_mode_readback();
+    write_register(ADDR_ERRORS, 32'h0000_0000);
+    check_mode_readback();
+    drive_stop_at = -1;
+    finish_case(post_d1, 20000);
+    set_mode(2'd3, 1'b0);
+
+    note("clears of no count and of one count");
+    fresh_core();
+    send_faults(5, 3);
+    check_counters();
+    clear_errors(32'h0000_0000);
+    check_counters();
+    clear_errors(32'hfffe_fffe);
+    check_counters();
+    check_counters();
+    clear_errors(32'hfffe_ffff);
+    check_counters();
+    send_faults(2, 1);
+    check_counters();
+    clear_errors(32'hffff_fffe);
+    check_counters();
+    send_faults(4, 0);
+    clear_errors(32'h0001_0001);
+    check_counters();
+    send_faults(7, 2);
+    check_counters();
+    check_mode_readback();
+
+    note("exchanges other than an ERRORS write carry no clear");
+    read_core_register(ADDR_STATUS, value);
+    read_core_register(ADDR_TRIANGLES, value);
+    check_counters();
+    write_register(ADDR_MODE, 32'h0001_0001);
+    mode_depth = 2'd1;
+    check_mode_readback();
+    check_counters();
+    set_mode(2'd3, 1'b0);
+    check_counters();
+    assert_apb_reset();
+    #(APB_RESET_PS * 1ps);
+    apb_rst_n = 1'b1;
+    repeat (10) @(posedge apb_clk);
+    check_mode_readback();
+    check_counters();
+
+    note("a malformed case after a clear");
+    fresh_core();
+    send_faults(9, 0);
+    check_counters();
+    clear_errors(32'h0001_0001);
+    check_counters();
+    run_case(framing, 30000);
+    clear_errors(32'h0000_0001);
+    check_counters();
+    clear_errors(32'h0001_0000);
+    check_counters();
+
+    note("clears between the triangles of a case");
+    fresh_core();
+    send_faults(6, 0);
+    stall_shuffle = 1'b1;
+    run_case(clear_case, 30000);
+
+    note("clears in traffic");
+    fresh_core();
+    send_faults(3, 2);
+    clear_in_traffic(32'h0001_0000, 300, 0);
+    clear_in_traffic(32'h0000_0001, 0, 200);
+    clear_in_traffic(32'h0001_0000, 0, 200);
+    clear_in_traffic(32'h0001_0001, 0, 200);
+    clear_in_traffic(32'h0001_0001, 300, 0);
+
+    note("ERRORS writes during a core reset");
+    send_faults(2, 2);
+    wait_clk_phase();
+    assert_core_reset();
+    fork
+      begin
+        #(CORE_RESET_PS * 1ps);
+        rst_n = 1'b1;
+      end
+      begin
+        apb_access(1'b1, ADDR_ERRORS, 32'h0001_0001, value, error, done);
+        if (!done || !error) fail("ERRORS write during a core reset completed without apb_pslverr");
+        apb_access(1'b0, ADDR_ERRORS, '0, value, error, done);
+        if (!done || !error || value != 0) fail($sformatf("ERRORS read during a core reset: error %0d, 0x%08h", error, value));
+      end
+    join
+    send_faults(5, 2);
+    read_core_register(ADDR_STATUS, value);
+    check_counters();
+
+    refused = 0;
+    for (int step = 0; step < 36; step += 3) begin
+      send_faults(1, 1);
+      fork
+        apb_access(1'b1, ADDR_ERRORS, 32'h0000_0001, value, error, done);
+        begin
+          @(apb_setup);
+          repeat (step) @(posedge clk);
+          #(random_range(1, clk_period_ps - 1) * 1ps);
+          assert_core_reset();
+          #(CORE_RESET_PS * 1ps);
+          rst_n = 1'b1;
+        end
+      join
+      if (!done) fail($sformatf("step %0d: ERRORS write ended without a response", step));
+      if (error) refused++;
+      check_counters();
+      send_faults(3, 1);
+      check_counters();
+    end
+    $display("errors: %0d of 12 ERRORS writes ended with apb_pslverr", refused);
+    if (refused == 0 || refused == 12) fail("the sweep did not cross the ERRORS write handshake");
+    check_mode_readback();
+
+    // a malformed triangle takes about six cycles of the lanes, so saturation takes about 410,000 cycles
+    note("both counts saturated and cleared one at a time");
+    cycle_limit = SATURATION_CYCLE_LIMIT;
+    fresh_core();
+    send_faults(0, 65540);
+    check_counters();
+    clear_errors(32'h0000_0001);
+    check_counters();
+    send_faults(0, 1);
+    check_counters();
+    clear_errors(32'h0001_0000);
+    check_counters();
+    clear_errors(32'h0001_0001);
+    check_counters();
+  endtask
+
   initial begin
     for (int k = 0; k < IN_WORDS; k++) in_words[k] = '0;
     for (int k = 0; k < OUT_WORDS; k++) out_words[k] = '0;
@@ -1388,6 +1707,7 @@ module micromesh_bounds_tb;
       "modes": run_modes();
       "resets": run_resets();
       "reset_sweep": run_reset_sweep();
+      "errors": run_errors();
       default: fail({"unknown test ", test_name});
     endcase
 
diff --git a/tests/cases/e_clear.in.hex b/tests/cases/e_clear.in.hex
new file mode 100644
index 0000000..fb4c3c3
--- /dev/null
+++ b/tests/cases/e_clear.in.hex
@@ -0,0 +1,118 @@
+// generated by tests/gen_cases.py, do not edit
+// e_clear: malformed triangles and stray beats with ERRORS clears between triangles
+0131b7ab977e7185c550e3b412f148f456ebd05eb73677a4a5f2df6035d3c17334
+036bf0ed49b2aa626a3190912ea13614ae2b6cd554cfc98abd9dfe81076abea298
+01b6ed2fcd622f58c4d24df5b96a8e264a768742e3aba149a02eed738a3acde9db
+00bd8c9b1dbdb9ecfa435f7552439df234c2eac7744365073d439365f5c2f3b848
+000003b115367338dc10af3a12b5193a45b528b69f4360d9c4439839c7c3049885
+017e63bc77b143fe43980f01617845752f81f7bbb81ff10218718971a05e094171
+03800078bf5bebbdd85aef1fb7da7d6017f6bd18d0efbf9fc3042f0e250310b204
+003f1a3b203b6aad1343ebbfa8c28feb8a43f74e6e43ebc04cc290033b43f74f9a
+000004b476b929b7623859399a3a5b3ad3b7582c2543ebbd1ec28ffbb743f75945
+01200200fff80300200c01801004004000000060040100200600401000003fffff
+0380007ffffe00200c01801ffc00c000010060080080200200400800002007ff80
+01d03e373d2915009f746c8df1e637c4d91cf4a37c6693eeae2dc3092b26a3540c
+01000042885d00a313f28caf66073ec7e32c634c7d8a30465742284d0a5fcca490
+01e204000410721d84407409c0000006a00018c007d8001f60007d8fb000000051
+01800000000c198007cbf9625be5fcb034133cd026000003e784d000100007e6f9
+013f7be102ff740f3e87b6f91f24017c9001cebe17f0f100bc0083e07dff7fff83
+0380007b8fe1e77b5038038007b475100018c3ffffecc07c0984efe3fe7ca842f3
+0194d04437a5a9c2441f26d0ef28bb3419474af5e533cabf31f77b65b280ed3da3
+017d13bca4567446b1dd135aa2358286bc5f8f9769d0d482de97f6395c31bfb2a4
+003f92cde9bd924846439edaf64359e81ac3ca364c43833f8743254b45c3c82100
+000000b6dc366931fe3b05b727b73fad043bf3271c438689fa433ea877c3b7283d
+01412d6814a12d3f5f2baf7ef0c49588a0966ae7541f5ca7e1ac48305929770cdd
+0300004852a7ad843d96f64ea58ba1ab2d9c213fe3ea37937afa8cb38bf1071ad0
+00bf9a71f53e2255b0c3ae85a243ac263d42a7c357c3ae8ba343ac274442a7d68a
+000004b66c39ebbb6e2f8dbb97383aba79b708382ec3ae887643ac22c642a7dc65
+01db31be9f04c769159ebe1e9daa368a3d559a0b02231f3cd9eb91e0aa68b9e9fd
+01800062692bec0e35af203062fb5692fa821b365b3905224cb29abe40fe01ad1a
+00bf8aea0ebd9ff4c84097484d43ca22abc21775b3c14f7ff243d42443c1d94a0e
+0000033a3aba81b48b3b8eb536355b2a4135c23ad8c1cd92c143dc6c22c2424363
+011fffff800ffe003fffff000003ff800001ffffffffffe003ff800fffffffffff
+030000000fffffc007ff000000007ffffe000007ff00000000000ffe003fffff00
+003fa7c7e33e647fddc3b49b04c33b346a43eaf578c3b496f0c33a753e43ea9d88
+010003b8893480b876baf7328bb348baf9b14c349dc3b4516ac33b2e2f43ea3bf4
+015e74e199801a81545da7f89793ef849a7cfc10c33ff62d24f59e9c1340efdb55
+030000472fef646d4cec29c47c55de52eb59af99585f295351593166f775637d8c
+01c70fc70b458fe424186d166a75a305e5776abbd7cd349ac4bff67a8e03e941ee
+035db0e474f76a5e0cae99a6c71fc8241278c193309dd8a689a904e3c6da7e81d3
+03a5453edb8a3be4a33227e8fddc28057574fb524d3d60b2e5793f28bb2c6ecfbf
+033d411009bc4d9a3468f37d11a6a200ea3fb9074d0643e0086d12e821ed27d226
+003ffd67bbbdb6202f43beb97943233509c3a7797743beb43043234250c3a7758b
+000005b11abb01b8ce39bdb4202efbb96b3a25bb5043bebcf143232c3bc3a77351
+01f95d4e8becc27e0029ec994ddb5b9efe994e8194beb9bd56071f2cec1be1d0ad
+0180006f9c5f3ebdec5d05460f118eeadc368ac6b4c96b9b4aafa87572075bb70b
+011fffff800ffe003ff800ffe000007ffffe000007ffffffffff800ffe00000000
+0100007fffffffffffff001fffff800001ffc007ff001ffc007ffffe003ff80000
+015e4e8ffbb0a0a8c855540f1d20abba976eda5f4945c7771db47cc9f4bb1ecf4f
+018000439cb1a7403b8d77a76e895ba1b60dd9eb16d6f783758cdbd0cb45514444
+012e46c4b31e73f7207f90096fb050df3fda59f6f814b052dfbe093f97229aca42
+0180006c7b840e3e3f8acd4640204c47c5566a10199335a5a7039c1a3adff4d6bc
+017dbc5e812fd7fb7dbfe106c26032858fc223bbb7e8039f07c2075ff711e80c73
+0180007cae9600bc0faaf9601808fac09805bf379b02be1ba0fbef65f73dc7f0e5
+01e1d7f87d5fb20c01b79b03e143f603cfe407c48fe2fa417bb9f86f21732d6d42
+018000712f1212fd3f9c02e12813067f0c0e7c5795f003604d85e103f7bd705bf6
+01ced598bb06acedd5d312600e997735c6b6e69c133d700d75d6b876a4ea1d2b32
+01000039d5cebb9bb32d608df9d9b976cabf1ab2af726d81a62f2714c61c6aca66
+01070522a0f4527152d9a5548880dd18551c8fd08a0b458651499de314780c8208
+010000276386801511d248c8595024153aa691e2a04c6964e7a2b3c87b1071e654
+01617fe778508e01ffbfb60561302501f0060eff1736f3014ffa855f4489587afe
+018000076183e240e037ff5fcfbbfa2f6c0241f7ab111f0c038411b1de056ff108
+013fa8317de0f1ddc2b0a9079fb83974de15ec4210061140183006df18dca12bb9
+01800004a0c80bc0b06f089ce01402815a1a4700a6fedf7848fa8f7bff41501afa
+019d6ffe82614de6bf37e100018bd382b04de00207cb127e3c578551509f5252bc
+0180000980d8157ae740f5bf43da004eb005029fdde57e28197f6ec8313c0f7b06
+0123c4a29003b8690e58bf2946e48d1b11ee758b49c519c32c6e9393463b47f1c7
+0100000d023a47cc41ce2e655ca28e52d83c8649881a0330cf94618a3ec919ba2b
+018beba4cc401cc037b86de2027d2cae0b629a4f798a7bdc6100a2ad995fef9f0c
+01800044d9571a994db94a79e237bf9de4e176f5ed8c51887e41782b40bd08ce8a
+01000600fff00100200401000003ff8008030060000000300600800800003ff800
+01800000080100000000801003fffffffe003ffc01803fffffc01803004007ff80
+014f6485e20fe0495f8bc035935f9c20483090c2c98aa3c006d5bcc47f35038b0b
+0180005de00a1c1383a9eb5585f2550e958a5cd12a58ef1d5411dd6b0102e32f43
+01bfd808801fe401c03024003c6c15861f6e0c80308f16fd3403f8a08c844871a4
+0380007daf5a19863fe1fb7d33af8080ddd0bd2820101d13e47ddea01f420f21eb
+00bfc89e50bb6767b543d996aa4396104dc39abdb543d87a79438626c0c396dd9f
+000005ba50aa3b3b21369f372b36f4ac2dbb97bb9343d4aa6d43a143b2c39c1371
+01fffffffffffe003ff800ffe000007ffffe003fffffffffffff800000003ff800
+010000000fffffffffff000003ffffffffffffffffffe00000000fffffc00000ff
+01a9d5041a93425d52a9eb34a78ceea5745c84cf51d64649912fa774d0928c2a80
+010000217416744b71a8414660bd1fe2d65853a2143ee9f4cc9f94fa6f536a7d44
+015e3f4a17041e80d04c8ad1fc4de2a3fb8b37baa29b12add5336036d207b6d7fb
+023f130e04bb435ba243bba66943c664e4c3ca3afb43bba91143c6618dc3ca37ca
+000004bbae3831b84bb452af5ab8d635b435c6b87243bba8c143c65ec2c3ca3720
+015fa4144da999fa933a05de0a733fb2f6da2495e4707229f2c99218237292bf30
+0180005ee3a6fdb214271e1fe5c64051a124f587a63b37127ae73d15138c2e37a6
+011daf59a8b1ad2bc53e2001be5c101ecab8ef529658005b3a106d349d8b116906
+0180001217a4f796bf7bd3daf9a07e99c7984860f980c0aecaa4e56d8b5dd08803
+0110e9e2402856e79cab8f8a303e464138a315e3e3ef8ab11df2ba58e4e9a2cc4f
+0100004768a71b20540777d23247c8a8331da443d27ff26e43b82936e39dc3a476
+0158e353648c9797fa368dd418d32ee48e899333aed5c79bb3386ace2bc038fe3f
+03000072eca9d4388f41d0da5b7ce31d47be37eefbe738af87e27e218e792e2edc
+003e196a36b9afdb2f434e69cfc3619d0e42fcda86434fb0cbc363916642fa78ff
+000003b8123a3eb8e339b3b946b7a3385d348d39c8434f46d7c364086e42fc236a
+012528558261fc860ff3d5b3dc53ca0b3946f31a3ec5ceb84b637bcbd03a2ad715
+0180007d05ed75b1d97b0d73fac3e57ccba8f40db887c5fbacd81b99abe37ef921
+01bfb02860b404a7f8d9c16bb8768d61ba4f4b806c057c5ec1dc9e88fd6f7f6bb8
+0303c355551581b26456fb369e2bdc52ce97983db1ae18a364e6373281ad41a7ed
+01bc1de362e38f131d461e2fa2bbea452969bc00b0eeef699637e46c708e5d5634
+003ff5f2f13c8a800443b0cc9cc3b6b87ec3b82cf643b0cab6c3b6b6fcc3b82960
+0000003b76b53db4b23ad43a4034d83878bb5838b243b0ca2fc3b6b6fbc3b82ba8
+012cd554a4e5caaa14226368acd95030c68a8c53d27f62898d8232a548cb97d233
+03000035246ac9577afe4d089d8234f54ec7593afe4cec01422814929257a26750
+003efe11123c943df4c3f2d95a435be6d8c3a01995c3fb6f6843a016a6c3d1ed6a
+00000431743821b1eeb927b938b6fdb281b9a3b814c3f3aac843543ab1c385f986
+0141e00008400020c5789a0002600008815418c0005c0d00040003f00001002886
+0100000b70002d84d045158000328021380d8000890000000007911e1900c80015
+01ce77a8f24cf3271f184d5e0f12c6fc735da349e908a3c185df7cdf9ce563fa99
+00000001996e8190525675f0e7732aae8608292b2a1608652dc6cbb91013c01bc1
+011ffc00000001ffc007ffffe00000000001ffc007ffffffffff800ffffffff800
+0100007fffffffffffff001ffc00000001ffffffff00000000000ffe000007ff00
+01f43d838260bc662a2743ccb8a05a520dd29648a739b11e218f1bae09d6852b41
+03800040f2b57bab4054ad130d290922f0dd1c5fdebdc5f0ed9ce5ed1e9bfb7b69
+00bfba0680bf14826c43ea253ec3a0163cc2b51d2543eaa140c3a06f66c2b696ee
+00000333dd3911b0d52f6d3ae9ba35b1aaaf16b96c43ea213dc3a07002c2b58ec4
+012f3c66cb0a2276cc92cead1433193e7df9304fa45bebeb040937f4575e583a97
+03800006c9f4527b204e71f03b5388fe70d60b2b519bcf616753a01c84d5bf3576
+800000000000000000000000000000000000000000000000000000000000000000
diff --git a/tests/cases/e_clear.out.hex b/tests/cases/e_clear.out.hex
new file mode 100644
index 0000000..ecb7baa
--- /dev/null
+++ b/tests/cases/e_clear.out.hex
@@ -0,0 +1,113 @@
+// generated by tests/gen_cases.py, do not edit
+// e_clear: malformed triangles and stray beats with ERRORS clears between triangles
+0000000030000000043695a86439c0681c2c76865433b11af4389a216c3251e10
+00000000b00000000435a02f7439c02c2c2c77ba2433b23e64392d6d3c30466e2
+00000002b0000000043645ca64395caa5c2c84d1e434d64094389c55bc304ac06
+00000004b000000004369532443952ef0c3017c784352449f438b9641c32501d4
+10000006b000000004364640143956ccec2c80908434d3f95438b88c0c304b973
+10000080400000001000000000000000000000000000000000000000000000000
+1000000000000000243a1415f4388cf90c3adfd4f435059954225cc10c3c9dc0b
+10000080400000003000000000000000000000000000000000000000000000000
+00000000300000004406cf957440eed31c03734b0c316fa4b43b72de3c324dc3b
+00000000b00000004c0951acc43ea8423c1e0b771c2abcf9743b72de3c324dc3b
+00000002b00000004406cf95744008ccec204a2b2c315207643ca4fe8c3004d1a
+00000004b00000004c136b580440eed31c03734b0c316fa4b43d3967cc2a7b90e
+10000006b00000004c0951acc44008ccec204a2b2c315207643cdc35bc3004d1a
+10000080000000005000000000000000000000000000000000000000000000000
+0000000050000000643fbace343a067c3c32a55bb437c4bf741c7b4bbc3b14b3b
+00000000d0000000643fbace3432ce30fc32a55bb43bce96e41c7b4bbc3a85d2c
+00000002d0000000643be6343436e428ec38cce2e438f362043016f0dc3aeb304
+00000004d0000000643d30c0543783fb9c382a87743b12dbb43240598c3a59e5c
+00000006d0000000643e4621043849c15c3468c4b43a59e9b42ea9763c3a83457
+0000000150000000643f9b7cd4322ed9cc32f9e5543bed9ee41eb3938c3a72d8f
+0000000350000000643dc4b2a43244248c35865ea43bce96e428e4249c3a81d56
+0000000550000000643efc91f432cd6d5c3392f4243beae8142c67c44c3a780ff
+0000000750000000643ef71d34322c527c33a399d43bf2ab742907156c3a6270c
+0000000950000000643bdd87c4334b051c390e2c643aa097e43069b4fc3a11afd
+0000000b50000000643aaf04d4359cfa6c39dc099438f362043235d3dc3aeb304
+0000000d50000000643ba4e004351fd8bc39a145f43aa287f432c6b54c3a572cc
+0000000f50000000643bc4909433b2a00c39e0afb43b03fb74323438fc3a65aa1
+0000001150000000643ce0fd8434544f6c38baec343c05bcd4325bb59c39bb648
+0000001350000000643c21ce143694073c38f170043b12dbb4339270ac39ec45f
+0000001550000000643c9aecb43659041c38db58743bc7812433a7c5fc39cd962
+0000001750000000643c48ec5434046d8c399c12e43bd87754327db7dc3a44810
+0000001950000000643c4e09943839a14c376653243a61d9b432251f3c3a7d7f6
+0000001b50000000643e46210435b0d9dc3468c4b43be4e8d4311175fc3a83457
+0000001d50000000643d00b98433e50cec36a02ef43b1b7b742edad4cc3a6acff
+0000001f50000000643c3390143313c67c39a57c443bb576b431eab17c3a45afd
+00000001d0000000643f9b7cd4322c2d4c32f9e5543beec9841eb3938c3a71ee5
+00000003d0000000643e2bfb243207878c35e3d9543bfc1d9428f176ec3a55cfc
+00000005d0000000643edfb3743227bc6c347df7143bf2c584298ceb9c3a6abeb
+00000007d0000000643f414fe431f3c04c33671fc43c0bb62424efaaec3a403b1
+00000009d0000000643dc4b2a43244248c35865ea43be623c428e4249c3a81d56
+0000000bd0000000643cc9a4d4323ffa1c36f6e0043bce96e42bc6cd6c3a7fd6c
+0000000dd0000000643d678754323d767c35f738c43be73bb42d83883c3a81321
+0000000fd0000000643d678754323ffa1c35f738c43be73bb42bc6cd6c3a81321
+00000011d0000000643efc91f431b9b40c3392f4243c817d942c67c44c395af7f
+00000013d0000000643de1cf4432341b7c357e85243beb1ab42f97905c3a77fa6
+00000015d0000000643e8da5b432c9607c343f50943c1b1d64308c18ec3a103a8
+00000017d0000000643e85be3432341b7c345961943beb08742f784aac3a78028
+00000019d0000000643dee90243229be2c354e2de43bf538542dce751c3a5b03b
+0000001bd0000000643eb8c294321334dc3461da343c05f0a42b8452ac3a451ea
+0000001dd0000000643e5b19c43185a28c34a039943c3675242907156c39c7544
+0000001fd0000000643e47c5a432232b1c34e21f343bf4f0142b0b2e5c3a610b2
+00000021d0000000643bdd87c431ee94dc390e2c643b3d06643069b4fc39b8e0d
+00000023d0000000643b61f09432c0242c398197143aa1615431505c8c3a0fb42
+00000025d0000000643bb09b443346cf1c39363d843b067e3431dbb4cc39d3e4d
+00000027d0000000643bb0aaa432bf951c393365b43b047734315143ac39d40fb
+00000029d0000000643aad2ed433e833dc39dc8f2439ae05443235d74c3a674f1
+0000002bd0000000643a19687434f9632c3a639cd438f362043311e7bc3aeb304
+0000002dd0000000643a7246c4359686ac3a066404396c4ff4339b687c3a8cf74
+0000002fd0000000643a755c1434ea221c3a07ff44397564243313321c3a8ca96
+00000031d0000000643b9c42f4340f812c39a1bc043b16205432d8a8fc3a0f5ac
+00000033d0000000643b4ff22434b9e2dc39f5ce343aa287f43344566c3a56a3e
+00000035d0000000643b7dcc84351c9f1c39bbf5043aec128433a5a19c3a26eb5
+00000037d0000000643b86553434b87e4c39bb8d443aeb84f4333fe47c3a2d2d1
+00000039d0000000643b95f94433b2a00c3a1c32a43b03fb7432a0b9ac3a656bd
+0000003bd0000000643bc408743339d4ec39e19bd43b55ef44325d007c3a43915
+0000003dd0000000643ba7f1f432f31c2c3a0a53743b22a264323438fc3a5b754
+0000003fd0000000643ba7f1f43339d4ec3a0aa9343b234044325c716c3a5b754
+00000041d0000000643ce0fd84336365ac38baec343c478a34325bf04c398a17d
+00000043d0000000643c7ac0b433f9c66c3905fe143c08f5f432cc8a9c39a4332
+00000045d0000000643cb60c84344716dc38dc1d543c2ed4e432f582fc399a1a6
+00000047d0000000643cbb148433f9c66c38d1e5743c2f98c432bd447c3997956
+00000049d0000000643c20c37435455dfc38f8ee343b9be4e433b2a87c39906fd
+0000004bd0000000643bb06fa4361c0d1c3954e4343b12dbb4342386cc39ec45f
+0000004dd0000000643bef6974366afd3c391d0a243b6ce624349026ec39b31b6
+0000004fd0000000643bef8a14361862fc391132a43b688fe434363d9c39b2de7
+00000051d0000000643c9632943549fd8c38e674843c19a8e433a7c5fc399a439
+00000053d0000000643c2f423435e0250c39325f343bc88654340e877c39cd962
+00000055d0000000643c73b9943659041c38f319943c007a44345f758c39a2adb
+00000057d0000000643c6f19b435da772c39004ca43bffc4c4340e877c39a9f63
+00000059d0000000643c10b1d434046d8c39c563543bd8775432aedeec3a44810
+0000005bd0000000643c47b0a433acae7c399ef8c43bfab0343298745c3a2f3d7
+0000005dd0000000643c23bc243375b18c39bea2b43bec57e43285388c3a3a39b
+0000005fd0000000643c24c16433acae7c39bb46b43bec51843295b2dc3a3c873
+00000061d0000000643bef204437f7186c3890b6743a8068f432251f3c3a7bf53
+00000063d0000000643c4e099437093a7c376653243b57f1943279d5cc3a3ed16
+00000065d0000000643be912b436205a7c3838fb543ac198c432470d1c3a656db
+00000067d0000000643bee434437093a7c383076e43abd2d7432285ffc3a7c74d
+00000069d0000000643d4b133435b0d9dc35d946143be7b63432296bfc3a8146d
+0000006bd0000000643e462104343f856c3468c4b43be4e8d431efd36c3a83457
+0000006dd0000000643da83e84336127fc35686bd43be69e44311175fc3a81ea2
+0000006fd0000000643da83e84343f856c35686bd43be69e4431efd36c3a81ea2
+00000071d0000000643c0e1a9433e50cec380228443b1b7b7431a93b8c3a44c3b
+00000073d0000000643cf245d4327c220c36f458b43bec7d54305e21ac3a65cd2
+00000075d0000000643c682444322fb02c379740f43b7585242edad4cc3a694dc
+00000077d0000000643c682444328020bc379740f43b75852430444f6c3a694dc
+00000079d0000000643c339014327f3c0c39a57c443bef55b431eab17c3a3206f
+0000007bd0000000643bf4685432d9f75c39d5bbb43bb61a14323c223c3a4488a
+0000007dd0000000643c1c03443312e47c39b46b643bdd3614325391cc3a38061
+1000007fd0000000643c1955c432d202bc39bf30d43bde0174323c223c3a368e2
+10000080500000007000000000000000000000000000000000000000000000000
+10000080400000008000000000000000000000000000000000000000000000000
+10000080300000009000000000000000000000000000000000000000000000000
+1000000000000000a43b81a69c3b09822c3b38f2543b3fcabc3bde9cec3ba78c6
+1000008040000000b000000000000000000000000000000000000000000000000
+1000008000000000c000000000000000000000000000000000000000000000000
+0000000030000000d4426d898c344f0a444427a574341354dc4a0e0afc2ac0233
+00000000b0000000d4426d898c344f0a44434a75243d725eac4397ec3c29bde9e
+00000002b0000000d43f9fb7cc3c7be14442fcc7e438d9d8ec4967aea40d0b647
+00000004b0000000d43e5f59ac3c20ca643d609d24341354dc490cc5bc24fb6fc
+10000006b0000000d43fb7347c3a491384434a7524384e801c490cc5bc29bde9e
+8000000000000000000000000000000000000000000000000000400050000000e
diff --git a/tests/cases/e_clear.tri.hex b/tests/cases/e_clear.tri.hex
new file mode 100644
index 0000000..e3c9d61
--- /dev/null
+++ b/tests/cases/e_clear.tri.hex
@@ -0,0 +1,17 @@
+// generated by tests/gen_cases.py, do not edit
+// e_clear: malformed triangles and stray beats with ERRORS clears between triangles
+00030003
+00030007
+00070013
+00030017
+000b001b
+0003001f
+000f0027
+00030049
+00070050
+0003005a
+000b0061
+00030065
+0003006a
+0003006f
+80000000
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 1335e54..6d7cb00 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -115,7 +115,7 @@ def record_starts(beats):
     return starts
 
 
-def write_case(name, stream, note, depths=None):
+def write_case(name, stream, note, depths=None, clears=None):
     beats = stream.beats
     starts = record_starts(beats)
     depths = depths if depths is not None else stream.depths
@@ -133,6 +133,11 @@ def write_case(name, stream, note, depths=None):
         raise SystemExit(f"{name}: model counts {counters['malformed']} malformed, groups show {malformed}")
     dropped = counters.get("dropped", 0)
     errors = (min(dropped, 0xFFFF) << 16) | min(malformed, 0xFFFF)
+    clears = clears or {}
+    if clears:
+        _, counters = model.process_stream(list(beats), depth_modes=list(depths),
+                                           clears=[(starts[number], data) for number, data in clears.items()])
+        errors = counters["dropped"] << 16 | counters["malformed"]
 
     header = ["// generated by tests/gen_cases.py, do not edit", f"// {name}: {note}"]
     lines = header + [f"{(last << 257) | (kind << 256) | data:066x}" for data, kind, last in beats]
@@ -143,12 +148,18 @@ def write_case(name, stream, note, depths=None):
     lines.append(f"{(1 << 259) | (errors << 32) | groups:065x}")
     (CASES / f"{name}.out.hex").write_text("\n".join(lines) + "\n")
 
-    lines = header + [f"{(depth << 16) | start:08x}" for start, depth in zip(starts, depths)]
+    # bits 19 and 18 ask the bench for a clear of the dropped and the malformed count before the triangle
+    words = []
+    for number, (start, depth) in enumerate(zip(starts, depths)):
+        data = clears.get(number, 0)
+        words.append((data >> 16 & 1) << 19 | (data & 1) << 18 | depth << 16 | start)
+    lines = header + [f"{word:08x}" for word in words]
     lines.append(f"{1 << 31:08x}")
     (CASES / f"{name}.tri.hex").write_text("\n".join(lines) + "\n")
 
     print(f"{name:14s} {len(beats):5d} beats in  {len(out_beats):5d} beats out  "
-          f"{groups:4d} triangles  malformed {malformed}  dropped {dropped}")
+          f"{groups:4d} triangles  malformed {malformed}  dropped {dropped}"
+          + (f"  after the clears {errors & 0xFFFF} and {errors >> 16}" if clears else ""))
     return out_beats
 
 
@@ -514,6 +525,60 @@ def mode_cases():
     well_formed_case("mode_hold", "traffic for MODE.HOLD", levels, 93)
 
 
+def clear_case():
+    rng = random.Random(111)
+    stream = Stream()
+    clears = {}
+
+    def beats(level):
+        return triangle_beats(*make_triangle(rng, level))
+
+    def stray(count):
+        return [[rng.getrandbits(256), 1, rng.getrandbits(1)] for _ in range(count)]
+
+    def clear_next(data):
+        clears[len(record_starts(stream.beats))] = data
+
+    stream.add_beats(stray(3))
+    stream.add_beats(beats(3))
+    item = beats(4)
+    item[3][2] = 1
+    stream.add_beats(item)
+    stream.add_beats(stray(2))
+    clear_next(model.CLEAR_MALFORMED)
+    stream.add_beats(beats(0))
+
+    # the clear lands before the record beat that shows the open triangle's fault
+    stream.add_beats(beats(4)[:4])
+    clear_next(model.CLEAR_DROPPED)
+    stream.add_beats(beats(3))
+    item = beats(3)
+    item[1][1] = 1
+    stream.add_beats(item)
+    stream.add_beats(stray(4))
+    clear_next(model.CLEAR_MALFORMED | model.CLEAR_DROPPED)
+    stream.add_beats(beats(5))
+
+    # one record beat makes both the open triangle and its own triangle malformed after the clear
+    stream.add_beats(beats(5)[:7])
+    clear_next(model.CLEAR_MALFORMED)
+    item = beats(4)
+    item[0][2] = 1
+    stream.add_beats(item)
+    item = beats(3)
+    item[-1][2] = 0
+    stream.add_beats(item + stray(2))
+    stream.add_beats(stray(1))
+    clear_next(model.CLEAR_DROPPED)
+    stream.add_beats(beats(0))
+    item = beats(4)
+    item[5][1] = 0
+    stream.add_beats(item)
+    stream.add_beats(beats(3))
+    write_case("e_clear", stream, "malformed triangles and stray beats with ERRORS clears between triangles",
+               clears=clears)
+
+
 def main():
     CASES.mkdir(parents=True, exist_ok=True)
 
@@ -539,6 +604,7 @@ def main():
 
     mode_cases()
     reset_cases()
+    clear_case()
 
     total = sum(path.stat().st_size for path in CASES.glob("*.hex"))
     print(f"total {total / 1e6:.2f} MB in {CASES.relative_to(ROOT)}")
