// APB4 completer of the register file, with ID, STATUS, REVISION and the APB side of the core bridge.
module dbf_apb_regs
  import dbf_pkg::NUM_BEAMS;
  import dbf_pkg::REVISION;
(
  input  logic        pclk,
  input  logic        apb_rst_n,          // synchronized presetn

  // APB4
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // BRIDGE
  output logic        request,
  output logic [9:0]  hold_word,          // paddr[11:2]
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  output logic [3:0]  hold_strobe,
  input  logic        acknowledge,        // clk domain
  input  logic [31:0] response_data,      // clk domain, stable while acknowledge is high
  input  logic        response_error,
  input  logic        core_rst_n          // clk domain, the bridge's own reset
);

  localparam logic [31:0] ID_VALUE = {24'h0DBF01, 8'(NUM_BEAMS)};

  // REVISION
  // METAL, MAJOR and MINOR of the release. Each bit is a tie cell of its own, so that a
  // metal-only change can flip it.
  logic [11:0] revision;

  dbf_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // CROSSINGS
  logic acknowledge_seen;
  logic core_running_seen;
  logic core_reset_seen;

  dbf_sync2 u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  dbf_sync2 u_core_reset_sync (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_running_seen)
  );

  assign core_reset_seen = ~core_running_seen;

  // DECODE
  logic [9:0] word;
  logic       aligned;
  logic       select_id;
  logic       select_status;
  logic       select_revision;
  logic       select_ctrl;
  logic       select_swap_count;
  logic       select_shift;
  logic       select_clip;
  logic       select_delay;
  logic       select_coef;
  logic       select_local;
  logic       select_core;
  logic       write_refused;
  logic       local_error;

  assign word = paddr[11:2];
  assign aligned = (paddr[1:0] == 2'd0);
  assign select_id = aligned & (word == 10'h000);
  assign select_status = aligned & (word == 10'h001);
  assign select_revision = aligned & (word == 10'h006);
  assign select_ctrl = aligned & (word == 10'h002);
  assign select_swap_count = aligned & (word == 10'h003);
  assign select_shift = aligned & (word == 10'h004);
  assign select_clip = aligned & (word == 10'h005);
  assign select_delay = aligned & (word[9:4] == 6'h04) & (word[3:0] < 4'd12);
  assign select_coef = aligned & (word[9:4] >= 6'h08) & (word[9:4] < 6'h14) & (32'(word[3:2]) < NUM_BEAMS) & (word[1:0] != 2'd3);
  assign select_local = select_id | select_status | select_revision;
  assign select_core = select_ctrl | select_swap_count | select_shift | select_clip | select_delay | select_coef;
  assign write_refused = pwrite & (select_id | select_status | select_revision | select_swap_count);
  assign local_error = ~(select_local | select_core) | write_refused;

  // TRANSFER
  // Every response is registered, because the APB input and output budgets leave no time
  // for a path from paddr to the outputs. ID, STATUS and every local error are decoded in
  // the setup phase and answered in the first access cycle. A core-side access raises the
  // request once the acknowledge of the one before it is seen low, and is answered on the
  // pclk edge after the acknowledge, or the core reset, is seen.
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LAUNCH,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t      state;
  logic        start;                 // start of a transfer, seen in IDLE
  logic        local_answer;
  logic        launch;
  logic        finish;
  logic        pready_reg;
  logic        pslverr_reg;
  logic [31:0] prdata_reg;
  logic [31:0] local_data;

  // A transfer whose setup phase fell in the reset is taken up in its access phase and
  // answered one cycle later.
  assign start = psel;
  assign local_answer = select_local | local_error | (select_core & core_reset_seen);
  assign launch = (state == STATE_LAUNCH) & ~core_reset_seen & ~acknowledge_seen;
  assign finish = (state == STATE_WAIT) & (acknowledge_seen | core_reset_seen);

  always_comb begin
    local_data = '0;
    if (select_id && !pwrite) begin
      local_data = ID_VALUE;
    end
    if (select_status && !pwrite) begin
      local_data = {31'd0, core_reset_seen};
    end
    if (select_revision && !pwrite) begin
      local_data = {20'd0, revision};
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      state <= STATE_IDLE;
      request <= 1'b0;
      pready_reg <= 1'b0;
      pslverr_reg <= 1'b0;
      prdata_reg <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start && local_answer) begin
            state <= STATE_RESPOND;
            pready_reg <= 1'b1;
            pslverr_reg <= local_error | (select_core & core_reset_seen);
            prdata_reg <= (local_error || select_core) ? 32'd0 : local_data;
          end else if (start) begin
            state <= STATE_LAUNCH;
          end
        end
        STATE_LAUNCH: begin
          if (core_reset_seen) begin
            state <= STATE_RESPOND;
            pready_reg <= 1'b1;
            pslverr_reg <= 1'b1;
            prdata_reg <= '0;
          end else if (launch) begin
            state <= STATE_WAIT;
            request <= 1'b1;
          end
        end
        STATE_WAIT: begin
          // A core reset seen together with the acknowledge ends the access with PSLVERR.
          if (finish) begin
            state <= STATE_RESPOND;
            request <= 1'b0;
            pready_reg <= 1'b1;
            pslverr_reg <= core_reset_seen | response_error;
            prdata_reg <= (core_reset_seen || response_error || hold_write) ? 32'd0 : response_data;
          end
        end
        default: begin
          if (penable || !psel) begin
            state <= STATE_IDLE;
            pready_reg <= 1'b0;
            pslverr_reg <= 1'b0;
            prdata_reg <= '0;
          end
        end
      endcase
    end
  end

  // Address and data hold with no reset, so that an APB reset can't change them while the
  // core side captures them.
  always_ff @(posedge pclk) begin
    if (launch) begin
      hold_word <= word;
      hold_write <= pwrite;
      hold_wdata <= pwdata;
      hold_strobe <= pstrb;
    end
  end

  // RESPONSE
  assign pready = apb_rst_n & pready_reg;
  assign pslverr = apb_rst_n & pslverr_reg;
  assign prdata = prdata_reg;

endmodule
