module apb_regs #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_in_reset,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic [1:0]  held_mode_depth,
  output logic        held_mode_hold,
  output logic        held_clear_malformed,
  output logic        held_clear_dropped,
  input  logic        acknowledge,
  input  logic [31:0] held_status,
  input  logic [31:0] held_triangles,
  input  logic [31:0] held_errors
);

  localparam logic [9:0] CAPABILITY = 10'h000;
  localparam logic [9:0] MODE = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] TRIANGLES = 10'h003;
  localparam logic [9:0] ERRORS = 10'h004;

  logic [1:0]  mode_depth;
  logic        mode_hold;
  logic        acknowledge_seen;
  logic        resend_pending;
  logic        access_pending;
  logic        access_write;
  logic [2:0]  access_register;
  logic [1:0]  write_depth;
  logic        write_hold;
  logic        write_clear_malformed;
  logic        write_clear_dropped;
  logic        request_has_access;

  logic        new_access;
  logic [9:0]  word;
  logic        core_access;
  logic        local_error;
  logic [31:0] local_data;
  logic        start;
  logic        finish;
  logic [31:0] status_data;
  logic        mode_write;
  logic        errors_write;

  sync_cell acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // an access whose setup cycle fell in the reset release is taken up from its access phase
  assign new_access = psel && !access_pending && !pready;
  assign word = paddr[11:2];

  // address decode
  always_comb begin
    core_access = 1'b0;
    local_error = 1'b0;
    local_data = 32'd0;
    case (word)
      CAPABILITY: begin
        local_error = pwrite;
        local_data = pwrite ? 32'd0 : {8'd32, 8'd64, 4'd0, 4'd5, 8'(LANES)};
      end
      MODE: begin
        core_access = pwrite;
        local_data = pwrite ? 32'd0 : {23'd0, mode_hold, 6'd0, mode_depth};
      end
      STATUS, TRIANGLES: begin
        core_access = !pwrite;
        local_error = pwrite;
      end
      ERRORS: core_access = 1'b1;
      default: local_error = 1'b1;
    endcase
  end

  // handshake with the core
  // Nothing starts during the domain's own reset, because the core may still be
  // sampling the held copy for an exchange that the reset cut short.
  assign start = !reset && !core_in_reset && !request && !acknowledge_seen && (access_pending || resend_pending);
  assign finish = !core_in_reset && request && acknowledge_seen;

  always_comb begin
    case (access_register)
      3'd2: status_data = held_status;
      3'd3: status_data = held_triangles;
      default: status_data = held_errors;
    endcase
  end

  // a status read, an ERRORS write and the resend carry the current MODE
  assign mode_write = access_pending && access_write && access_register == MODE[2:0];
  assign errors_write = access_pending && access_write && access_register == ERRORS[2:0];

  always_ff @(posedge clk) begin
    if (start) begin
      held_mode_depth <= mode_write ? write_depth : mode_depth;
      held_mode_hold <= mode_write ? write_hold : mode_hold;
      held_clear_malformed <= errors_write && write_clear_malformed;
      held_clear_dropped <= errors_write && write_clear_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode_depth <= 2'd3;
      mode_hold <= 1'b0;
      resend_pending <= 1'b1;
      access_pending <= 1'b0;
      request <= 1'b0;
      request_has_access <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;

      if (new_access && core_access && !core_in_reset) begin
        access_pending <= 1'b1;
        access_write <= pwrite;
        access_register <= word[2:0];
        write_depth <= pwdata[1:0];
        write_hold <= pwdata[8];
        write_clear_malformed <= pwdata[0];
        write_clear_dropped <= pwdata[16];
      end else if (new_access) begin
        pready <= 1'b1;
        pslverr <= local_error || core_access;
        prdata <= local_data;
      end

      if (core_in_reset) begin
        request <= 1'b0;
        resend_pending <= 1'b1;
        if (access_pending) begin
          access_pending <= 1'b0;
          pready <= 1'b1;
          pslverr <= 1'b1;
        end
      end else if (start) begin
        request <= 1'b1;
        request_has_access <= access_pending;
        resend_pending <= 1'b0;
      end else if (finish) begin
        request <= 1'b0;
        if (request_has_access) begin
          access_pending <= 1'b0;
          pready <= 1'b1;
          if (!access_write)
            prdata <= status_data;
          else if (access_register == MODE[2:0]) begin
            mode_depth <= write_depth;
            mode_hold <= write_hold;
          end
        end
      end
    end
  end

endmodule
