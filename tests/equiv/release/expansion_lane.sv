module expansion_lane (
  input  logic        clk,
  input  logic [31:0] position_low,
  input  logic [31:0] position_high,
  input  logic [31:0] direction_low,
  input  logic [31:0] direction_high,
  input  logic [31:0] offset_low,
  input  logic [31:0] offset_high,
  output logic [31:0] lower,
  output logic [31:0] upper
);

  // near and far ends by the signs of the two intervals
  logic direction_negative;
  logic offset_negative;

  assign direction_negative = direction_low[31];
  assign offset_negative = offset_low[31];

  lane_multiply_add #(
    .ROUND_UP (1'b0)
  ) lower_term (
    .clk       (clk),
    .position  (position_low),
    .direction (offset_negative ? direction_high : direction_low),
    .offset    (direction_negative ? offset_high : offset_low),
    .result    (lower)
  );

  lane_multiply_add #(
    .ROUND_UP (1'b1)
  ) upper_term (
    .clk       (clk),
    .position  (position_high),
    .direction (offset_negative ? direction_low : direction_high),
    .offset    (direction_negative ? offset_low : offset_high),
    .result    (upper)
  );

endmodule
