// Two-flop synchronizer for a level that crosses into the clk domain.
module dbf_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;    // may go metastable

  // The stages have no reset. They follow their input through every reset of either
  // side, so a handshake never sees a stale value once the reset ends.
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
