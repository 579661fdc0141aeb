module midpoint_adder (
  input  logic        clk,
  input  logic [31:0] first,
  input  logic [31:0] second,
  output logic [31:0] result_down,
  output logic [31:0] result_up
);

  function automatic logic [4:0] leading_zeros(input logic [27:0] value);
    leading_zeros = 5'd28;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (value[bit_index]) begin
        leading_zeros = 5'(27 - bit_index);
      end
    end
  endfunction

  // align
  // The shifter input and the distance come from the exponents alone, so they
  // do not wait for the full magnitude compare. With equal exponents nothing
  // is shifted and the compare picks the smaller operand after the shifter.
  logic [7:0]  first_exponent;
  logic [7:0]  second_exponent;
  logic [23:0] first_significand;
  logic [23:0] second_significand;
  logic        first_major;
  logic        first_smaller_exponent;
  logic        same_exponent;
  logic [8:0]  first_minus_second;
  logic [8:0]  second_minus_first;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [23:0] shifted_significand;
  logic [23:0] lost_mask;
  logic        sticky;
  logic [26:0] shifted;

  assign first_exponent = first[30:23];
  assign second_exponent = second[30:23];
  assign first_significand = {first_exponent != 8'd0, first[22:0]};
  assign second_significand = {second_exponent != 8'd0, second[22:0]};
  assign first_major = first[30:0] >= second[30:0];
  assign first_minus_second = {1'b0, first_exponent} - {1'b0, second_exponent};
  assign second_minus_first = {1'b0, second_exponent} - {1'b0, first_exponent};
  assign first_smaller_exponent = first_minus_second[8];
  assign same_exponent = first_exponent == second_exponent;
  assign distance = first_smaller_exponent ? second_minus_first[7:0] : first_minus_second[7:0];
  assign shift = distance > 8'd27 ? 5'd27 : distance[4:0];
  assign shifted_significand = first_smaller_exponent ? first_significand : second_significand;

  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      lost_mask[bit_index] = distance >= 8'(bit_index + 4);
    end
  end

  assign sticky = |(shifted_significand & lost_mask);
  assign shifted = ({shifted_significand, 3'b000} >> shift) | {26'd0, sticky};

  logic [23:0] align_significand;
  logic [26:0] align_small;
  logic [7:0]  align_exponent;
  logic        align_sign;
  logic        align_subtract;

  always_ff @(posedge clk) begin
    align_significand <= first_major ? first_significand : second_significand;
    align_small <= ~same_exponent ? shifted : first_major ? {second_significand, 3'b000} : {first_significand, 3'b000};
    align_exponent <= first_major ? first_exponent : second_exponent;
    align_sign <= first_major ? first[31] : second[31];
    align_subtract <= first[31] ^ second[31];
  end

  // add
  logic [27:0] sum;

  assign sum = align_subtract ? {1'b0, align_significand, 3'b000} - {1'b0, align_small}
                              : {1'b0, align_significand, 3'b000} + {1'b0, align_small};

  logic [27:0] add_sum;
  logic [4:0]  add_zeros;
  logic [7:0]  add_exponent;
  logic        add_sign;

  always_ff @(posedge clk) begin
    add_sum <= sum;
    add_zeros <= leading_zeros(sum);
    add_exponent <= align_exponent;
    add_sign <= align_sign;
  end

  // normalise and round, unregistered so that the caller can forward the
  // result in the same cycle; the halving is the missing carry position
  logic [27:0] normalized;
  logic signed [11:0] exponent;
  logic [31:0] packed_down;
  logic [31:0] packed_up;

  assign normalized = add_sum << add_zeros;
  assign exponent = $signed({4'd0, add_exponent}) - $signed({7'd0, add_zeros});

  float_pack pack_down (
    .round_up    (1'b0),
    .sign        (add_sign),
    .zero        (add_sum == 28'd0),
    .exponent    (exponent),
    .significand (normalized[27:4]),
    .inexact     (|normalized[3:0]),
    .result      (packed_down)
  );

  float_pack pack_up (
    .round_up    (1'b1),
    .sign        (add_sign),
    .zero        (add_sum == 28'd0),
    .exponent    (exponent),
    .significand (normalized[27:4]),
    .inexact     (|normalized[3:0]),
    .result      (packed_up)
  );

  assign result_down = packed_down;
  assign result_up = packed_up;

endmodule
