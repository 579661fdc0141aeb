module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic port_reset_n,
  output logic synced_reset_n
);

  logic first_n;
  logic second_n;
  logic third;
  logic fourth_n;

  // stage one is cleared and stage two is set by reset_n, so the chained QN
  // outputs give an active-low result without an inverter between them
  DFFASRHQNx1_ASAP7_75t_L first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_L second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (second_n)
  );

  // Stage two falls at any time, so only the port gates read it. The logic
  // reads it through two more stages, which assert and release it at clock
  // edges, so that every register sees the same edge.
  DFFASRHQNx1_ASAP7_75t_L third_stage (
    .CLK    (clk),
    .D      (second_n),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (third)
  );

  DFFASRHQNx1_ASAP7_75t_L fourth_stage (
    .CLK    (clk),
    .D      (third),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (fourth_n)
  );

  assign port_reset_n = test_mode ? reset_n : second_n;
  assign synced_reset_n = test_mode ? reset_n : fourth_n;

endmodule
