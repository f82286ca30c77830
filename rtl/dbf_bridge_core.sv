// Core side of the APB bridge: request capture, access hand-off and the read-hold register.
module dbf_bridge_core (
  input  logic        clk,
  input  logic        rst_n,

  // APB SIDE
  input  logic        request,            // pclk domain
  input  logic [9:0]  hold_word,          // pclk domain, stable while request is high
  input  logic        hold_write,
  input  logic [31:0] hold_wdata,
  input  logic [3:0]  hold_strobe,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  // REGISTER ACCESS
  output logic        access_start,
  output logic [9:0]  access_word,
  output logic        access_write,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strobe,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // CROSSING
  logic request_seen;

  dbf_sync2 u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // HANDSHAKE
  // After its own reset the core side takes no request until it has seen the request
  // low, so that one left high from before the reset is never taken.
  logic request_low_seen;
  logic busy;
  logic accept;

  assign accept = request_seen & request_low_seen & ~busy & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_low_seen <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      access_start <= 1'b0;
    end else begin
      if (!request_seen) begin
        request_low_seen <= 1'b1;
      end
      access_start <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      if (busy && access_done) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // CAPTURE
  // The holding register is stable from before the request rose until the acknowledge is
  // seen, so it is taken here on the synchronized request edge.
  always_ff @(posedge clk) begin
    if (accept) begin
      access_word <= hold_word;
      access_write <= hold_write;
      access_wdata <= hold_wdata;
      access_strobe <= hold_strobe;
    end
  end

  // READ HOLD
  // No reset, and loaded only at the end of an accepted request, so a core reset can't
  // change the response while the APB side captures it.
  always_ff @(posedge clk) begin
    if (busy && access_done) begin
      response_data <= access_rdata;
      response_error <= access_error;
    end
  end

endmodule
