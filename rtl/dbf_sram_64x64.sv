// Delay-line memory of 64 words, one write and one read port, on the kit register file.
module dbf_sram_64x64 #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             test_enable,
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

  // CLOCK GATES
  // The macro draws power on every edge of each clock, enabled or not, so each clock runs
  // only on the cycles that use its port.
  logic write_clk;
  logic read_clk;

  dbf_clock_gate write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  dbf_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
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
