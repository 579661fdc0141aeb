module direction_sum (
  input  logic        clk,
  input  logic [3:0]  weight [3],
  input  logic [15:0] half [3],
  output logic [31:0] result_down,
  output logic [31:0] result_up
);

  // leading zeros, counted in a tree of halves
  function automatic logic [5:0] leading_zeros(input logic [43:0] value);
    logic [63:0] padded;
    logic [63:0] empty;
    logic [5:0]  count [64];
    padded = {value, 20'hf_ffff};
    for (int index = 0; index < 64; index++) begin
      empty[index] = ~padded[index];
      count[index] = '0;
    end
    for (int level = 1; level <= 6; level++) begin
      for (int index = 0; index < (64 >> level); index++) begin
        logic high_empty;
        high_empty = empty[2 * index + 1];
        count[index] = high_empty ? count[2 * index] | 6'(1 << (level - 1)) : count[2 * index + 1];
        empty[index] = high_empty & empty[2 * index];
      end
    end
    leading_zeros = count[0];
  endfunction

  // parallel-prefix sum
  function automatic logic [45:0] fast_add(input logic [45:0] first, input logic [45:0] second);
    logic [45:0] propagate;
    logic [45:0] group_generate;
    logic [45:0] group_propagate;
    propagate = first ^ second;
    group_generate = first & second;
    group_propagate = propagate;
    for (int span = 1; span < 46; span = span * 2) begin
      for (int index = 45; index >= span; index--) begin
        group_generate[index] = group_generate[index] | (group_propagate[index] & group_generate[index - span]);
        group_propagate[index] = group_propagate[index] & group_propagate[index - span];
      end
    end
    fast_add = propagate ^ {group_generate[44:0], 1'b0};
  endfunction

  // weighted significands, formed in the issue cycle
  logic [10:0] significand [3];
  logic [4:0]  shift [3];
  logic [14:0] input_product [3];
  logic [4:0]  input_shift [3];
  logic [2:0]  input_sign;

  always_comb begin
    for (int corner = 0; corner < 3; corner++) begin
      significand[corner] = {half[corner][14:10] != 5'd0, half[corner][9:0]};
      shift[corner] = half[corner][14:10] == 5'd0 ? 5'd0 : half[corner][14:10] - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int corner = 0; corner < 3; corner++) begin
      input_product[corner] <= weight[corner] * significand[corner];
      input_shift[corner] <= shift[corner];
      input_sign[corner] <= half[corner][15];
    end
  end

  // weighted terms in units of 2^-27
  // With two or three negative terms the whole sum is negated, so that at
  // most one term needs the +1 of its two's complement.
  logic [43:0] term [3];
  logic        negative [3];
  logic        flip;
  logic [45:0] signed_term [3];
  logic [45:0] save_sum;
  logic [45:0] save_carry;

  always_comb begin
    for (int corner = 0; corner < 3; corner++) begin
      term[corner] = {29'd0, input_product[corner]} << input_shift[corner];
    end
    flip = (input_sign[0] & input_sign[1]) | (input_sign[0] & input_sign[2]) | (input_sign[1] & input_sign[2]);
    for (int corner = 0; corner < 3; corner++) begin
      negative[corner] = input_sign[corner] ^ flip;
      signed_term[corner] = {2'b00, term[corner]} ^ {46{negative[corner]}};
    end
    save_sum = signed_term[0] ^ signed_term[1] ^ signed_term[2];
    save_carry = {(signed_term[0][44:0] & signed_term[1][44:0]) | (signed_term[0][44:0] & signed_term[2][44:0])
                  | (signed_term[1][44:0] & signed_term[2][44:0]),
                  negative[0] | negative[1] | negative[2]};
  end

  logic [45:0] term_sum;
  logic [45:0] term_carry;
  logic        term_flip;

  always_ff @(posedge clk) begin
    term_sum <= save_sum;
    term_carry <= save_carry;
    term_flip <= flip;
  end

  // magnitude, with the negated sum formed beside the sum
  localparam logic [45:0] TWO = 46'd2;

  logic [45:0] forward;
  logic [45:0] reverse;
  logic [45:0] reverse_sum;
  logic [45:0] reverse_carry;

  assign forward = fast_add(term_sum, term_carry);
  assign reverse_sum = ~term_sum ^ ~term_carry ^ TWO;
  assign reverse_carry = {(~term_sum[44:0] & ~term_carry[44:0]) | (~term_sum[44:0] & TWO[44:0])
                          | (~term_carry[44:0] & TWO[44:0]), 1'b0};
  assign reverse = fast_add(reverse_sum, reverse_carry);

  logic [43:0] sum_magnitude;
  logic        sum_negative;

  always_ff @(posedge clk) begin
    sum_magnitude <= forward[45] ? reverse[43:0] : forward[43:0];
    sum_negative <= forward[45] ^ term_flip;
  end

  // leading zeros, with the shift by 16 and 32 done here
  logic [5:0]  zeros;
  logic [43:0] count_magnitude;
  logic [5:0]  count_zeros;
  logic        count_negative;
  logic        count_zero;

  assign zeros = leading_zeros(sum_magnitude);

  always_ff @(posedge clk) begin
    count_magnitude <= sum_magnitude << {zeros[5:4], 4'd0};
    count_zeros <= zeros;
    count_negative <= sum_negative;
    count_zero <= sum_magnitude == 44'd0;
  end

  // normalise and round, unregistered into the lane input registers
  logic [43:0]        normalized;
  logic signed [11:0] exponent;

  assign normalized = count_magnitude << count_zeros[3:0];
  assign exponent = 12'sd143 - $signed({6'd0, count_zeros});

  float_pack pack_down (
    .round_up    (1'b0),
    .sign        (count_negative),
    .zero        (count_zero),
    .exponent    (exponent),
    .significand (normalized[43:20]),
    .inexact     (|normalized[19:0]),
    .result      (result_down)
  );

  float_pack pack_up (
    .round_up    (1'b1),
    .sign        (count_negative),
    .zero        (count_zero),
    .exponent    (exponent),
    .significand (normalized[43:20]),
    .inexact     (|normalized[19:0]),
    .result      (result_up)
  );

endmodule
