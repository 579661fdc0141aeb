module micromesh_bounds #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_kind,
  input  logic         in_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_port_n;
  logic core_reset_n;
  logic apb_port_n;
  logic apb_reset_n;
  logic core_seen_n;
  logic reset;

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

  // the apb copy of the core reset follows the core's clocked reset rather than
  // rst_n, so it cannot fall before the core has left reset at any clock ratio
  sync_cell core_seen_sync (
    .clk      (apb_clk),
    .data_in  (core_reset_n),
    .data_out (core_seen_n)
  );

  assign reset = !core_reset_n;

  // clock gates
  logic decode_active;
  logic arithmetic_active;
  logic output_active;
  logic decode_clk;
  logic arithmetic_clk;
  logic output_clk;

  clock_gate decode_gate (
    .clk         (clk),
    .enable      (decode_active || reset),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  clock_gate arithmetic_gate (
    .clk         (clk),
    .enable      (arithmetic_active || reset),
    .test_enable (scan_en),
    .gated_clk   (arithmetic_clk)
  );

  clock_gate output_gate (
    .clk         (clk),
    .enable      (output_active || reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // front end
  logic         front_in_ready;
  logic [1:0]   mode_depth;
  logic         mode_hold;
  logic         mode_valid;
  logic         clear_malformed;
  logic         clear_dropped;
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

  front_end front (
    .clk              (clk),
    .decode_clk       (decode_clk),
    .reset            (reset),
    .in_valid         (in_valid),
    .in_ready         (front_in_ready),
    .in_data          (in_data),
    .in_kind          (in_kind),
    .in_last          (in_last),
    .mode_depth       (mode_depth),
    .mode_hold        (mode_hold),
    .mode_valid       (mode_valid),
    .clear_malformed  (clear_malformed),
    .clear_dropped    (clear_dropped),
    .malformed_count  (malformed_count),
    .dropped_count    (dropped_count),
    .holding          (holding),
    .outstanding      (outstanding),
    .idle             (idle),
    .slot_free        (slot_free),
    .slot_load_valid  (slot_load_valid),
    .slot_load_index  (slot_load_index),
    .slot_load_record (slot_load_record),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_slot         (job_slot),
    .job_sequence     (job_sequence),
    .job_level        (job_level),
    .job_depth        (job_depth),
    .job_index        (job_index),
    .job_hmin         (job_hmin),
    .job_hmax         (job_hmax),
    .job_malformed    (job_malformed),
    .job_last         (job_last),
    .group_valid      (group_valid),
    .group_ready      (group_ready),
    .group_sequence   (group_sequence),
    .group_level      (group_level),
    .group_depth      (group_depth),
    .group_malformed  (group_malformed),
    .record_release   (record_release),
    .decode_active    (decode_active)
  );

  // arithmetic
  logic         box_valid;
  logic [191:0] box_value;
  logic [7:0]   box_sequence;
  logic [2:0]   box_level;
  logic [1:0]   box_depth;
  logic [5:0]   box_index;
  logic         box_malformed;

  node_arithmetic #(
    .LANES (LANES)
  ) arithmetic (
    .clk              (arithmetic_clk),
    .reset            (reset),
    .slot_load_valid  (slot_load_valid),
    .slot_load_index  (slot_load_index),
    .slot_load_record (slot_load_record),
    .slot_free        (slot_free),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_slot         (job_slot),
    .job_sequence     (job_sequence),
    .job_level        (job_level),
    .job_depth        (job_depth),
    .job_index        (job_index),
    .job_hmin         (job_hmin),
    .job_hmax         (job_hmax),
    .job_malformed    (job_malformed),
    .job_last         (job_last),
    .box_valid        (box_valid),
    .box_value        (box_value),
    .box_sequence     (box_sequence),
    .box_level        (box_level),
    .box_depth        (box_depth),
    .box_index        (box_index),
    .box_malformed    (box_malformed),
    .active           (arithmetic_active)
  );

  // output
  logic        output_valid;
  logic [31:0] groups_sent;

  output_unit output_side (
    .clk             (output_clk),
    .reset           (reset),
    .group_valid     (group_valid),
    .group_ready     (group_ready),
    .group_sequence  (group_sequence),
    .group_level     (group_level),
    .group_depth     (group_depth),
    .group_malformed (group_malformed),
    .box_valid       (box_valid),
    .box_value       (box_value),
    .box_sequence    (box_sequence),
    .box_level       (box_level),
    .box_depth       (box_depth),
    .box_index       (box_index),
    .box_malformed   (box_malformed),
    .out_valid       (output_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .record_release  (record_release),
    .groups_sent     (groups_sent),
    .active          (output_active)
  );

  // registers and their crossing
  logic        request;
  logic [1:0]  held_mode_depth;
  logic        held_mode_hold;
  logic        held_clear_malformed;
  logic        held_clear_dropped;
  logic        acknowledge;
  logic [31:0] held_status;
  logic [31:0] held_triangles;
  logic [31:0] held_errors;
  logic        pready;

  core_regs core_side (
    .clk             (clk),
    .reset           (reset),
    .request         (request),
    .held_mode_depth (held_mode_depth),
    .held_mode_hold  (held_mode_hold),
    .held_clear_malformed (held_clear_malformed),
    .held_clear_dropped   (held_clear_dropped),
    .acknowledge     (acknowledge),
    .idle            (idle),
    .holding         (holding),
    .outstanding     (outstanding),
    .triangles       (groups_sent),
    .malformed_count (malformed_count),
    .dropped_count   (dropped_count),
    .held_status     (held_status),
    .held_triangles  (held_triangles),
    .held_errors     (held_errors),
    .mode_depth      (mode_depth),
    .mode_hold       (mode_hold),
    .mode_valid      (mode_valid),
    .clear_malformed (clear_malformed),
    .clear_dropped   (clear_dropped)
  );

  apb_regs #(
    .LANES (LANES)
  ) apb_side (
    .clk             (apb_clk),
    .reset           (!apb_reset_n),
    .core_in_reset   (!core_seen_n),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (pready),
    .pslverr         (apb_pslverr),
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

  // ports close with their domain reset, whether or not the clock runs
  assign in_ready = front_in_ready && core_port_n;
  assign out_valid = output_valid && core_port_n;
  assign apb_pready = pready && apb_port_n;

  // chains are stitched after synthesis
  assign scan_out = 16'd0;

endmodule
