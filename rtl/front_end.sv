module front_end (
  input  logic           clk,
  input  logic           decode_clk,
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

  output logic [15:0]    malformed_count,
  output logic [15:0]    dropped_count,
  output logic           holding,
  output logic [6:0]     outstanding,
  output logic           idle,

  input  logic [1:0]     slot_free,
  output logic           slot_load_valid,
  output logic           slot_load_index,
  output logic [511:0]   slot_load_record,

  output logic           job_valid,
  input  logic           job_ready,
  output logic           job_slot,
  output logic [7:0]     job_sequence,
  output logic [2:0]     job_level,
  output logic [1:0]     job_depth,
  output logic [5:0]     job_index,
  output logic [10:0]    job_hmin,
  output logic [10:0]    job_hmax,
  output logic           job_malformed,
  output logic           job_last,

  output logic           group_valid,
  input  logic           group_ready,
  output logic [7:0]     group_sequence,
  output logic [2:0]     group_level,
  output logic [1:0]     group_depth,
  output logic           group_malformed,

  input  logic           record_release,

  output logic           decode_active
);

  logic [255:0] write_data;
  logic         record_write_valid;
  logic         record_write_beat;
  logic [5:0]   record_write_index;
  logic [1:0]   record_write_depth;
  logic         record_write_ready;
  logic         record_malformed_valid;
  logic [5:0]   record_malformed_index;
  logic         block_write_valid;
  logic         block_write_beat;
  logic [5:0]   block_write_tag;
  logic         block_write_ready;
  logic         triangle_open;
  logic [5:0]   triangle_index;
  logic         input_empty;

  logic [6:0]   allocate_pointer;
  logic [6:0]   release_pointer;
  logic [63:0]  entry_malformed;
  logic [191:0] entry_level;
  logic [127:0] entry_depth;
  logic         record_read_valid;
  logic [5:0]   record_read_index;
  logic [511:0] record_read_data;

  logic         block_read_valid;
  logic [4:0]   block_read_block;
  logic         block_read_beat;
  logic [255:0] block_read_data;
  logic         block_free;
  logic [5:0]   write_pointer;
  logic [5:0]   free_pointer;
  logic [191:0] tags;

  logic         return_valid;
  logic         return_beat;
  logic [15:0]  return_meta;
  logic         value_valid;
  logic         value_phase;
  logic [329:0] values;
  logic [15:0]  value_meta;
  logic         decoder_active;

  logic         range_valid;
  logic [15:0]  range_meta;
  logic [10:0]  range_block_min;
  logic [10:0]  range_block_max;
  logic [43:0]  range_quarter_min;
  logic [43:0]  range_quarter_max;
  logic         tree_active;

  logic         reduction_done;
  logic [5:0]   reduction_record;
  logic [10:0]  reduction_root_min;
  logic [10:0]  reduction_root_max;
  logic [43:0]  reduction_upper_min;
  logic [43:0]  reduction_upper_max;

  input_unit input_side (
    .clk                    (clk),
    .reset                  (reset),
    .in_valid               (in_valid),
    .in_ready               (in_ready),
    .in_data                (in_data),
    .in_kind                (in_kind),
    .in_last                (in_last),
    .mode_depth             (mode_depth),
    .mode_hold              (mode_hold),
    .mode_valid             (mode_valid),
    .clear_malformed        (clear_malformed),
    .clear_dropped          (clear_dropped),
    .write_data             (write_data),
    .record_write_valid     (record_write_valid),
    .record_write_beat      (record_write_beat),
    .record_write_index     (record_write_index),
    .record_write_depth     (record_write_depth),
    .record_write_ready     (record_write_ready),
    .allocate_pointer       (allocate_pointer),
    .record_malformed_valid (record_malformed_valid),
    .record_malformed_index (record_malformed_index),
    .block_write_valid      (block_write_valid),
    .block_write_beat       (block_write_beat),
    .block_write_tag        (block_write_tag),
    .block_write_ready      (block_write_ready),
    .triangle_open          (triangle_open),
    .triangle_index         (triangle_index),
    .input_empty            (input_empty),
    .holding                (holding),
    .malformed_count        (malformed_count),
    .dropped_count          (dropped_count)
  );

  record_queue records (
    .clk              (clk),
    .reset            (reset),
    .write_valid      (record_write_valid),
    .write_beat       (record_write_beat),
    .write_index      (record_write_index),
    .write_data       (write_data),
    .write_depth      (record_write_depth),
    .write_ready      (record_write_ready),
    .malformed_valid  (record_malformed_valid),
    .malformed_index  (record_malformed_index),
    .read_valid       (record_read_valid),
    .read_index       (record_read_index),
    .read_data        (record_read_data),
    .release_entry    (record_release),
    .allocate_pointer (allocate_pointer),
    .release_pointer  (release_pointer),
    .entry_malformed  (entry_malformed),
    .entry_level      (entry_level),
    .entry_depth      (entry_depth)
  );

  block_queue blocks (
    .clk           (clk),
    .reset         (reset),
    .write_valid   (block_write_valid),
    .write_beat    (block_write_beat),
    .write_data    (write_data),
    .write_tag     (block_write_tag),
    .write_ready   (block_write_ready),
    .read_valid    (block_read_valid),
    .read_block    (block_read_block),
    .read_beat     (block_read_beat),
    .read_data     (block_read_data),
    .free          (block_free),
    .write_pointer (write_pointer),
    .free_pointer  (free_pointer),
    .tags          (tags)
  );

  displacement_decoder #(.META(16)) decoder (
    .clk         (decode_clk),
    .reset       (reset),
    .beat_valid  (return_valid),
    .beat_index  (return_beat),
    .beat_data   (block_read_data),
    .beat_level  (return_meta[2:0]),
    .beat_meta   (return_meta),
    .value_valid (value_valid),
    .value_phase (value_phase),
    .values      (values),
    .value_meta  (value_meta),
    .active      (decoder_active)
  );

  minmax_tree #(.META(16)) tree (
    .clk         (decode_clk),
    .reset       (reset),
    .value_valid (value_valid),
    .value_phase (value_phase),
    .values      (values),
    .value_meta  (value_meta),
    .range_valid (range_valid),
    .range_meta  (range_meta),
    .block_min   (range_block_min),
    .block_max   (range_block_max),
    .quarter_min (range_quarter_min),
    .quarter_max (range_quarter_max),
    .active      (tree_active)
  );

  node_reduction reduction (
    .clk          (clk),
    .reset        (reset),
    .block_valid  (range_valid && !range_meta[15]),
    .block_record (range_meta[14:9]),
    .block_index  (range_meta[8:5]),
    .block_first  (range_meta[4]),
    .block_last   (range_meta[3]),
    .block_level  (range_meta[2:0]),
    .block_min    (range_block_min),
    .block_max    (range_block_max),
    .quarter_min  (range_quarter_min),
    .quarter_max  (range_quarter_max),
    .done         (reduction_done),
    .done_record  (reduction_record),
    .root_min     (reduction_root_min),
    .root_max     (reduction_root_max),
    .upper_min    (reduction_upper_min),
    .upper_max    (reduction_upper_max)
  );

  node_scheduler scheduler (
    .clk                 (clk),
    .reset               (reset),
    .allocate_pointer    (allocate_pointer),
    .entry_malformed     (entry_malformed),
    .entry_level         (entry_level),
    .entry_depth         (entry_depth),
    .triangle_open       (triangle_open),
    .triangle_index      (triangle_index),
    .write_pointer       (write_pointer),
    .free_pointer        (free_pointer),
    .tags                (tags),
    .block_read_valid    (block_read_valid),
    .block_read_block    (block_read_block),
    .block_read_beat     (block_read_beat),
    .block_free          (block_free),
    .return_valid        (return_valid),
    .return_beat         (return_beat),
    .return_meta         (return_meta),
    .range_valid         (range_valid),
    .range_meta          (range_meta),
    .range_block_min     (range_block_min),
    .range_block_max     (range_block_max),
    .range_quarter_min   (range_quarter_min),
    .range_quarter_max   (range_quarter_max),
    .reduction_done      (reduction_done),
    .reduction_record    (reduction_record),
    .reduction_root_min  (reduction_root_min),
    .reduction_root_max  (reduction_root_max),
    .reduction_upper_min (reduction_upper_min),
    .reduction_upper_max (reduction_upper_max),
    .record_read_valid   (record_read_valid),
    .record_read_index   (record_read_index),
    .record_read_data    (record_read_data),
    .slot_free           (slot_free),
    .slot_load_valid     (slot_load_valid),
    .slot_load_index     (slot_load_index),
    .slot_load_record    (slot_load_record),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_slot            (job_slot),
    .job_sequence        (job_sequence),
    .job_level           (job_level),
    .job_depth           (job_depth),
    .job_index           (job_index),
    .job_hmin            (job_hmin),
    .job_hmax            (job_hmax),
    .job_malformed       (job_malformed),
    .job_last            (job_last),
    .group_valid         (group_valid),
    .group_ready         (group_ready),
    .group_sequence      (group_sequence),
    .group_level         (group_level),
    .group_depth         (group_depth),
    .group_malformed     (group_malformed)
  );

  assign outstanding = allocate_pointer - release_pointer;
  assign idle = outstanding == 7'd0 && input_empty;
  assign decode_active = decoder_active || tree_active;

endmodule
