module core_regs (
  input  logic        clk,
  input  logic        reset,

  input  logic        request,
  input  logic [1:0]  held_mode_depth,
  input  logic        held_mode_hold,
  input  logic        held_clear_malformed,
  input  logic        held_clear_dropped,
  output logic        acknowledge,

  input  logic        idle,
  input  logic        holding,
  input  logic [6:0]  outstanding,
  input  logic [31:0] triangles,
  input  logic [15:0] malformed_count,
  input  logic [15:0] dropped_count,

  output logic [31:0] held_status,
  output logic [31:0] held_triangles,
  output logic [31:0] held_errors,

  output logic [1:0]  mode_depth,
  output logic        mode_hold,
  output logic        mode_valid,
  output logic        clear_malformed,
  output logic        clear_dropped
);

  logic request_seen;
  logic armed;
  logic load;

  sync_cell request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // a request level that was already high when reset ended belongs to an
  // aborted exchange, so the receiver arms only after it has seen the level low
  assign load = armed && request_seen && !acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
      mode_depth <= 2'd3;
      mode_hold <= 1'b0;
      mode_valid <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
      acknowledge <= 1'b0;
    end else if (load) begin
      acknowledge <= 1'b1;
      mode_depth <= held_mode_depth;
      mode_hold <= held_mode_hold;
      mode_valid <= 1'b1;
    end
  end

  // error count clears, applied one cycle after the load
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_malformed <= 1'b0;
      clear_dropped <= 1'b0;
    end else begin
      clear_malformed <= load && held_clear_malformed;
      clear_dropped <= load && held_clear_dropped;
    end
  end

  // held copies for the apb side
  always_ff @(posedge clk) begin
    if (load && !reset) begin
      held_status <= {17'd0, outstanding, 6'd0, holding, idle};
      held_triangles <= triangles;
      held_errors <= {dropped_count, malformed_count};
    end
  end

endmodule
