// Configuration bus from the control unit to the coefficient shadows of the twelve tiles.
module dbf_config_bus (
  input  logic          clk,
  input  logic          rst_n,

  // REQUESTS
  input  logic          request,
  input  logic          request_write,
  input  logic [3:0]    request_tile,
  input  logic [3:0]    request_address,
  input  logic [9:0]    request_wdata,
  output logic          read_done,
  output logic [9:0]    read_data,

  // TILES
  output logic [11:0]   cfg_valid,
  output logic          cfg_write,
  output logic [3:0]    cfg_addr,
  output logic [9:0]    cfg_wdata,
  input  logic [119:0]  cfg_rdata        // tile i in bits 10i+9..10i
);

  localparam int TILES = 12;

  // REQUEST REGISTERS
  logic [11:0] tile_select;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      tile_select[tile] = (request_tile == 4'(tile));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_valid <= request ? tile_select : '0;
      if (request) begin
        cfg_write <= request_write;
        cfg_addr <= request_address;
        cfg_wdata <= request_wdata;
      end
    end
  end

  // READ RETURN
  // The tile presents the code from the edge after its access, and it is taken here one
  // edge later.
  logic [11:0] read_select;
  logic        read_issued;
  logic        read_waiting;
  logic [9:0]  read_selected;

  always_comb begin
    read_selected = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      read_selected = read_selected | (read_select[tile] ? cfg_rdata[10*tile +: 10] : 10'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
      read_issued <= 1'b0;
      read_waiting <= 1'b0;
      read_done <= 1'b0;
      read_data <= '0;
    end else begin
      read_issued <= request & ~request_write;
      read_waiting <= read_issued;
      read_done <= read_waiting;
      if (request) begin
        read_select <= tile_select;
      end
      if (read_waiting) begin
        read_data <= read_selected;
      end
    end
  end

endmodule
