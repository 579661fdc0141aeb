module offset_multiply_add (
  input  logic        clk,
  input  logic [31:0] scale,
  input  logic [10:0] height,
  input  logic [31:0] bias,
  output logic [31:0] result_down,
  output logic [31:0] result_up
);

  // product and alignment
  logic [7:0]  scale_exponent;
  logic [7:0]  bias_exponent;
  logic        product_zero;
  logic        bias_zero;
  logic signed [11:0] distance;
  logic signed [11:0] raw_shift;
  logic        clamp;
  logic [6:0]  shift;
  logic [61:0] aligned;
  logic        sticky;

  assign scale_exponent = scale[30:23];
  assign bias_exponent = bias[30:23];
  assign product_zero = (scale_exponent == 8'd0) | (height == 11'd0);
  assign bias_zero = bias_exponent == 8'd0;
  assign distance = $signed({4'd0, bias_exponent}) - $signed({4'd0, scale_exponent});
  assign clamp = product_zero | (~bias_zero & (distance > 12'sd37));
  assign raw_shift = 12'sd37 - distance;
  assign shift = clamp ? 7'd0 : raw_shift < 12'sd0 ? 7'd0 : raw_shift > 12'sd127 ? 7'd127 : raw_shift[6:0];

  // product rows, one per height bit, added down to two in carry-save form
  localparam int ROWS = 11;
  localparam int LEVELS = 5;
  localparam int LEVEL_ROWS [LEVELS+1] = '{11, 8, 6, 4, 3, 2};

  logic [34:0] heap [LEVELS+1][ROWS];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      heap[0][row] = 35'({1'b1, scale[22:0]} & {24{height[row]}}) << row;
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int GROUPS = LEVEL_ROWS[level] / 3;
    localparam int REST = LEVEL_ROWS[level] % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [34:0] a;
      logic [34:0] b;
      logic [34:0] c;

      assign a = heap[level][3 * group];
      assign b = heap[level][3 * group + 1];
      assign c = heap[level][3 * group + 2];
      assign heap[level + 1][2 * group] = a ^ b ^ c;
      assign heap[level + 1][2 * group + 1] = {(a[33:0] & b[33:0]) | (a[33:0] & c[33:0]) | (b[33:0] & c[33:0]), 1'b0};
    end

    for (genvar rest = 0; rest < REST; rest++) begin : gen_rest
      assign heap[level + 1][2 * GROUPS + rest] = heap[level][3 * GROUPS + rest];
    end

    for (genvar unused = LEVEL_ROWS[level + 1]; unused < ROWS; unused++) begin : gen_unused
      assign heap[level + 1][unused] = '0;
    end
  end

  addend_align #(
    .WIDTH (62)
  ) align (
    .significand ({~bias_zero, bias[22:0]}),
    .shift       (shift),
    .aligned     (aligned),
    .sticky      (sticky)
  );

  logic [35:0]        align_product_sum;
  logic [35:0]        align_product_carry;
  logic [61:0]        align_bias;
  logic               align_sticky;
  logic               align_product_sign;
  logic               align_bias_sign;
  logic               align_subtract;
  logic signed [11:0] align_exponent;

  // The product sits one place above bit 0. With a height of 1 its leading one
  // is at bit 24, and cancellation against a bias of smaller exponent can take
  // it to bit 23, so a whole result still lies above bit 0.
  always_ff @(posedge clk) begin
    align_product_sum <= product_zero ? 36'd0 : {heap[LEVELS][0], 1'b0};
    align_product_carry <= product_zero ? 36'd0 : {heap[LEVELS][1], 1'b0};
    align_bias <= aligned;
    align_sticky <= sticky;
    align_product_sign <= scale[31];
    align_bias_sign <= bias[31];
    align_subtract <= scale[31] ^ bias[31];
    align_exponent <= clamp ? $signed({4'd0, bias_exponent}) - 12'sd61
                            : $signed({4'd0, scale_exponent}) - 12'sd24;
  end

  // sum and round
  // The rows are unsigned and below 2^36, so no carry leaves them and the top
  // row bit is zero.
  rounding_adder #(
    .WIDTH         (63),
    .PRODUCT_WIDTH (37)
  ) sum (
    .clk           (clk),
    .product_sum   ({1'b0, align_product_sum}),
    .product_carry ({1'b0, align_product_carry}),
    .addend        (align_bias),
    .sticky        (align_sticky),
    .product_sign  (align_product_sign),
    .addend_sign   (align_bias_sign),
    .subtract      (align_subtract),
    .lsb_exponent  (align_exponent),
    .special       (1'b0),
    .result_down   (result_down),
    .result_up     (result_up)
  );

endmodule
