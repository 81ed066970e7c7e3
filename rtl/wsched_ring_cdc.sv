// Ring access, core clock side

module wsched_ring_cdc (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [1:0]  result_status,
  output logic [31:0] result_data,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_known
);

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd1;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd2;

  logic request_seen;
  logic armed;
  logic start;
  logic stale;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // A request still high when the core leaves reset was raised before it.
  // It is acknowledged with the reset status and never executed.
  assign start = request_seen & ~acknowledge & ~reg_valid & armed;
  assign stale = request_seen & ~acknowledge & ~reg_valid & ~armed;

  // Run the four-phase handshake
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      armed <= 1'b0;
      reg_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (reg_valid) begin
        reg_valid <= 1'b0;
        acknowledge <= 1'b1;
      end else if (start) begin
        reg_valid <= 1'b1;
      end else if (stale) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Capture the request fields, which the ring side holds until the acknowledge
  always_ff @(posedge clk) begin
    if (start) begin
      reg_write <= request_write;
      reg_address <= request_address;
      reg_write_data <= request_data;
    end
  end

  // Hold the result until the next request; the ring side reads it after the acknowledge
  always_ff @(posedge clk) begin
    if (reg_valid) begin
      result_data <= reg_read_data;
      result_status <= reg_known ? STATUS_DONE : STATUS_UNKNOWN;
    end else if (stale) begin
      result_status <= STATUS_RESET;
    end
  end

endmodule
