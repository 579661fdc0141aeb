module lane_multiply_add #(
  parameter bit ROUND_UP = 1'b0
) (
  input  logic        clk,
  input  logic [31:0] position,
  input  logic [31:0] direction,
  input  logic [31:0] offset,
  output logic [31:0] result
);

  localparam int ROWS = 14;
  localparam int LEVELS = 6;
  localparam int LEVEL_ROWS [LEVELS+1] = '{14, 10, 7, 5, 4, 3, 2};

  // parallel-prefix sum
  function automatic logic [11:0] fast_add(input logic [11:0] first, input logic [11:0] second);
    logic [11:0] propagate;
    logic [11:0] group_generate;
    logic [11:0] group_propagate;
    propagate = first ^ second;
    group_generate = first & second;
    group_propagate = propagate;
    for (int span = 1; span < 12; span = span * 2) begin
      for (int index = 11; index >= span; index--) begin
        group_generate[index] = group_generate[index] | (group_propagate[index] & group_generate[index - span]);
        group_propagate[index] = group_propagate[index] & group_propagate[index - span];
      end
    end
    fast_add = propagate ^ {group_generate[10:0], 1'b0};
  endfunction

  // inputs
  // The position arrives early, so its part of the alignment shift is formed
  // ahead of the input register.
  logic [31:0] input_position;
  logic [31:0] input_direction;
  logic [31:0] input_offset;
  logic [11:0] input_position_shift;

  always_ff @(posedge clk) begin
    input_position <= position;
    input_direction <= direction;
    input_offset <= offset;
    input_position_shift <= fast_add({4'hf, ~position[30:23]}, -12'sd99);
  end

  // unpack
  logic [7:0]  position_exponent;
  logic [7:0]  direction_exponent;
  logic [7:0]  offset_exponent;
  logic        position_zero;
  logic        direction_zero;
  logic        offset_zero;
  logic        product_zero;
  logic [23:0] direction_significand;
  logic [23:0] offset_significand;

  assign position_exponent = input_position[30:23];
  assign direction_exponent = input_direction[30:23];
  assign offset_exponent = input_offset[30:23];
  assign position_zero = position_exponent == 8'd0;
  assign direction_zero = direction_exponent == 8'd0;
  assign offset_zero = offset_exponent == 8'd0;
  assign product_zero = direction_zero | offset_zero;
  assign direction_significand = {~direction_zero, input_direction[22:0]};
  assign offset_significand = {~offset_zero, input_offset[22:0]};

  // booth radix-4 partial products
  // Each row is the digit times the direction in 26-bit two's complement,
  // with its sign bit inverted. The constant row takes back the 2^25 that the
  // inversion adds per row and carries the +1 of every negative row.
  // The rows are one bit wider than the product, so that the rounding adder
  // can read a carry out of their sum from the top bits.
  localparam int ROW_BITS = 49;
  localparam logic [ROW_BITS-1:0] SIGN_CONSTANT = ROW_BITS'(-(((64'd1 << 26) - 64'd1) / 64'd3 * (64'd1 << 25)));

  logic [25:0]         multiplier;
  logic [ROW_BITS-1:0] heap [LEVELS+1][ROWS];
  logic [ROW_BITS-1:0] correction;

  assign multiplier = {2'b00, offset_significand};

  always_comb begin
    correction = SIGN_CONSTANT;
    for (int row = 0; row < 13; row++) begin
      logic [2:0]  digit;
      logic        one;
      logic        two;
      logic        negative;
      logic [24:0] magnitude;
      digit = {multiplier[2 * row + 1], multiplier[2 * row], row == 0 ? 1'b0 : multiplier[2 * row - 1]};
      one = digit[1] ^ digit[0];
      two = (digit == 3'b100) | (digit == 3'b011);
      negative = digit[2] & ~(digit[1] & digit[0]);
      magnitude = ({25{one}} & {1'b0, direction_significand}) | ({25{two}} & {direction_significand, 1'b0});
      heap[0][row] = ROW_BITS'({~negative, magnitude ^ {25{negative}}}) << (2 * row);
      correction[2 * row] = negative;
    end
    heap[0][13] = correction;
  end

  // carry-save tree, three rows into two at each level
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int GROUPS = LEVEL_ROWS[level] / 3;
    localparam int REST = LEVEL_ROWS[level] % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [ROW_BITS-1:0] a;
      logic [ROW_BITS-1:0] b;
      logic [ROW_BITS-1:0] c;

      assign a = heap[level][3 * group];
      assign b = heap[level][3 * group + 1];
      assign c = heap[level][3 * group + 2];
      assign heap[level + 1][2 * group] = a ^ b ^ c;
      assign heap[level + 1][2 * group + 1] = {(a[ROW_BITS-2:0] & b[ROW_BITS-2:0]) | (a[ROW_BITS-2:0] & c[ROW_BITS-2:0])
                                              | (b[ROW_BITS-2:0] & c[ROW_BITS-2:0]), 1'b0};
    end

    for (genvar rest = 0; rest < REST; rest++) begin : gen_rest
      assign heap[level + 1][2 * GROUPS + rest] = heap[level][3 * GROUPS + rest];
    end

    for (genvar unused = LEVEL_ROWS[level + 1]; unused < ROWS; unused++) begin : gen_unused
      assign heap[level + 1][unused] = '0;
    end
  end

  // align the position against the product
  // Far above the product, the product only acts as a sticky remainder, so
  // the position is pinned at the top of the window.
  logic [11:0]        shift_sum;
  logic [11:0]        shift_carry;
  logic signed [11:0] raw_shift;
  logic               clamp;
  logic [6:0]         shift;
  logic [73:0]        aligned;
  logic               sticky;

  assign shift_sum = {4'd0, direction_exponent ^ offset_exponent} ^ input_position_shift;
  assign shift_carry = {3'd0, (direction_exponent & offset_exponent) | (direction_exponent & input_position_shift[7:0])
                              | (offset_exponent & input_position_shift[7:0]), 1'b0};
  assign raw_shift = fast_add(shift_sum, shift_carry);
  assign clamp = product_zero | (~position_zero & raw_shift[11]);
  assign shift = clamp ? 7'd0 : |raw_shift[10:7] ? 7'd127 : raw_shift[6:0];

  // The shift is kept in this module rather than in addend_align, so that the
  // mapper sees the exponent sum and the shifter as one path.
  logic [23:0] position_significand;
  logic [6:0]  lost;
  logic [23:0] lost_mask;

  assign position_significand = {~position_zero, input_position[22:0]};
  assign aligned = {position_significand, 50'd0} >> shift;
  assign lost = shift <= 7'd50 ? 7'd0 : shift >= 7'd74 ? 7'd24 : shift - 7'd50;
  assign lost_mask = ~(24'hff_ffff << lost[4:0]);
  assign sticky = |(position_significand & lost_mask);

  logic [ROW_BITS-1:0] multiply_sum;
  logic [ROW_BITS-1:0] multiply_carry;
  logic [73:0]         multiply_position;
  logic                multiply_sticky;
  logic                multiply_position_sign;
  logic                multiply_product_sign;
  logic                multiply_subtract;
  logic signed [11:0]  multiply_exponent;
  logic                multiply_special;

  always_ff @(posedge clk) begin
    multiply_sum <= product_zero ? '0 : heap[LEVELS][0];
    multiply_carry <= product_zero ? '0 : heap[LEVELS][1];
    multiply_position <= aligned;
    multiply_sticky <= sticky;
    multiply_position_sign <= input_position[31];
    multiply_product_sign <= input_direction[31] ^ input_offset[31];
    multiply_subtract <= input_direction[31] ^ input_offset[31] ^ input_position[31];
    multiply_exponent <= clamp ? $signed({4'd0, position_exponent}) - 12'sd73
                               : $signed({4'd0, direction_exponent}) + $signed({4'd0, offset_exponent}) - 12'sd173;
    multiply_special <= (offset_exponent == 8'hff) & ~direction_zero;
  end

  // sum and round
  logic [31:0] result_down;
  logic [31:0] result_up;

  rounding_adder #(
    .WIDTH         (75),
    .PRODUCT_WIDTH (ROW_BITS)
  ) sum (
    .clk           (clk),
    .product_sum   (multiply_sum),
    .product_carry (multiply_carry),
    .addend        (multiply_position),
    .sticky        (multiply_sticky),
    .product_sign  (multiply_product_sign),
    .addend_sign   (multiply_position_sign),
    .subtract      (multiply_subtract),
    .lsb_exponent  (multiply_exponent),
    .special       (multiply_special),
    .result_down   (result_down),
    .result_up     (result_up)
  );

  assign result = ROUND_UP ? result_up : result_down;

endmodule
