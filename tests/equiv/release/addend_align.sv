module addend_align #(
  parameter int WIDTH = 74
) (
  input  logic [23:0]      significand,
  input  logic [6:0]       shift,
  output logic [WIDTH-1:0] aligned,
  output logic             sticky
);

  localparam int FLOOR = WIDTH - 24;

  logic [6:0]  lost;
  logic [23:0] lost_mask;

  assign aligned = {significand, {FLOOR{1'b0}}} >> shift;
  assign lost = shift <= 7'(FLOOR) ? 7'd0 : shift >= 7'(FLOOR + 24) ? 7'd24 : shift - 7'(FLOOR);
  assign lost_mask = ~(24'hff_ffff << lost[4:0]);
  assign sticky = |(significand & lost_mask);

endmodule
