module rounding_adder #(
  parameter int WIDTH = 75,
  parameter int PRODUCT_WIDTH = 48,
  parameter bit PACK_DOWN = 1'b1,
  parameter bit PACK_UP = 1'b1
) (
  input  logic                     clk,
  input  logic [PRODUCT_WIDTH-1:0] product_sum,
  input  logic [PRODUCT_WIDTH-1:0] product_carry,
  input  logic [WIDTH-2:0]         addend,
  input  logic                     sticky,
  input  logic                     product_sign,
  input  logic                     addend_sign,
  input  logic                     subtract,
  input  logic signed [11:0]       lsb_exponent,
  input  logic                     special,
  output logic [31:0]              result_down,
  output logic [31:0]              result_up
);

  localparam int ZERO_BITS = $clog2(WIDTH);
  localparam int LEVELS = $clog2(WIDTH - 1);
  localparam int SPAN = 1 << LEVELS;

  // leading zeros, counted in a tree of halves
  function automatic logic [ZERO_BITS-1:0] leading_zeros(input logic [WIDTH-2:0] value);
    logic [SPAN-1:0]    padded;
    logic [SPAN-1:0]    empty;
    logic [LEVELS-1:0]  count [SPAN];
    padded = {value, {(SPAN - WIDTH + 1){1'b1}}};
    for (int index = 0; index < SPAN; index++) begin
      empty[index] = ~padded[index];
      count[index] = '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int index = 0; index < (SPAN >> level); index++) begin
        logic high_empty;
        logic low_empty;
        high_empty = empty[2 * index + 1];
        low_empty = empty[2 * index];
        count[index] = high_empty ? count[2 * index] | LEVELS'(1 << (level - 1)) : count[2 * index + 1];
        empty[index] = high_empty & low_empty;
      end
    end
    leading_zeros = ZERO_BITS'(count[0]);
  endfunction

  // add in carry-save form
  // The product rows are exact only modulo 2^PRODUCT_WIDTH, and the product is
  // below 2^(PRODUCT_WIDTH-1). A carry out of their own sum therefore shows in
  // their top bits, and it is taken back by filling the bits above with ones.
  logic                     wrap;
  logic [WIDTH-1:0]         first;
  logic [WIDTH-1:0]         second;
  logic [WIDTH-1:0]         third;
  logic [WIDTH-1:0]         save_sum;
  logic [WIDTH-1:0]         save_carry;
  logic [WIDTH-1:0]         total;

  assign wrap = product_sum[PRODUCT_WIDTH-1] | product_carry[PRODUCT_WIDTH-1];
  assign first = {{(WIDTH - PRODUCT_WIDTH){wrap}}, product_sum};
  assign second = {{(WIDTH - PRODUCT_WIDTH){1'b0}}, product_carry};
  assign third = {1'b0, addend} ^ {WIDTH{subtract}};
  assign save_sum = first ^ second ^ third;
  assign save_carry = {((first & second) | (first & third) | (second & third)), subtract & ~sticky};
  assign total = save_sum + save_carry;

  // A sticky addend is always far below a nonzero product, so the
  // difference stays positive and the borrow is left out. The sum is rounded
  // as if it were exact down to bit 0, so with a sticky addend the caller must
  // keep the result's leading one at bit 23 or above.
  logic               sum_negative;
  logic [WIDTH-1:0]   sum_total;
  logic               sum_sign;
  logic               sum_inexact;
  logic signed [11:0] sum_exponent;
  logic               sum_special;
  logic               sum_product_sign;

  always_ff @(posedge clk) begin
    sum_total <= total;
    sum_negative <= subtract & total[WIDTH-1];
    sum_sign <= subtract & total[WIDTH-1] ? addend_sign : product_sign;
    sum_inexact <= sticky;
    sum_exponent <= lsb_exponent + 12'(WIDTH - 2);
    sum_special <= special;
    sum_product_sign <= product_sign;
  end

  // magnitude and leading zeros
  logic [WIDTH-2:0] magnitude;

  assign magnitude = sum_negative ? WIDTH'(0) - sum_total : sum_total;

  // The result is inexact when a set bit lies 24 or more places below the
  // leading one. A negation keeps the lowest set bit, so the sum is tested
  // against the ones-fill of the magnitude from its top, which also shows a zero.
  logic [WIDTH-2:0]     filled;
  logic [WIDTH-2:0]     count_magnitude;
  logic [ZERO_BITS-1:0] count_zeros;
  logic                 count_sign;
  logic                 count_inexact;
  logic                 count_zero;
  logic signed [11:0]   count_exponent;
  logic                 count_special;

  always_comb begin
    filled[WIDTH-2] = magnitude[WIDTH-2];
    for (int index = WIDTH - 3; index >= 0; index--) begin
      filled[index] = filled[index + 1] | magnitude[index];
    end
  end

  always_ff @(posedge clk) begin
    count_magnitude <= magnitude;
    count_zeros <= leading_zeros(magnitude);
    count_sign <= sum_special ? sum_product_sign : sum_sign;
    count_inexact <= sum_inexact | (|(sum_total[WIDTH-26:0] & filled[WIDTH-2:24]));
    count_zero <= ~filled[0];
    count_exponent <= sum_exponent;
    count_special <= sum_special;
  end

  // normalise and round
  logic [WIDTH-2:0]   normalized;
  logic signed [11:0] exponent;

  assign normalized = count_magnitude << count_zeros;
  assign exponent = count_exponent - $signed({{(12 - ZERO_BITS){1'b0}}, count_zeros});

  // A lane term reads one rounding direction. Its other pack is left out here,
  // because synthesis keeps float_pack as its own module and does not remove it.
  // An output without a pack reads as zero.
  if (PACK_DOWN) begin : gen_down
    logic [31:0] packed_down;

    float_pack pack_down (
      .round_up    (1'b0),
      .sign        (count_sign),
      .zero        (count_zero),
      .exponent    (exponent),
      .significand (normalized[WIDTH-2:WIDTH-25]),
      .inexact     (count_inexact),
      .result      (packed_down)
    );

    always_ff @(posedge clk) begin
      result_down <= count_special ? {count_sign, 31'h7f80_0000} : packed_down;
    end
  end else begin : gen_no_down
    assign result_down = '0;
  end

  if (PACK_UP) begin : gen_up
    logic [31:0] packed_up;

    float_pack pack_up (
      .round_up    (1'b1),
      .sign        (count_sign),
      .zero        (count_zero),
      .exponent    (exponent),
      .significand (normalized[WIDTH-2:WIDTH-25]),
      .inexact     (count_inexact),
      .result      (packed_up)
    );

    always_ff @(posedge clk) begin
      result_up <= count_special ? {count_sign, 31'h7f80_0000} : packed_up;
    end
  end else begin : gen_no_up
    assign result_up = '0;
  end

endmodule
