package dbf_model_pkg;

  // SIZES
  // The two-beam derivative is built with DBF_TWO_BEAMS defined, and reads release 3.1.
`ifdef DBF_TWO_BEAMS
  localparam int NUM_BEAMS = 2;
  localparam logic [31:0] ID_VALUE = 32'h0DBF0102;
  localparam int REVISION_MINOR = 1;
`else
  localparam int NUM_BEAMS = 4;
  localparam logic [31:0] ID_VALUE = 32'h0DBF0104;
  localparam int REVISION_MINOR = 0;
`endif
  localparam int REVISION_MAJOR = 3;
  localparam int REVISION_METAL = 0;
  localparam int MAP_BEAMS = 4;                // beam fields in the register map
  localparam int NUM_SUBARRAYS = 12;
  localparam int NUM_COEFS = 3;
  localparam int MAX_DELAY = 240;
  localparam int MAX_SHIFT = 4;
  localparam int FILL_GROUPS = 63;             // groups 0 to 62 read as zeros, not valid
  localparam logic [31:0] BEAM_BITS = (32'(1) << NUM_BEAMS) - 1;
  localparam logic [31:0] REVISION_VALUE = {20'd0, 4'(REVISION_METAL), 4'(REVISION_MAJOR), 4'(REVISION_MINOR)};

  // TIMING, IN EDGES AFTER R
  // The pipeline may still move by a cycle, so every edge number lives here.
  localparam int FIRST_PAIR_EDGE = 4;          // pair j sampled on R + 4 + j
  localparam int EGRESS_EDGE = 24;             // output pair p of beams 0 and 2 on R + 24 + p
  localparam int ODD_BEAM_LAG = 1;             // beams 1 and 3 one edge later
  localparam int SWAP_READ_EDGE = 4;           // g0 = ceil((S - R - 4) / 2)
  localparam int COMMIT_CLEAR_EDGE = 1;        // commit clears and counter counts on S + 1
  localparam int LOCK_RELEASE_EDGE = 25;       // lock released on S + 25
  localparam int GROUP_READY_EDGE = FIRST_PAIR_EDGE + 1;  // both pairs of word g sampled by R + 5 + 2g
  localparam int UNIT_RELEASE_EDGE = 3;        // units leave reset on R + 3
  localparam int STROBE_FIRST_EDGE = 4;        // first edge whose strobe sets STROBE

  // CTRL FIELDS
  localparam int CTRL_COMMIT = 0;
  localparam int CTRL_LOCKED = 1;
  localparam int CTRL_STROBE = 2;
  localparam logic [31:0] STROBE_BIT = 32'(1) << CTRL_STROBE;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_SWAP_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_SHIFT = 12'h010;
  localparam logic [11:0] ADDR_CLIP = 12'h014;
  localparam logic [11:0] ADDR_REVISION = 12'h018;
  localparam logic [11:0] ADDR_DELAY = 12'h100;
  localparam logic [11:0] ADDR_COEF = 12'h200;

  localparam int HISTORY_PAIRS = 512;
  localparam int EXPECT_DEPTH = 64;

  function automatic logic [11:0] delay_address(int subarray);
    return ADDR_DELAY + 12'(4 * subarray);
  endfunction

  function automatic logic [11:0] coef_address(int subarray, int beam, int coef);
    return ADDR_COEF + 12'(64 * subarray + 16 * beam + 4 * coef);
  endfunction

  // A beam that the build has, for tests written for four beams
  function automatic int live_beam(int beam);
    return beam % NUM_BEAMS;
  endfunction

  // DELAY or SHIFT as read back, with the bytes of beams that the build lacks at zero
  function automatic logic [31:0] live_fields(logic [31:0] value);
    for (int b = NUM_BEAMS; b < MAP_BEAMS; b++)
      value[8*b +: 8] = 8'd0;
    return value;
  endfunction

  // ARITHMETIC
  function automatic int round_product(int coef, int state);
    longint product;
    product = longint'(coef) * longint'(state);
    return int'((product + 256) >>> 9);
  endfunction

  function automatic int saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return int'(high);
    if (value < low)
      return int'(low);
    return int'(value);
  endfunction

  function automatic int sign_extend(logic [31:0] value, int bits);
    logic [31:0] mask;
    mask = 32'hFFFF_FFFF << bits;
    if (value[bits-1])
      return int'(value | mask);
    return int'(value & ~mask);
  endfunction

  function automatic int scale(int sum, int shift);
    int half;
    half = (shift == 0) ? 0 : (1 << (shift - 1));
    return (sum + half) >>> shift;
  endfunction

  function automatic int combine(int sum, int shift);
    return saturate(longint'(scale(sum, shift)), 16);
  endfunction

  function automatic bit clips(int sum, int shift);
    return scale(sum, shift) != combine(sum, shift);
  endfunction

  // ADDRESS DECODE
  typedef enum int {REG_NONE, REG_ID, REG_STATUS, REG_CTRL, REG_SWAP_COUNT, REG_SHIFT, REG_CLIP, REG_REVISION, REG_DELAY, REG_COEF} register_kind_t;

  function automatic register_kind_t decode(logic [11:0] address, output int subarray, output int beam, output int coef);
    int offset;
    subarray = 0;
    beam = 0;
    coef = 0;
    if (address[1:0] != 2'b00)
      return REG_NONE;
    case (address)
      ADDR_ID: return REG_ID;
      ADDR_STATUS: return REG_STATUS;
      ADDR_CTRL: return REG_CTRL;
      ADDR_SWAP_COUNT: return REG_SWAP_COUNT;
      ADDR_SHIFT: return REG_SHIFT;
      ADDR_CLIP: return REG_CLIP;
      ADDR_REVISION: return REG_REVISION;
      default: ;
    endcase
    if (address >= ADDR_DELAY && address < ADDR_DELAY + 4 * NUM_SUBARRAYS) begin
      subarray = int'(address - ADDR_DELAY) / 4;
      return REG_DELAY;
    end
    if (address >= ADDR_COEF && address < ADDR_COEF + 64 * NUM_SUBARRAYS) begin
      offset = int'(address - ADDR_COEF);
      subarray = offset / 64;
      beam = (offset % 64) / 16;
      coef = (offset % 16) / 4;
      if (coef < NUM_COEFS && beam < NUM_BEAMS)
        return REG_COEF;
    end
    return REG_NONE;
  endfunction

  function automatic bit is_core_register(register_kind_t kind);
    return kind inside {REG_CTRL, REG_SWAP_COUNT, REG_SHIFT, REG_CLIP, REG_DELAY, REG_COEF};
  endfunction

  // INGRESS HISTORY
  // Shared by every candidate model, since all of them see the same ports.
  class dbf_ingress;
    int sample[NUM_SUBARRAYS][2*HISTORY_PAIRS];
    bit pair_valid[NUM_SUBARRAYS][HISTORY_PAIRS];

    function new();
      foreach (sample[i, n])
        sample[i][n] = 0;
      foreach (pair_valid[i, j])
        pair_valid[i][j] = 1'b0;
    endfunction

    function void put(int pair, logic [287:0] data, logic [11:0] valid);
      int slot;
      slot = pair % HISTORY_PAIRS;
      for (int i = 0; i < NUM_SUBARRAYS; i++) begin
        pair_valid[i][slot] = valid[i];
        sample[i][2*slot] = valid[i] ? sign_extend(32'(data[24*i +: 12]), 12) : 0;
        sample[i][2*slot+1] = valid[i] ? sign_extend(32'(data[24*i+12 +: 12]), 12) : 0;
      end
    endfunction
  endclass

  // MODEL
  class dbf_model;
    dbf_ingress ingress;

    int release_edge;                 // edge R
    bit running;

    // register file
    int delay_shadow[NUM_SUBARRAYS][NUM_BEAMS];
    int coef_shadow[NUM_SUBARRAYS][NUM_BEAMS][NUM_COEFS];
    int shift_shadow[NUM_BEAMS];
    bit commit;
    bit locked;
    int lock_release;
    int count_edge;
    int swap_count;
    logic [NUM_BEAMS-1:0] clip_flags;
    bit strobe_flag;
    bit strobe_seen;                  // strobe sampled on the last edge, sets STROBE on this one

    // active and next settings
    int delay_active[NUM_SUBARRAYS][NUM_BEAMS];
    int coef_active[NUM_SUBARRAYS][NUM_BEAMS][NUM_COEFS];
    int shift_active[NUM_BEAMS];
    int delay_next[NUM_SUBARRAYS][NUM_BEAMS];
    int coef_next[NUM_SUBARRAYS][NUM_BEAMS][NUM_COEFS];
    int shift_next[NUM_BEAMS];
    bit swap_pending;
    int swap_group;

    // delay line and tile state
    int previous_word[NUM_SUBARRAYS][NUM_BEAMS][4];
    bit previous_valid[NUM_SUBARRAYS][NUM_BEAMS][2];
    int x_last[NUM_SUBARRAYS][NUM_BEAMS];
    int u_last[NUM_SUBARRAYS][NUM_BEAMS];
    int v_history[NUM_SUBARRAYS][NUM_BEAMS][2];
    int y_history[NUM_SUBARRAYS][NUM_BEAMS][4];
    bit window_valid_history[NUM_SUBARRAYS][NUM_BEAMS][2];

    // expected egress, by output pair
    logic [31:0] expect_data[NUM_BEAMS][EXPECT_DEPTH];
    bit expect_valid[NUM_BEAMS][EXPECT_DEPTH];
    bit expect_clip[NUM_BEAMS][EXPECT_DEPTH];
    int groups_done;

    // what this candidate did with the open register access
    bit access_applied;
    bit access_error;
    logic [31:0] access_rdata;
    int access_edge;

    // identity of the datapath history, for merging candidates
    longint signature;

    function new(dbf_ingress history);
      ingress = history;
      access_applied = 1'b0;
      access_error = 1'b0;
      access_rdata = '0;
      access_edge = 0;
      clear();
    endfunction

    // Everything that the core reset clears. The access fields stay, since
    // the bridge's read-hold register has no reset.
    function void clear();
      running = 1'b0;
      release_edge = 0;
      foreach (delay_shadow[i, b]) begin
        delay_shadow[i][b] = 0;
        delay_active[i][b] = 0;
        delay_next[i][b] = 0;
        x_last[i][b] = 0;
        u_last[i][b] = 0;
        v_history[i][b][0] = 0;
        v_history[i][b][1] = 0;
        for (int k = 0; k < NUM_COEFS; k++) begin
          coef_shadow[i][b][k] = 0;
          coef_active[i][b][k] = 0;
          coef_next[i][b][k] = 0;
        end
        for (int m = 0; m < 4; m++) begin
          previous_word[i][b][m] = 0;
          y_history[i][b][m] = 0;
        end
        previous_valid[i][b][0] = 1'b0;
        previous_valid[i][b][1] = 1'b0;
        window_valid_history[i][b][0] = 1'b0;
        window_valid_history[i][b][1] = 1'b0;
      end
      foreach (shift_shadow[b]) begin
        shift_shadow[b] = 0;
        shift_active[b] = 0;
        shift_next[b] = 0;
      end
      foreach (expect_data[b, p]) begin
        expect_data[b][p] = '0;
        expect_valid[b][p] = 1'b0;
        expect_clip[b][p] = 1'b0;
      end
      clip_flags = '0;
      strobe_flag = 1'b0;
      strobe_seen = 1'b0;
      commit = 1'b0;
      locked = 1'b0;
      lock_release = 0;
      count_edge = -1;
      swap_count = 0;
      swap_pending = 1'b0;
      swap_group = 0;
      groups_done = 0;
      signature = 0;
    endfunction

    function dbf_model copy();
      dbf_model other;
      other = new(ingress);
      other.release_edge = release_edge;
      other.running = running;
      other.delay_shadow = delay_shadow;
      other.coef_shadow = coef_shadow;
      other.shift_shadow = shift_shadow;
      other.commit = commit;
      other.locked = locked;
      other.lock_release = lock_release;
      other.count_edge = count_edge;
      other.swap_count = swap_count;
      other.clip_flags = clip_flags;
      other.strobe_flag = strobe_flag;
      other.strobe_seen = strobe_seen;
      other.delay_active = delay_active;
      other.coef_active = coef_active;
      other.shift_active = shift_active;
      other.delay_next = delay_next;
      other.coef_next = coef_next;
      other.shift_next = shift_next;
      other.swap_pending = swap_pending;
      other.swap_group = swap_group;
      other.previous_word = previous_word;
      other.previous_valid = previous_valid;
      other.x_last = x_last;
      other.u_last = u_last;
      other.v_history = v_history;
      other.y_history = y_history;
      other.window_valid_history = window_valid_history;
      other.expect_data = expect_data;
      other.expect_valid = expect_valid;
      other.expect_clip = expect_clip;
      other.groups_done = groups_done;
      other.access_applied = access_applied;
      other.access_error = access_error;
      other.access_rdata = access_rdata;
      other.access_edge = access_edge;
      other.signature = signature;
      return other;
    endfunction

    // Two candidates with equal registers and the same swap history have
    // the same datapath state, so the signature stands in for it.
    function bit same_as(dbf_model other);
      if (signature != other.signature || running != other.running || release_edge != other.release_edge)
        return 1'b0;
      if (commit != other.commit || locked != other.locked || swap_count != other.swap_count)
        return 1'b0;
      if (clip_flags != other.clip_flags)
        return 1'b0;
      if (strobe_flag != other.strobe_flag || strobe_seen != other.strobe_seen)
        return 1'b0;
      if (locked && lock_release != other.lock_release)
        return 1'b0;
      if (count_edge != other.count_edge && (count_edge >= 0 || other.count_edge >= 0))
        return 1'b0;
      if (swap_pending != other.swap_pending || (swap_pending && swap_group != other.swap_group))
        return 1'b0;
      if (access_applied != other.access_applied || access_error != other.access_error || access_rdata != other.access_rdata)
        return 1'b0;
      foreach (shift_shadow[b])
        if (shift_shadow[b] != other.shift_shadow[b])
          return 1'b0;
      foreach (delay_shadow[i, b]) begin
        if (delay_shadow[i][b] != other.delay_shadow[i][b])
          return 1'b0;
        for (int k = 0; k < NUM_COEFS; k++)
          if (coef_shadow[i][b][k] != other.coef_shadow[i][b][k])
            return 1'b0;
      end
      return 1'b1;
    endfunction

    function void start(int edge_r);
      clear();
      running = 1'b1;
      release_edge = edge_r;
    endfunction

    // REGISTER FILE
    function logic [31:0] read_register(register_kind_t kind, int subarray, int beam, int coef);
      logic [31:0] value;
      value = '0;
      case (kind)
        REG_CTRL: begin
          value[CTRL_COMMIT] = commit;
          value[CTRL_LOCKED] = locked;
          value[CTRL_STROBE] = strobe_flag;
        end
        REG_SWAP_COUNT: value = 32'(swap_count & 16'hFFFF);
        REG_CLIP: value = 32'(clip_flags);
        REG_SHIFT:
          for (int b = 0; b < NUM_BEAMS; b++)
            value[8*b +: 3] = 3'(shift_shadow[b]);
        REG_DELAY:
          for (int b = 0; b < NUM_BEAMS; b++)
            value[8*b +: 8] = 8'(delay_shadow[subarray][b]);
        REG_COEF: value[9:0] = 10'(coef_shadow[subarray][beam][coef]);
        default: value = '0;
      endcase
      return value;
    endfunction

    // Returns 1 for PSLVERR. Nothing changes on an error.
    function bit write_register(register_kind_t kind, int subarray, int beam, int coef, logic [31:0] wdata, logic [3:0] strobe);
      logic [31:0] mask;
      logic [31:0] value;
      int code;
      for (int byte_index = 0; byte_index < 4; byte_index++)
        mask[8*byte_index +: 8] = {8{strobe[byte_index]}};
      if (kind == REG_SWAP_COUNT || !is_core_register(kind))
        return 1'b1;

      // CLIP is status, so it takes its clear while locked
      if (kind == REG_CLIP) begin
        if (strobe[0])
          clip_flags = clip_flags & ~wdata[NUM_BEAMS-1:0];
        return 1'b0;
      end
      if (locked)
        return 1'b1;
      value = (read_register(kind, subarray, beam, coef) & ~mask) | (wdata & mask);
      case (kind)
        REG_CTRL: begin
          if (value[CTRL_COMMIT]) begin
            commit = 1'b1;
            locked = 1'b1;
          end
          if (strobe[0] && wdata[CTRL_STROBE])
            strobe_flag = 1'b0;
        end
        REG_SHIFT: begin
          for (int b = 0; b < NUM_BEAMS; b++)
            if (value[8*b +: 3] > MAX_SHIFT)
              return 1'b1;
          for (int b = 0; b < NUM_BEAMS; b++)
            shift_shadow[b] = int'(value[8*b +: 3]);
        end
        REG_DELAY: begin
          for (int b = 0; b < NUM_BEAMS; b++)
            if (value[8*b +: 8] > MAX_DELAY)
              return 1'b1;
          for (int b = 0; b < NUM_BEAMS; b++)
            delay_shadow[subarray][b] = int'(value[8*b +: 8]);
        end
        REG_COEF: begin
          code = sign_extend(32'(value[9:0]), 10);
          if (code == -512 || (coef > 0 && code < 0))
            return 1'b1;
          coef_shadow[subarray][beam][coef] = code;
        end
        default: return 1'b1;
      endcase
      return 1'b0;
    endfunction

    function void apply_access(int at_edge, bit write, logic [11:0] address, logic [31:0] wdata, logic [3:0] strobe);
      register_kind_t kind;
      int subarray;
      int beam;
      int coef;
      kind = decode(address, subarray, beam, coef);
      access_applied = 1'b1;
      access_edge = at_edge;
      access_rdata = '0;
      if (write) begin
        access_error = write_register(kind, subarray, beam, coef, wdata, strobe);
      end else begin
        access_error = !is_core_register(kind);
        if (!access_error)
          access_rdata = read_register(kind, subarray, beam, coef);
      end
    endfunction

    // CORE EDGE
    function void step(int edge_number, bit strobe);
      int t;
      if (!running)
        return;
      t = edge_number - release_edge;

      if (locked && !commit && edge_number >= lock_release)
        locked = 1'b0;
      if (count_edge >= 0 && edge_number >= count_edge) begin
        commit = 1'b0;
        swap_count = (swap_count + 1) & 16'hFFFF;
        count_edge = -1;
      end

      // STROBE rises on the edge after the strobe, with the swap
      if (strobe_seen)
        strobe_flag = 1'b1;
      strobe_seen = strobe && t >= STROBE_FIRST_EDGE;

      if (strobe && commit && count_edge < 0 && t >= 0) begin
        swap_group = (t - SWAP_READ_EDGE + 1) >>> 1;
        if (swap_group < 0)
          swap_group = 0;
        swap_pending = 1'b1;
        delay_next = delay_shadow;
        coef_next = coef_shadow;
        shift_next = shift_shadow;
        count_edge = edge_number + COMMIT_CLEAR_EDGE;
        lock_release = edge_number + LOCK_RELEASE_EDGE;
        signature = signature * 1000003 + longint'(swap_group) * 7919 + 1;
      end

      if (t >= GROUP_READY_EDGE && ((t - GROUP_READY_EDGE) % 2) == 0)
        compute_group((t - GROUP_READY_EDGE) / 2);

      // A clear applied after the previous edge loses to a clip on this one.
      for (int b = 0; b < NUM_BEAMS; b++) begin
        int pair;
        pair = egress_pair(edge_number, b);
        if (pair >= 0 && pair < 2 * groups_done && expect_clip[b][pair % EXPECT_DEPTH])
          clip_flags[b] = 1'b1;
      end
    endfunction

    // DATAPATH FOR ONE GROUP
    function void compute_group(int group);
      int word_index;
      int q;
      int r;
      int current[4];
      bit current_valid[2];
      int window[8];
      bit window_pair_valid[4];
      int x[4];
      bit pair_in_valid[2];
      int big_x;
      int u;
      int v;
      int w;
      int y;
      int a;
      int a2;
      int a4;
      int tile_out[4];
      bit tile_valid[2];
      int sum[4];
      bit beam_valid[2];
      int egress[4];
      int slot;

      if (swap_pending && group >= swap_group) begin
        delay_active = delay_next;
        coef_active = coef_next;
        shift_active = shift_next;
        swap_pending = 1'b0;
      end

      for (int b = 0; b < NUM_BEAMS; b++) begin
        for (int m = 0; m < 4; m++)
          sum[m] = 0;
        beam_valid[0] = 1'b1;
        beam_valid[1] = 1'b1;

        for (int i = 0; i < NUM_SUBARRAYS; i++) begin
          // window select
          q = delay_active[i][b] / 4;
          r = delay_active[i][b] % 4;
          if (group < FILL_GROUPS) begin
            for (int m = 0; m < 4; m++)
              current[m] = 0;
            current_valid[0] = 1'b0;
            current_valid[1] = 1'b0;
          end else begin
            word_index = group - q;
            for (int m = 0; m < 4; m++)
              current[m] = ingress.sample[i][(4 * word_index + m) % (2 * HISTORY_PAIRS)];
            current_valid[0] = ingress.pair_valid[i][(2 * word_index) % HISTORY_PAIRS];
            current_valid[1] = ingress.pair_valid[i][(2 * word_index + 1) % HISTORY_PAIRS];
          end
          for (int m = 0; m < 4; m++) begin
            window[m] = previous_word[i][b][m];
            window[4 + m] = current[m];
          end
          window_pair_valid[0] = previous_valid[i][b][0];
          window_pair_valid[1] = previous_valid[i][b][1];
          window_pair_valid[2] = current_valid[0];
          window_pair_valid[3] = current_valid[1];
          for (int m = 0; m < 4; m++)
            x[m] = window[4 + m - r];
          for (int h = 0; h < 2; h++)
            pair_in_valid[h] = window_pair_valid[(4 + 2 * h - r) / 2] && window_pair_valid[(5 + 2 * h - r) / 2];
          for (int m = 0; m < 4; m++)
            previous_word[i][b][m] = current[m];
          previous_valid[i][b][0] = current_valid[0];
          previous_valid[i][b][1] = current_valid[1];

          // all-pass, look-ahead form
          a = coef_active[i][b][0];
          a2 = coef_active[i][b][1];
          a4 = coef_active[i][b][2];
          for (int m = 0; m < 4; m++) begin
            big_x = 4 * x[m];
            u = saturate(longint'(x_last[i][b]) + round_product(a, big_x), 18);
            v = saturate(longint'(u) + round_product(-a, u_last[i][b]), 18);
            w = saturate(longint'(v) + round_product(a2, v_history[i][b][1]), 18);
            y = saturate(longint'(w) + round_product(a4, y_history[i][b][3]), 18);
            x_last[i][b] = big_x;
            u_last[i][b] = u;
            v_history[i][b][1] = v_history[i][b][0];
            v_history[i][b][0] = v;
            for (int k = 3; k > 0; k--)
              y_history[i][b][k] = y_history[i][b][k-1];
            y_history[i][b][0] = y;
            tile_out[m] = saturate(longint'(y), 16);
            sum[m] += tile_out[m];
          end

          // tile valid over pairs p, p-1, p-2
          for (int h = 0; h < 2; h++) begin
            tile_valid[h] = pair_in_valid[h] && window_valid_history[i][b][0] && window_valid_history[i][b][1];
            window_valid_history[i][b][1] = window_valid_history[i][b][0];
            window_valid_history[i][b][0] = pair_in_valid[h];
            beam_valid[h] = beam_valid[h] && tile_valid[h];
          end
        end

        // combiner
        for (int m = 0; m < 4; m++)
          egress[m] = combine(sum[m], shift_active[b]);
        for (int h = 0; h < 2; h++) begin
          slot = (2 * group + h) % EXPECT_DEPTH;
          expect_valid[b][slot] = beam_valid[h];
          expect_data[b][slot] = beam_valid[h] ? {16'(egress[2*h+1]), 16'(egress[2*h])} : 32'd0;
          expect_clip[b][slot] = beam_valid[h] && (clips(sum[2*h], shift_active[b]) || clips(sum[2*h+1], shift_active[b]));
        end
      end
      groups_done = group + 1;
    endfunction

    // Edge on which output pair p of beam b leaves egress.
    function int egress_edge(int beam, int pair);
      return release_edge + EGRESS_EDGE + pair + ((beam % 2) ? ODD_BEAM_LAG : 0);
    endfunction

    // Output pair of beam b that leaves egress on the given edge, negative before the first.
    function int egress_pair(int edge_number, int beam);
      return edge_number - release_edge - EGRESS_EDGE - ((beam % 2) ? ODD_BEAM_LAG : 0);
    endfunction

    // Expected egress after the given edge. Returns 0 when no pair is due yet.
    function bit expected(int edge_number, int beam, output logic [31:0] data, output bit valid);
      int pair;
      pair = egress_pair(edge_number, beam);
      data = '0;
      valid = 1'b0;
      if (!running || pair < 0)
        return 1'b0;
      if (pair >= 2 * groups_done)
        $error("model has not computed pair %0d of beam %0d", pair, beam);
      data = expect_data[beam][pair % EXPECT_DEPTH];
      valid = expect_valid[beam][pair % EXPECT_DEPTH];
      return 1'b1;
    endfunction
  endclass

endpackage
