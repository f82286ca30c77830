// Read port of one delay-line macro, with the window and pair registers of its two beams.
module dbf_window_select #(
  parameter bit HAS_ODD_BEAM = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,

  // READ SLOTS
  input  logic        even_slot,        // even beam's address is formed in this cycle
  input  logic        odd_slot,         // odd beam's address is formed in this cycle
  input  logic [5:0]  read_group,
  input  logic        read_forced,      // group still inside the fill
  input  logic        even_swap,
  input  logic        odd_swap,
  input  logic [7:0]  even_delay,
  input  logic [7:0]  odd_delay,

  // MACRO
  output logic        read_enable,      // low for reads that the fill forces to zero
  output logic [5:0]  read_address,
  input  logic [49:0] read_data,

  // TILE
  output logic [23:0] even_pair_data,
  output logic        even_pair_valid,
  output logic        even_pair_swap,
  output logic [23:0] odd_pair_data,
  output logic        odd_pair_valid,
  output logic        odd_pair_swap
);

  // ADDRESS STAGE
  logic       address_live;
  logic       slot_live;
  logic [7:0] slot_delay;
  logic [1:0] address_offset;
  logic       address_odd;
  logic       address_forced;
  logic       address_swap;

  assign slot_live = even_slot | (HAS_ODD_BEAM & odd_slot);
  assign slot_delay = even_slot ? even_delay : odd_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_live <= 1'b0;
      read_address <= '0;
      address_offset <= '0;
      address_odd <= 1'b0;
      address_forced <= 1'b1;
      address_swap <= 1'b0;
    end else begin
      address_live <= slot_live;
      read_address <= read_group - slot_delay[7:2];
      address_offset <= slot_delay[1:0];
      address_odd <= ~even_slot;
      address_forced <= read_forced;
      address_swap <= even_slot ? even_swap : odd_swap;
    end
  end

  // The macro's read clock stops with its enable, so reads whose data the fill discards
  // are not made.
  assign read_enable = address_live & ~address_forced;

  // READ STAGE
  // These copy the address stage on the edge that the macro takes the address, so that
  // they line up with its read data in the next cycle.
  logic       data_live;
  logic [1:0] data_offset;
  logic       data_odd;
  logic       data_forced;
  logic       data_swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_live <= 1'b0;
      data_offset <= '0;
      data_odd <= 1'b0;
      data_forced <= 1'b1;
      data_swap <= 1'b0;
    end else begin
      data_live <= address_live;
      data_offset <= address_offset;
      data_odd <= address_odd;
      data_forced <= address_forced;
      data_swap <= address_swap;
    end
  end

  // WINDOW
  // The window is the word just read above the three newest samples of the word that
  // the same beam read before. Sample 0 of the window is never selected.
  logic [49:0] word;
  logic [37:0] even_previous;           // samples 1 to 3 and both pair valid bits
  logic [37:0] odd_previous;
  logic [37:0] previous;
  logic [95:0] window;
  logic [3:0]  window_pair_valid;
  logic [47:0] window_next;
  logic [1:0]  window_valid_next;

  assign word = data_forced ? '0 : read_data;
  assign previous = data_odd ? odd_previous : even_previous;
  assign window = {word[47:0], previous[35:0], 12'd0};
  assign window_pair_valid = {word[49:48], previous[37:36]};
  assign window_next = window[12 * (3'd4 - 3'(data_offset)) +: 48];

  always_comb begin
    case (data_offset)
      2'd0: window_valid_next = {window_pair_valid[3], window_pair_valid[2]};
      2'd1: window_valid_next = {window_pair_valid[3] & window_pair_valid[2], window_pair_valid[2] & window_pair_valid[1]};
      2'd2: window_valid_next = {window_pair_valid[2], window_pair_valid[1]};
      default: window_valid_next = {window_pair_valid[2] & window_pair_valid[1], window_pair_valid[1] & window_pair_valid[0]};
    endcase
  end

  logic        even_load;
  logic        odd_load;
  logic [47:0] even_window;
  logic [1:0]  even_window_valid;
  logic        even_window_swap;
  logic [47:0] odd_window;
  logic [1:0]  odd_window_valid;
  logic        odd_window_swap;

  assign even_load = data_live & ~data_odd;
  assign odd_load = HAS_ODD_BEAM & data_live & data_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_window <= '0;
      even_window_valid <= '0;
      even_window_swap <= 1'b0;
      even_previous <= '0;
    end else if (even_load) begin
      even_window <= window_next;
      even_window_valid <= window_valid_next;
      even_window_swap <= data_swap;
      even_previous <= {word[49:48], word[47:12]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_window <= '0;
      odd_window_valid <= '0;
      odd_window_swap <= 1'b0;
      odd_previous <= '0;
    end else if (odd_load) begin
      odd_window <= window_next;
      odd_window_valid <= window_valid_next;
      odd_window_swap <= data_swap;
      odd_previous <= {word[49:48], word[47:12]};
    end
  end

  // PAIRS
  // The older pair leaves on the edge after the window loads and the newer pair one edge
  // later. The swap flag goes with the older pair only.
  logic even_window_fresh;
  logic odd_window_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_window_fresh <= 1'b0;
      odd_window_fresh <= 1'b0;
      even_pair_data <= '0;
      even_pair_valid <= 1'b0;
      even_pair_swap <= 1'b0;
      odd_pair_data <= '0;
      odd_pair_valid <= 1'b0;
      odd_pair_swap <= 1'b0;
    end else begin
      even_window_fresh <= even_load;
      odd_window_fresh <= odd_load;
      even_pair_data <= even_window_fresh ? even_window[23:0] : even_window[47:24];
      even_pair_valid <= even_window_fresh ? even_window_valid[0] : even_window_valid[1];
      even_pair_swap <= even_window_fresh & even_window_swap;
      odd_pair_data <= odd_window_fresh ? odd_window[23:0] : odd_window[47:24];
      odd_pair_valid <= odd_window_fresh ? odd_window_valid[0] : odd_window_valid[1];
      odd_pair_swap <= odd_window_fresh & odd_window_swap;
    end
  end

endmodule
