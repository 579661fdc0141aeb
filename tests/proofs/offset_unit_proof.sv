module offset_unit_proof (
  input  logic         clk,
  input  logic         reset,
  input  logic         slot_load_valid,
  input  logic         slot_load_index,
  input  logic [511:0] slot_load_record,
  input  logic         job_valid,
  input  logic         job_slot,
  input  logic [7:0]   job_sequence,
  input  logic [2:0]   job_level,
  input  logic [1:0]   job_depth,
  input  logic [5:0]   job_index,
  input  logic [10:0]  job_hmin,
  input  logic [10:0]  job_hmax,
  input  logic         job_malformed,
  input  logic         job_last
);

  logic [1:0]   slot_free;
  logic         job_ready;
  logic         box_valid;
  logic [191:0] box_value;
  logic [7:0]   box_sequence;
  logic [2:0]   box_level;
  logic [1:0]   box_depth;
  logic [5:0]   box_index;
  logic         box_malformed;
  logic         active;

  node_arithmetic #(
    .LANES (3)
  ) original (
    .clk              (clk),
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
    .active           (active)
  );

  // the mutant takes the original's inputs, and equal outputs in every cycle
  // mean that node_arithmetic runs the same with either unit
  logic [31:0] mutant_min_low;
  logic [31:0] mutant_min_high;
  logic [31:0] mutant_max_low;
  logic [31:0] mutant_max_high;

  offset_unit_mutant mutant (
    .clk             (clk),
    .reset           (reset),
    .request         (original.offsets.request),
    .request_max     (original.offsets.request_max),
    .request_bank    (original.offsets.request_bank),
    .scale           (original.offsets.scale),
    .bias            (original.offsets.bias),
    .height_min      (original.offsets.height_min),
    .height_max      (original.offsets.height_max),
    .read_bank       (original.offsets.read_bank),
    .offset_min_low  (mutant_min_low),
    .offset_min_high (mutant_min_high),
    .offset_max_low  (mutant_max_low),
    .offset_max_high (mutant_max_high)
  );

  // reset high for two cycles or more, as the synchroniser gives it
  logic reset_previous;
  logic reset_before;

  always_ff @(posedge clk) begin
    reset_previous <= reset;
    reset_before <= reset_previous;
  end

  always_comb begin
    assume (reset || !reset_previous || reset_before);

    assert (mutant_min_low == original.offsets.offset_min_low);
    assert (mutant_min_high == original.offsets.offset_min_high);
    assert (mutant_max_low == original.offsets.offset_max_low);
    assert (mutant_max_high == original.offsets.offset_max_high);

    // both banks, so that the one not read is held equal too
    for (int bank = 0; bank < 2; bank++) begin
      assert (mutant.min_low[bank] == original.offsets.min_low[bank]);
      assert (mutant.min_high[bank] == original.offsets.min_high[bank]);
      assert (mutant.max_low[bank] == original.offsets.max_low[bank]);
      assert (mutant.max_high[bank] == original.offsets.max_high[bank]);
    end
  end

endmodule
