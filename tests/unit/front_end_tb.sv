module front_end_tb;

  logic         clk = 1'b0;
  logic         decode_clk;
  logic         reset;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic         in_kind;
  logic         in_last;
  logic [1:0]   mode_depth;
  logic         mode_hold;
  logic         mode_valid;
  logic         clear_malformed = 1'b0;
  logic         clear_dropped = 1'b0;
  logic [15:0]  malformed_count;
  logic [15:0]  dropped_count;
  logic         holding;
  logic [6:0]   outstanding;
  logic         idle;
  logic [1:0]   slot_free;
  logic         slot_load_valid;
  logic         slot_load_index;
  logic [511:0] slot_load_record;
  logic         job_valid;
  logic         job_ready;
  logic         job_slot;
  logic [7:0]   job_sequence;
  logic [2:0]   job_level;
  logic [1:0]   job_depth;
  logic [5:0]   job_index;
  logic [10:0]  job_hmin;
  logic [10:0]  job_hmax;
  logic         job_malformed;
  logic         job_last;
  logic         group_valid;
  logic         group_ready;
  logic [7:0]   group_sequence;
  logic [2:0]   group_level;
  logic [1:0]   group_depth;
  logic         group_malformed;
  logic         record_release;
  logic         decode_active;

  front_end dut (.*);

  always #1 clk = !clk;

  // the decode path runs on a gated clock, so a missing enable shows up as a failure
  logic gate_open;

  always_latch begin
    if (!clk)
      gate_open = decode_active || reset;
  end

  assign decode_clk = clk && gate_open;

  // settings
  string  directory;
  int     job_interval = 3;
  int     job_stall = 0;
  int     group_stall = 0;
  int     slot_delay = 12;
  int     release_delay = 4;
  int     release_hold = 0;
  int     mode_delay = 10;
  int     hold_at = 0;
  int     hold_cycles = 200;
  int     max_period = 0;
  int     max_latency = 0;
  int     expect_full = 0;
  int     seed = 1;
  int     timeout = 20000;

  // stimulus and expected results
  logic [255:0] beat_data [$];
  logic         beat_kind [$];
  logic         beat_last [$];
  logic [1:0]   beat_depth [$];
  int           beat_gap [$];

  int           group_sequence_expected [$];
  int           group_level_expected [$];
  int           group_depth_expected [$];
  int           group_malformed_expected [$];
  int           slot_sequence_expected [$];
  logic [511:0] slot_record_expected [$];
  int           job_fields [$][8];
  int           malformed_expected;
  int           dropped_expected;
  int           triangles_expected;
  int           jobs_expected;

  task automatic read_files();
    int     file;
    int     count;
    string  tag;
    int     kind;
    int     last;
    int     depth;
    int     gap;
    logic [255:0] data;
    logic [511:0] record;
    int     fields [8];
    int     sequence_number;
    int     level;
    int     malformed;

    file = $fopen({directory, "/stimulus.txt"}, "r");
    if (file == 0)
      $fatal(1, "no stimulus in %s", directory);
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d %d %h\n", kind, last, depth, gap, data);
      if (count != 5)
        break;
      beat_kind.push_back(kind[0]);
      beat_last.push_back(last[0]);
      beat_depth.push_back(depth[1:0]);
      beat_gap.push_back(gap);
      beat_data.push_back(data);
    end
    $fclose(file);

    file = $fopen({directory, "/expected.txt"}, "r");
    if (file == 0)
      $fatal(1, "no expected results in %s", directory);
    while (!$feof(file)) begin
      count = $fscanf(file, "%s", tag);
      if (count != 1)
        break;
      if (tag == "G") begin
        count = $fscanf(file, "%d %d %d %d\n", sequence_number, level, depth, malformed);
        group_sequence_expected.push_back(sequence_number);
        group_level_expected.push_back(level);
        group_depth_expected.push_back(depth);
        group_malformed_expected.push_back(malformed);
      end else if (tag == "S") begin
        count = $fscanf(file, "%d %h\n", sequence_number, record);
        slot_sequence_expected.push_back(sequence_number);
        slot_record_expected.push_back(record);
      end else if (tag == "J") begin
        count = $fscanf(file, "%d %d %d %d %d %d %d %d\n", fields[0], fields[1], fields[2],
                        fields[3], fields[4], fields[5], fields[6], fields[7]);
        job_fields.push_back(fields);
      end else if (tag == "E") begin
        count = $fscanf(file, "%d %d %d %d\n", malformed_expected, dropped_expected,
                        triangles_expected, jobs_expected);
      end
    end
    $fclose(file);
  endtask

  int cycle = 0;
  int errors = 0;
  int progress = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // input driver
  int  beat_position = 0;
  int  gap_left = 0;
  bit  offering = 1'b0;
  bit  started = 1'b0;
  bit  hold_active = 1'b0;
  int  transferred = 0;
  bit  last_transfer_last = 1'b1;
  int  last_beat_cycle [$];

  // a beat already granted when MODE.HOLD rises may still start a triangle, nothing later may
  int  hold_edges = 0;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      if (hold_active && hold_edges > 0 && last_transfer_last)
        fail($sformatf("beat %0d starts a triangle %0d cycles after MODE.HOLD was set", transferred, hold_edges));
      transferred++;
      last_transfer_last = in_last;
      progress = cycle;
      if (in_last)
        last_beat_cycle.push_back(cycle);
    end
    hold_edges = hold_active ? hold_edges + 1 : 0;
  end

  always @(negedge clk) begin
    if (started) begin
      if (offering && transferred > beat_position) begin
        offering = 1'b0;
        beat_position++;
        if (beat_position < beat_data.size())
          gap_left = beat_gap[beat_position];
      end
      if (!offering && beat_position < beat_data.size()) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          offering = 1'b1;
          in_data = beat_data[beat_position];
          in_kind = beat_kind[beat_position];
          in_last = beat_last[beat_position];
          mode_depth = beat_depth[beat_position];
        end
      end
    end
    in_valid = offering;
    if (!offering)
      mode_depth = 2'($urandom_range(0, 3));
  end

  // job sink
  int  last_accept = -100;
  int  job_position = 0;
  bit  slot_busy [2] = '{1'b0, 1'b0};
  int  slot_owner [2] = '{-1, -1};
  int  slot_free_at [$];
  int  slot_free_which [$];
  int  slot_position = 0;
  int  group_position = 0;
  bit  placed [256];
  bit  loaded [256];
  int  release_at [$];
  int  first_job_cycle [$];
  int  starved = 0;
  int  root_seen = 0;
  int  latency_worst = 0;

  always @(negedge clk) begin
    job_ready = cycle - last_accept >= job_interval && $urandom_range(0, 99) >= job_stall;
    group_ready = $urandom_range(0, 99) >= group_stall;
    while (slot_free_at.size() > 0 && slot_free_at[0] <= cycle) begin
      slot_busy[slot_free_which[0]] = 1'b0;
      void'(slot_free_at.pop_front());
      void'(slot_free_which.pop_front());
    end
    slot_free = {!slot_busy[1], !slot_busy[0]};
    record_release = 1'b0;
    if (release_at.size() > 0 && release_at[0] <= cycle && cycle >= release_hold) begin
      record_release = 1'b1;
      void'(release_at.pop_front());
    end
  end

  always @(posedge clk) begin
    if (!reset && group_valid && group_ready) begin
      progress = cycle;
      if (group_position >= group_sequence_expected.size()) begin
        fail("group beyond the expected list");
      end else begin
        if (group_sequence != 8'(group_sequence_expected[group_position])
            || group_level != 3'(group_level_expected[group_position])
            || group_depth != 2'(group_depth_expected[group_position])
            || group_malformed != group_malformed_expected[group_position][0])
          fail($sformatf("group %0d: got seq %0d level %0d depth %0d malformed %0d, expected %0d %0d %0d %0d",
                         group_position, group_sequence, group_level, group_depth, group_malformed,
                         group_sequence_expected[group_position], group_level_expected[group_position],
                         group_depth_expected[group_position], group_malformed_expected[group_position]));
        placed[group_sequence] = 1'b1;
      end
      group_position++;
    end

    if (!reset && slot_load_valid) begin
      if (slot_busy[slot_load_index])
        fail($sformatf("slot %0d loaded while busy", slot_load_index));
      if (slot_position >= slot_sequence_expected.size()) begin
        fail("slot load beyond the expected list");
      end else begin
        if (slot_load_record != slot_record_expected[slot_position])
          fail($sformatf("slot load %0d: record differs", slot_position));
        slot_owner[slot_load_index] = slot_sequence_expected[slot_position];
        loaded[8'(slot_sequence_expected[slot_position])] = 1'b1;
      end
      slot_busy[slot_load_index] = 1'b1;
      slot_position++;
    end

    if (!reset && job_valid && job_ready) begin
      progress = cycle;
      last_accept = cycle;
      if (job_position >= job_fields.size()) begin
        fail("job beyond the expected list");
      end else begin
        automatic int expected [8] = job_fields[job_position];
        if (job_sequence != 8'(expected[0]) || job_level != 3'(expected[1]) || job_depth != 2'(expected[2])
            || job_index != 6'(expected[3]) || job_hmin != 11'(expected[4]) || job_hmax != 11'(expected[5])
            || job_malformed != expected[6][0] || job_last != expected[7][0])
          fail($sformatf("job %0d: got seq %0d level %0d depth %0d index %0d h %0d..%0d malformed %0d last %0d, expected %0d %0d %0d %0d %0d..%0d %0d %0d",
                         job_position, job_sequence, job_level, job_depth, job_index, job_hmin, job_hmax,
                         job_malformed, job_last, expected[0], expected[1], expected[2], expected[3],
                         expected[4], expected[5], expected[6], expected[7]));
        if (!placed[job_sequence])
          fail($sformatf("job of triangle %0d ahead of its group", job_sequence));
        if (!job_malformed && !loaded[job_sequence])
          fail($sformatf("job of triangle %0d ahead of its slot load", job_sequence));
        if (!job_malformed && slot_owner[job_slot] != int'(job_sequence))
          fail($sformatf("job of triangle %0d names slot %0d of triangle %0d", job_sequence, job_slot,
                         slot_owner[job_slot]));
        if (job_depth == 2'd0)
          first_job_cycle.push_back(cycle);
      end
      if (job_last && !job_malformed) begin
        slot_free_at.push_back(cycle + slot_delay);
        slot_free_which.push_back(job_slot);
      end
      if (job_last || job_malformed) begin
        release_at.push_back(cycle + release_delay);
        placed[job_sequence] = 1'b0;
        loaded[job_sequence] = 1'b0;
      end
      job_position++;
    end

    // lane cycles lost inside the stream
    if (!reset && job_position > 0 && job_position < job_fields.size() && !job_valid
        && cycle - last_accept >= job_interval)
      starved++;

    // latency from a triangle's last beat to its root job
    if (!reset && job_valid && job_depth == 2'd0 && !job_malformed && root_seen < last_beat_cycle.size()
        && job_sequence == 8'(root_seen)) begin
      if (cycle - last_beat_cycle[root_seen] > latency_worst)
        latency_worst = cycle - last_beat_cycle[root_seen];
      root_seen++;
    end
  end

  // queue occupancy
  int outstanding_worst = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (outstanding > 7'd64)
        fail($sformatf("%0d triangles outstanding", outstanding));
      if (int'(outstanding) > outstanding_worst)
        outstanding_worst = int'(outstanding);
      if (!mode_valid && in_ready)
        fail("in_ready high before the mode arrived");
      if (hold_active && holding && in_ready)
        fail("in_ready high while holding");
      if (hold_active && holding && !last_transfer_last)
        fail("holding inside a triangle");
    end
  end

  initial begin
    if (!$value$plusargs("dir=%s", directory))
      $fatal(1, "+dir= is required");
    void'($value$plusargs("job_interval=%d", job_interval));
    void'($value$plusargs("job_stall=%d", job_stall));
    void'($value$plusargs("group_stall=%d", group_stall));
    void'($value$plusargs("slot_delay=%d", slot_delay));
    void'($value$plusargs("release_delay=%d", release_delay));
    void'($value$plusargs("release_hold=%d", release_hold));
    void'($value$plusargs("mode_delay=%d", mode_delay));
    void'($value$plusargs("hold_at=%d", hold_at));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($value$plusargs("max_period=%d", max_period));
    void'($value$plusargs("max_latency=%d", max_latency));
    void'($value$plusargs("expect_full=%d", expect_full));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout=%d", timeout));
    void'($urandom(seed));
    read_files();

    reset = 1'b1;
    mode_valid = 1'b0;
    mode_hold = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_kind = 1'b0;
    in_last = 1'b0;
    mode_depth = 2'd3;
    repeat (5) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    started = 1'b1;
    repeat (mode_delay) @(negedge clk);
    mode_valid = 1'b1;

    while (job_position < job_fields.size() || release_at.size() > 0) begin
      @(negedge clk);
      if (hold_at > 0 && cycle == hold_at) begin
        mode_hold = 1'b1;
        hold_active = 1'b1;
      end
      if (hold_active && holding) begin
        repeat (hold_cycles) begin
          @(negedge clk);
          if (!holding || in_ready)
            fail("holding ended while MODE.HOLD was set");
        end
        mode_hold = 1'b0;
        hold_active = 1'b0;
        hold_at = 0;
        $display("held at beat %0d for %0d cycles", transferred, hold_cycles);
      end
      if (cycle - progress > timeout) begin
        fail($sformatf("no progress: %0d of %0d jobs, %0d of %0d beats", job_position, job_fields.size(),
                       transferred, beat_data.size()));
        break;
      end
    end
    repeat (20) @(negedge clk);

    // closing checks
    if (hold_at > 0)
      fail("MODE.HOLD never reached a triangle boundary");
    if (transferred != beat_data.size())
      fail($sformatf("%0d of %0d beats taken", transferred, beat_data.size()));
    if (group_position != group_sequence_expected.size())
      fail($sformatf("%0d of %0d groups placed", group_position, group_sequence_expected.size()));
    if (slot_position != slot_sequence_expected.size())
      fail($sformatf("%0d of %0d slots loaded", slot_position, slot_sequence_expected.size()));
    if (int'(malformed_count) != malformed_expected)
      fail($sformatf("malformed count %0d, expected %0d", malformed_count, malformed_expected));
    if (int'(dropped_count) != dropped_expected)
      fail($sformatf("dropped count %0d, expected %0d", dropped_count, dropped_expected));
    if (!idle || outstanding != 7'd0)
      fail($sformatf("not idle at the end: outstanding %0d", outstanding));
    if (expect_full != 0 && outstanding_worst != 64)
      fail($sformatf("record queue reached %0d entries, expected 64", outstanding_worst));
    if (max_latency > 0 && latency_worst > max_latency)
      fail($sformatf("root latency %0d cycles, limit %0d", latency_worst, max_latency));
    if (max_latency > 0 && root_seen != last_beat_cycle.size())
      fail($sformatf("latency measured on %0d of %0d triangles", root_seen, last_beat_cycle.size()));

    // triangle period in the steady state
    begin
      int worst_period = 0;
      for (int position = 2; position < first_job_cycle.size(); position++)
        if (first_job_cycle[position] - first_job_cycle[position - 1] > worst_period)
          worst_period = first_job_cycle[position] - first_job_cycle[position - 1];
      $display("jobs %0d, groups %0d, slots %0d, malformed %0d, dropped %0d, worst outstanding %0d",
               job_position, group_position, slot_position, malformed_count, dropped_count, outstanding_worst);
      $display("cycles %0d, lane cycles without a job %0d, worst triangle period %0d", cycle, starved, worst_period);
      if (max_latency > 0)
        $display("worst root latency %0d cycles over %0d triangles", latency_worst, root_seen);
      if (max_period > 0 && worst_period > max_period)
        fail($sformatf("triangle period %0d, limit %0d", worst_period, max_period));
    end

    // each clear reaches its own count only
    @(negedge clk);
    clear_dropped = 1'b1;
    @(negedge clk);
    clear_dropped = 1'b0;
    if (dropped_count != 16'd0 || int'(malformed_count) != malformed_expected)
      fail($sformatf("after a dropped clear the counts are %0d and %0d", malformed_count, dropped_count));
    clear_malformed = 1'b1;
    @(negedge clk);
    clear_malformed = 1'b0;
    if (malformed_count != 16'd0 || dropped_count != 16'd0)
      fail($sformatf("after a malformed clear the counts are %0d and %0d", malformed_count, dropped_count));

    if (errors == 0)
      $display("PASS %s", directory);
    else
      $display("FAIL %s: %0d errors", directory, errors);
    $finish;
  end

endmodule
