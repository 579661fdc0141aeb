module record_queue_proof (
  input  logic         clk,
  input  logic         reset,
  input  logic         write_valid,
  input  logic         write_beat,
  input  logic [5:0]   write_index,
  input  logic [255:0] write_data,
  input  logic [1:0]   write_depth,
  input  logic         malformed_valid,
  input  logic [5:0]   malformed_index,
  input  logic         read_valid,
  input  logic [5:0]   read_index,
  input  logic         release_entry
);

  logic         original_write_ready;
  logic [511:0] original_read_data;
  logic [6:0]   original_allocate_pointer;
  logic [6:0]   original_release_pointer;
  logic [63:0]  original_entry_malformed;
  logic [191:0] original_entry_level;
  logic [127:0] original_entry_depth;

  logic         mutant_write_ready;
  logic [511:0] mutant_read_data;
  logic [6:0]   mutant_allocate_pointer;
  logic [6:0]   mutant_release_pointer;
  logic [63:0]  mutant_entry_malformed;
  logic [191:0] mutant_entry_level;
  logic [127:0] mutant_entry_depth;

  record_queue original (
    .clk              (clk),
    .reset            (reset),
    .write_valid      (write_valid),
    .write_beat       (write_beat),
    .write_index      (write_index),
    .write_data       (write_data),
    .write_depth      (write_depth),
    .write_ready      (original_write_ready),
    .malformed_valid  (malformed_valid),
    .malformed_index  (malformed_index),
    .read_valid       (read_valid),
    .read_index       (read_index),
    .read_data        (original_read_data),
    .release_entry    (release_entry),
    .allocate_pointer (original_allocate_pointer),
    .release_pointer  (original_release_pointer),
    .entry_malformed  (original_entry_malformed),
    .entry_level      (original_entry_level),
    .entry_depth      (original_entry_depth)
  );

  record_queue_mutant mutant (
    .clk              (clk),
    .reset            (reset),
    .write_valid      (write_valid),
    .write_beat       (write_beat),
    .write_index      (write_index),
    .write_data       (write_data),
    .write_depth      (write_depth),
    .write_ready      (mutant_write_ready),
    .malformed_valid  (malformed_valid),
    .malformed_index  (malformed_index),
    .read_valid       (read_valid),
    .read_index       (read_index),
    .read_data        (mutant_read_data),
    .release_entry    (release_entry),
    .allocate_pointer (mutant_allocate_pointer),
    .release_pointer  (mutant_release_pointer),
    .entry_malformed  (mutant_entry_malformed),
    .entry_level      (mutant_entry_level),
    .entry_depth      (mutant_entry_depth)
  );

  logic [6:0] outstanding;

  assign outstanding = original_allocate_pointer - original_release_pointer;

  always_comb begin
    // the output unit frees an entry only for a group that it has sent
    assume (!release_entry || outstanding != 7'd0);

    assert (outstanding <= 7'd64);
    assert (mutant_write_ready == original_write_ready);
    assert (mutant_allocate_pointer == original_allocate_pointer);
    assert (mutant_release_pointer == original_release_pointer);
    assert (mutant_entry_malformed == original_entry_malformed);
    assert (mutant_entry_level == original_entry_level);
    assert (mutant_entry_depth == original_entry_depth);

    // the macros are left out, so equal pins stand for equal read data
    assert (mutant.beat0_memory.enable == original.beat0_memory.enable);
    assert (mutant.beat0_memory.write == original.beat0_memory.write);
    assert (mutant.beat0_memory.address == original.beat0_memory.address);
    assert (mutant.beat0_memory.write_data == original.beat0_memory.write_data);
    assert (mutant.beat1_memory.enable == original.beat1_memory.enable);
    assert (mutant.beat1_memory.write == original.beat1_memory.write);
    assert (mutant.beat1_memory.address == original.beat1_memory.address);
    assert (mutant.beat1_memory.write_data == original.beat1_memory.write_data);
  end

endmodule
