// Ingress registers at the west edge and the spine registers beside each delay line.
module dbf_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [287:0] ingress_data,
  input  logic [11:0]  ingress_valid,
  output logic [287:0] spine_data,
  output logic [11:0]  spine_valid
);

  localparam int SUBARRAYS = 12;

  // EDGE REGISTERS
  // A pair whose valid is low enters as zero.
  logic [287:0] edge_data;
  logic [11:0]  edge_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_data <= '0;
      edge_valid <= '0;
    end else begin
      for (int subarray = 0; subarray < SUBARRAYS; subarray++) begin
        edge_data[24*subarray +: 24] <= ingress_valid[subarray] ? ingress_data[24*subarray +: 24] : 24'd0;
      end
      edge_valid <= ingress_valid;
    end
  end

  // SPINE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_data <= '0;
      spine_valid <= '0;
    end else begin
      spine_data <= edge_data;
      spine_valid <= edge_valid;
    end
  end

endmodule
