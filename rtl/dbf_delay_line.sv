// Coarse delay line of one subarray: word assembly, its macros and the window selects.
module dbf_delay_line
  import dbf_pkg::NUM_BEAMS;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // SPINE
  input  logic [23:0]                 spine_data,
  input  logic                        spine_valid,

  // SETTINGS
  input  logic [8*NUM_BEAMS-1:0]      delay_shadow,
  input  logic                        swap_pulse,

  // TILE
  output logic [24*NUM_BEAMS-1:0]     tile_data,
  output logic [NUM_BEAMS-1:0]        tile_valid,
  output logic [NUM_BEAMS-1:0]        tile_swap
);

  localparam int PORTS = (NUM_BEAMS + 1) / 2;

  // FRAME
  // Writes fall on the edges R + 7 + 2k. The even beams form their read address in the
  // write cycles and the odd beams in the cycles between them.
  logic [1:0] startup_count;
  logic       write_enable;
  logic       odd_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_count <= '0;
      write_enable <= 1'b0;
    end else begin
      if (startup_count != 2'd3) begin
        startup_count <= startup_count + 2'd1;
      end
      write_enable <= startup_count[1] & ~write_enable;
    end
  end

  assign odd_slot = ~write_enable & (startup_count == 2'd3);

  // WORD ASSEMBLY
  // The older pair waits in the hold register and the newer one is written straight
  // from the spine register.
  logic [23:0] hold_data;
  logic        hold_valid;
  logic [5:0]  write_address;
  logic [49:0] write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_data <= '0;
      hold_valid <= 1'b0;
      write_address <= '0;
    end else begin
      if (!write_enable) begin
        hold_data <= spine_data;
        hold_valid <= spine_valid;
      end
      if (write_enable) begin
        write_address <= write_address + 6'd1;
      end
    end
  end

  assign write_word = {spine_valid, hold_valid, spine_data, hold_data};

  // READ GROUP AND FILL
  logic [5:0] read_group;
  logic       fill_done;
  logic       read_forced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_group <= '0;
      fill_done <= 1'b0;
    end else if (odd_slot) begin
      read_group <= read_group + 6'd1;
      if (read_group == 6'd63) begin
        fill_done <= 1'b1;
      end
    end
  end

  assign read_forced = ~fill_done & (read_group != 6'd63);

  // ACTIVE DELAYS AND SWAP
  // The new delays load on the edge before the even beams form the address of the
  // flagged group. A swap that arrives in a write cycle waits one cycle for that edge.
  logic [7:0] delay_active [NUM_BEAMS];
  logic       swap_armed;
  logic       delay_load;
  logic       even_swap;               // flagged group in the even beams' slot
  logic       odd_swap;

  assign delay_load = ~write_enable & (swap_pulse | swap_armed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_armed <= 1'b0;
      even_swap <= 1'b0;
      odd_swap <= 1'b0;
    end else begin
      swap_armed <= write_enable & swap_pulse;
      even_swap <= delay_load;
      odd_swap <= even_swap;
    end
  end

  for (genvar beam = 0; beam < NUM_BEAMS; beam++) begin : gen_delay
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay_active[beam] <= '0;
      end else if (delay_load) begin
        delay_active[beam] <= delay_shadow[8*beam +: 8];
      end
    end
  end

  // MACROS AND WINDOW SELECTS
  for (genvar port = 0; port < PORTS; port++) begin : gen_port
    localparam int EVEN_BEAM = 2 * port;
    localparam int ODD_BEAM = 2 * port + 1;
    localparam bit HAS_ODD_BEAM = ODD_BEAM < NUM_BEAMS;

    logic        read_enable;
    logic [5:0]  read_address;
    logic [49:0] read_data;
    logic [7:0]  odd_delay;
    logic [23:0] odd_pair_data;
    logic        odd_pair_valid;
    logic        odd_pair_swap;

    if (HAS_ODD_BEAM) begin : gen_odd_delay
      assign odd_delay = delay_active[ODD_BEAM];
    end else begin : gen_no_odd_delay
      assign odd_delay = '0;
    end

    dbf_sram_64x64 #(
      .WIDTH (50)
    ) u_sram (
      .clk           (clk),
      .test_enable   (scan_en),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_word),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    dbf_window_select #(
      .HAS_ODD_BEAM (HAS_ODD_BEAM)
    ) u_window (
      .clk             (clk),
      .rst_n           (rst_n),
      .even_slot       (write_enable),
      .odd_slot        (odd_slot),
      .read_group      (read_group),
      .read_forced     (read_forced),
      .even_swap       (even_swap),
      .odd_swap        (odd_swap),
      .even_delay      (delay_active[EVEN_BEAM]),
      .odd_delay       (odd_delay),
      .read_enable     (read_enable),
      .read_address    (read_address),
      .read_data       (read_data),
      .even_pair_data  (tile_data[24*EVEN_BEAM +: 24]),
      .even_pair_valid (tile_valid[EVEN_BEAM]),
      .even_pair_swap  (tile_swap[EVEN_BEAM]),
      .odd_pair_data   (odd_pair_data),
      .odd_pair_valid  (odd_pair_valid),
      .odd_pair_swap   (odd_pair_swap)
    );

    if (HAS_ODD_BEAM) begin : gen_odd_out
      assign tile_data[24*ODD_BEAM +: 24] = odd_pair_data;
      assign tile_valid[ODD_BEAM] = odd_pair_valid;
      assign tile_swap[ODD_BEAM] = odd_pair_swap;
    end

    // ADDRESS CHECK
    // The macro gives no defined result when a read and a write meet on one word.
    always_ff @(posedge clk) begin
      if (rst_n && write_enable && read_enable) begin
        assert (read_address != write_address);
      end
    end
  end

endmodule
