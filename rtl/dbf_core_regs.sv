// Core-side registers: setting shadows, commit, swap and lock, and the register access engine.
module dbf_core_regs
  import dbf_pkg::NUM_BEAMS;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           sym_strobe,
  input  logic [NUM_BEAMS-1:0]           clip,

  // REGISTER ACCESS
  input  logic                           access_start,
  input  logic [9:0]                     access_word,
  input  logic                           access_write,
  input  logic [31:0]                    access_wdata,
  input  logic [3:0]                     access_strobe,
  output logic                           access_done,
  output logic [31:0]                    access_rdata,
  output logic                           access_error,

  // CONFIGURATION BUS REQUESTS
  output logic                           cfg_request,
  output logic                           cfg_request_write,
  output logic [3:0]                     cfg_request_tile,
  output logic [3:0]                     cfg_request_address,
  output logic [9:0]                     cfg_request_wdata,
  input  logic                           cfg_read_done,
  input  logic [9:0]                     cfg_read_data,

  // SETTINGS
  output logic [12*8*NUM_BEAMS-1:0]      delay_shadow,
  output logic [3*NUM_BEAMS-1:0]         shift_shadow,
  output logic                           swap_pulse
);

  localparam int SUBARRAYS = 12;
  localparam logic [7:0] MAX_DELAY = 8'd240;
  localparam logic [2:0] MAX_SHIFT = 3'd4;
  localparam logic [4:0] LOCK_CYCLES = 5'd23;   // lock ends on S + 25

  // STROBE, COMMIT AND LOCK
  // The strobe register sits at the south edge. A strobe with a commit pending swaps on
  // the edge after it is sampled, and the lock holds until 24 edges later.
  logic        strobe_sampled;
  logic        commit_pending;
  logic        lock_active;
  logic [4:0]  lock_count;
  logic [15:0] swap_count;
  logic        locked;
  logic        swap_now;
  logic        commit_write;
  logic        strobe_flag;

  assign locked = commit_pending | lock_active;
  assign swap_now = strobe_sampled & commit_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_sampled <= 1'b0;
      commit_pending <= 1'b0;
      lock_active <= 1'b0;
      lock_count <= '0;
      swap_count <= '0;
      swap_pulse <= 1'b0;
    end else begin
      strobe_sampled <= sym_strobe;
      swap_pulse <= swap_now;
      if (swap_now) begin
        commit_pending <= 1'b0;
        lock_active <= 1'b1;
        lock_count <= LOCK_CYCLES;
        swap_count <= swap_count + 16'd1;
      end else begin
        if (commit_write) begin
          commit_pending <= 1'b1;
        end
        if (lock_active) begin
          if (lock_count == '0) begin
            lock_active <= 1'b0;
          end else begin
            lock_count <= lock_count - 5'd1;
          end
        end
      end
    end
  end

  // ACCESS ENGINE
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_EXECUTE,
    STATE_COEF_WAIT,
    STATE_COEF_CHECK
  } state_t;

  state_t     state;
  logic       select_ctrl;
  logic       select_swap_count;
  logic       select_clip;
  logic       select_shift;
  logic       select_delay;
  logic       select_coef;
  logic       select_setting;
  logic [3:0] subarray;
  logic [1:0] coef_beam;
  logic [1:0] coef_index;
  logic [9:0] coef_old;
  logic [NUM_BEAMS-1:0] clip_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (access_start) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          state <= STATE_EXECUTE;
        end
        STATE_EXECUTE: begin
          if (select_coef && !(access_write && locked)) begin
            state <= STATE_COEF_WAIT;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_COEF_WAIT: begin
          if (cfg_read_done) begin
            state <= STATE_COEF_CHECK;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // DECODE
  // Word addresses: CTRL 0x002, SWAP_COUNT 0x003, SHIFT 0x004, CLIP 0x005, DELAY 0x040 + i
  // and COEF 0x080 + 16i + 4b + k.
  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      select_ctrl <= (access_word == 10'h002);
      select_swap_count <= (access_word == 10'h003);
      select_shift <= (access_word == 10'h004);
      select_clip <= (access_word == 10'h005);
      select_delay <= (access_word[9:4] == 6'h04) & (access_word[3:0] < 4'd12);
      select_coef <= (access_word[9:4] >= 6'h08) & (access_word[9:4] < 6'h14) & (32'(access_word[3:2]) < NUM_BEAMS) & (access_word[1:0] != 2'd3);
      subarray <= (access_word[9:4] == 6'h04) ? access_word[3:0] : 4'(access_word[9:4] - 6'h08);
      coef_beam <= access_word[3:2];
      coef_index <= access_word[1:0];
    end
  end

  assign select_setting = select_ctrl | select_shift | select_delay | select_coef;

  // SHIFT AND DELAY VALUES
  logic [8*NUM_BEAMS-1:0] delay_old;
  logic [8*NUM_BEAMS-1:0] delay_new;
  logic [3*NUM_BEAMS-1:0] shift_new;
  logic                   delay_illegal;
  logic                   shift_illegal;
  logic [31:0]            delay_read;
  logic [31:0]            shift_read;

  always_comb begin
    delay_old = '0;
    for (int index = 0; index < SUBARRAYS; index++) begin
      if (subarray == 4'(index)) begin
        delay_old = delay_shadow[8*NUM_BEAMS*index +: 8*NUM_BEAMS];
      end
    end
  end

  always_comb begin
    delay_illegal = 1'b0;
    shift_illegal = 1'b0;
    delay_read = '0;
    shift_read = '0;
    for (int beam = 0; beam < NUM_BEAMS; beam++) begin
      delay_new[8*beam +: 8] = access_strobe[beam] ? access_wdata[8*beam +: 8] : delay_old[8*beam +: 8];
      shift_new[3*beam +: 3] = access_strobe[beam] ? access_wdata[8*beam +: 3] : shift_shadow[3*beam +: 3];
      delay_illegal = delay_illegal | (delay_new[8*beam +: 8] > MAX_DELAY);
      shift_illegal = shift_illegal | (shift_new[3*beam +: 3] > MAX_SHIFT);
      delay_read[8*beam +: 8] = delay_old[8*beam +: 8];
      shift_read[8*beam +: 3] = shift_shadow[3*beam +: 3];
    end
  end

  // COEFFICIENT VALUES
  // Code 0x200 is refused in every field and a negative code in a2 and a4.
  logic [9:0] coef_new;
  logic       coef_illegal;

  assign coef_new = {access_strobe[1] ? access_wdata[9:8] : coef_old[9:8], access_strobe[0] ? access_wdata[7:0] : coef_old[7:0]};
  assign coef_illegal = (coef_new == 10'h200) | ((coef_index != 2'd0) & coef_new[9]);

  always_ff @(posedge clk) begin
    if (state == STATE_COEF_WAIT && cfg_read_done) begin
      coef_old <= cfg_read_data;
    end
  end

  // WRITES
  logic execute;
  logic write_refused;
  logic delay_write;
  logic shift_write;

  assign execute = (state == STATE_EXECUTE);
  assign write_refused = access_write & locked & select_setting;
  assign delay_write = execute & access_write & select_delay & ~locked & ~delay_illegal;
  assign shift_write = execute & access_write & select_shift & ~locked & ~shift_illegal;
  assign commit_write = execute & access_write & select_ctrl & ~locked & access_strobe[0] & access_wdata[0];

  assign cfg_request = (execute & select_coef & ~write_refused) | ((state == STATE_COEF_CHECK) & access_write & ~coef_illegal);
  assign cfg_request_write = (state == STATE_COEF_CHECK);
  assign cfg_request_tile = subarray;
  assign cfg_request_address = {coef_beam, coef_index};
  assign cfg_request_wdata = coef_new;

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_rdata <= '0;
      access_error <= 1'b0;
    end else begin
      access_done <= 1'b0;
      if (execute && !(select_coef && !write_refused)) begin
        access_done <= 1'b1;
        access_rdata <= '0;
        access_error <= 1'b0;
        if (write_refused || !(select_setting || select_swap_count || select_clip)) begin
          access_error <= 1'b1;
        end else if (access_write) begin
          access_error <= (select_delay & delay_illegal) | (select_shift & shift_illegal) | select_swap_count;
        end else if (select_ctrl) begin
          access_rdata <= {29'd0, strobe_flag, locked, commit_pending};
        end else if (select_swap_count) begin
          access_rdata <= {16'd0, swap_count};
        end else if (select_clip) begin
          access_rdata <= 32'(clip_flags);
        end else if (select_shift) begin
          access_rdata <= shift_read;
        end else begin
          access_rdata <= delay_read;
        end
      end
      if (state == STATE_COEF_CHECK) begin
        access_done <= 1'b1;
        access_rdata <= access_write ? '0 : {22'd0, coef_old};
        access_error <= access_write & coef_illegal;
      end
    end
  end

  // CLIP FLAGS
  // A flag is status, not a shadow, so its clear is taken while LOCKED. A clip in the
  // clearing cycle sets the flag again, so no clip is lost.
  logic [NUM_BEAMS-1:0] clip_clear;

  assign clip_clear = (execute & access_write & select_clip & access_strobe[0]) ? access_wdata[NUM_BEAMS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_flags <= '0;
    end else begin
      clip_flags <= (clip_flags & ~clip_clear) | clip;
    end
  end

  // STROBE FLAG
  // Set on the edge after a strobe is sampled, with the swap that it makes. A CTRL write while
  // LOCKED is refused whole, so it clears nothing.
  logic strobe_clear;

  assign strobe_clear = execute & access_write & select_ctrl & ~locked & access_strobe[0] & access_wdata[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_flag <= 1'b0;
    end else begin
      strobe_flag <= (strobe_flag & ~strobe_clear) | strobe_sampled;
    end
  end

  // SHADOWS
  // Each bank sits behind its own clock gate. The core reset opens every gate, so the
  // synchronous reset reaches the registers.
  for (genvar index = 0; index < SUBARRAYS; index++) begin : gen_delay_shadow
    logic                   delay_gated_clk;
    logic [8*NUM_BEAMS-1:0] delay_bank;

    dbf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((delay_write & (subarray == 4'(index))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (delay_gated_clk)
    );

    always_ff @(posedge delay_gated_clk) begin
      if (!rst_n) begin
        delay_bank <= '0;
      end else begin
        delay_bank <= delay_new;
      end
    end

    assign delay_shadow[8*NUM_BEAMS*index +: 8*NUM_BEAMS] = delay_bank;
  end

  logic shift_gated_clk;

  dbf_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_gated_clk)
  );

  always_ff @(posedge shift_gated_clk) begin
    if (!rst_n) begin
      shift_shadow <= '0;
    end else begin
      shift_shadow <= shift_new;
    end
  end

endmodule
