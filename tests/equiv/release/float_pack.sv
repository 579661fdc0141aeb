module float_pack (
  input  logic               round_up,
  input  logic               sign,
  input  logic               zero,
  input  logic signed [11:0] exponent,
  input  logic [23:0]        significand,
  input  logic               inexact,
  output logic [31:0]        result
);

  // the magnitude grows for RU of a positive and RD of a negative value
  logic away;
  logic [30:0] truncated;

  assign away = round_up ^ sign;
  assign truncated = {exponent[7:0], significand[22:0]};

  always_comb begin
    if (zero) begin
      result = 32'h0000_0000;
    end else if (exponent >= 12'sd255) begin
      result = away ? {sign, 31'h7f80_0000} : {sign, 31'h7f7f_ffff};
    end else if (exponent <= 12'sd0) begin
      result = away ? {sign, 31'h0080_0000} : 32'h0000_0000;
    end else begin
      result = {sign, truncated + {30'd0, away & inexact}};
    end
  end

endmodule
