// Delay-line memory of 64 words, one write and one read port, on the kit register file.
module dbf_sram_64x64 #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [5:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_enable,
  input  logic [5:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  // Bits above WIDTH are written as zero and the whole word is always written.
  assign macro_write_data = 64'(write_data);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_read_data)
  );

  assign read_data = macro_read_data[WIDTH-1:0];

endmodule
