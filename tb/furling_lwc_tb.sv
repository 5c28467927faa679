`timescale 1ns/1ps

module furling_lwc_tb;

  import furling_lwc_model::*;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_COMMIT = 8'h01;
  localparam logic [7:0] REG_CONFIG = 8'h02;
  localparam logic [7:0] REG_EST_K = 8'h03;
  localparam logic [7:0] REG_THR_UTIL_LOW = 8'h04;
  localparam logic [7:0] REG_THR_UTIL_HIGH = 8'h05;
  localparam logic [7:0] REG_THR_TXQ_LOW = 8'h06;
  localparam logic [7:0] REG_THR_TXQ_HIGH = 8'h07;
  localparam logic [7:0] REG_THR_IDLE = 8'h08;
  localparam logic [7:0] REG_LANE_MAP0 = 8'h09;
  localparam logic [7:0] REG_RETRAIN = 8'h0D;
  localparam logic [7:0] REG_TICK_LEN = 8'h0E;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_EST_UTIL = 8'h11;
  localparam logic [7:0] REG_EST_TXQ = 8'h12;
  localparam logic [7:0] REG_EST_IDLE = 8'h13;
  localparam logic [7:0] REG_SNAPSHOT = 8'h14;
  localparam logic [7:0] REG_DESKEW_ERR = 8'h15;
  localparam logic [7:0] REG_LINK_ERR = 8'h16;
  localparam logic [7:0] REG_MARKER_ERR = 8'h17;
  localparam logic [7:0] REG_ERR_COUNT = 8'h20;
  localparam logic [7:0] REG_IDLE_COUNT = 8'h30;

  localparam logic [15:0] CONFIG_RESET = 16'h0028;
  localparam logic [63:0] REVERSED_MAP = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] REPAIR_MAP = 64'hFEDC_BA93_7654_8210;
  localparam logic [63:0] SWAP02_MAP = 64'hFEDC_BA98_7654_3012;
  localparam logic [63:0] SWAP14_MAP = 64'hFEDC_BA98_7651_3240;
  localparam logic [63:0] SWAP89_MAP = 64'hFEDC_BA89_7654_3210;

  localparam int CHECK_STRICT = 0;
  localparam int CHECK_LOOSE = 1;
  localparam int CHECK_MARKER = 2;
  localparam int CHECK_TOLERANT = 3;

  localparam int COLUMN_DATA = 0;
  localparam int COLUMN_SKP = 1;
  localparam int COLUMN_AM = 2;
  localparam int COLUMN_SWITCH = 3;
  localparam int COLUMN_IDLE = 4;

  typedef struct packed {
    logic valid;
    logic [2:0] kind;
    logic [63:0] raw;
    logic [63:0] plain;
    logic [31:0] marker;
  } lane_word_t;

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
  } frame_t;

  // ports

  logic core_pll = 0;
  logic core_rst_n = 0;
  logic pclk = 0;
  logic pclk_rst_n = 0;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic scan_clk = 0;
  logic [64*LANES-1:0] pipe_rx_data = '0;
  logic [LANES-1:0] pipe_rx_valid = '0;
  logic [3*LANES-1:0] pipe_rx_status = '0;
  logic [LANES-1:0] pipe_rx_elec_idle = '0;
  wire [2*LANES-1:0] pipe_power_down;
  wire [LANES-1:0] pipe_rx_standby;
  wire pipe_rate;
  wire [1023:0] bus_data;
  wire bus_valid;
  logic bus_ready = 1;
  logic [15:0] sts_txq_depth = '0;
  wire sts_link_up;
  wire [2:0] sts_width;
  wire sts_rate;
  wire [2:0] sts_width_req;
  wire sts_width_req_valid;
  wire sts_lp_req;
  wire sts_quiesce_req;
  wire sts_retrain;
  wire sts_core_edge;
  logic [15:0] ring_in = '0;
  logic ring_in_valid = 0;
  wire [15:0] ring_out;
  wire ring_out_valid;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [47:0] scan_in = '0;
  wire [47:0] scan_out;

  furling_lwc dut (
    .core_pll (core_pll),
    .core_rst_n (core_rst_n),
    .pclk (pclk),
    .pclk_rst_n (pclk_rst_n),
    .ring_clk (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_clk (scan_clk),
    .pipe_rx_data (pipe_rx_data),
    .pipe_rx_valid (pipe_rx_valid),
    .pipe_rx_status (pipe_rx_status),
    .pipe_rx_elec_idle (pipe_rx_elec_idle),
    .pipe_power_down (pipe_power_down),
    .pipe_rx_standby (pipe_rx_standby),
    .pipe_rate (pipe_rate),
    .bus_data (bus_data),
    .bus_valid (bus_valid),
    .bus_ready (bus_ready),
    .sts_txq_depth (sts_txq_depth),
    .sts_link_up (sts_link_up),
    .sts_width (sts_width),
    .sts_rate (sts_rate),
    .sts_width_req (sts_width_req),
    .sts_width_req_valid (sts_width_req_valid),
    .sts_lp_req (sts_lp_req),
    .sts_quiesce_req (sts_quiesce_req),
    .sts_retrain (sts_retrain),
    .sts_core_edge (sts_core_edge),
    .ring_in (ring_in),
    .ring_in_valid (ring_in_valid),
    .ring_out (ring_out),
    .ring_out_valid (ring_out_valid),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // results

  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int notes = 0;
  bit trace = 0;

  function automatic void event_line(string message);
    if (trace)
      $display("TRACE %0.3f ns %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  function automatic void note(string message);
    notes++;
    $display("NOTE %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // clocks

  real core_period = 0.6666667;
  real pclk_period = 1.0;
  real pclk_stretch = 0.0;
  real ring_period = 4.0;

  // The sign-off command appends its own +period_ns to every run, and $value$plusargs takes the first
  // match, so a run's own period wins.
  int core_mhz = 1500;
  logic [15:0] tick_setting = 16'(TICK_LEN_RESET);

  initial begin
    realtime next_edge;
    real value;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    core_mhz = 10 * int'(100.0 / core_period);
    tick_setting = 16'(int'(2.56 * real'(core_mhz)));
    next_edge = 0.25;
    forever begin
      #(next_edge - $realtime);
      core_pll = ~core_pll;
      next_edge = next_edge + core_period / 2.0;
    end
  end

  initial begin
    #0.37;
    forever begin
      pclk = 1;
      #(pclk_period / 2.0);
      pclk = 0;
      #(pclk_period / 2.0 + pclk_stretch);
      pclk_stretch = 0.0;
    end
  end

  initial begin
    #1.13;
    forever begin
      ring_clk = 1;
      #(ring_period / 2.0);
      ring_clk = 0;
      #(ring_period / 2.0);
    end
  end

  longint core_cycles = 0;
  longint core_edges = 0;
  longint pclk_cycles = 0;
  longint ring_cycles = 0;

  // tick length
  // tick_live is the live length as the bench has committed it, after the floor, in 1/256 core_pll cycles.
  // After a ring reset the shadow holds the reset value, and at another period the next commit() puts
  // the setting back first.
  logic [15:0] tick_shadow = 16'(TICK_LEN_RESET);
  int tick_live = TICK_LEN_RESET;
  bit tick_restore = 0;

  // Timer bounds take the tick at the rounded frequency, so that they are exactly release 1.5's at
  // 0.6667 ns, where the tick is 10.0005 ns. The difference stays under 0.6 ns over 1,024 ticks.
  function automatic real tick_ns();
    return real'(tick_live) / 256.0 * 1000.0 / real'(core_mhz);
  endfunction

  always @(ring_rst_n)
    if (!ring_rst_n) begin
      tick_shadow = 16'(TICK_LEN_RESET);
      tick_restore = tick_setting != 16'(TICK_LEN_RESET);
    end

  // transmitter

  stream_model model = new();
  marker_model markers = new();
  estimate_model estimates = new();
  longint unsigned stream_salt = 64'h5eed;
  longint tx_pos = 0;
  int tx_width = 4;
  logic [63:0] chan_map = IDENTITY_MAP;
  logic [22:0] tx_lfsr[LANES];
  logic [7:0] tx_seq = 8'h00;
  int cols_since_am = 0;
  int am_period = 64;
  bit tx_enable = 0;
  int tx_budget = -1;
  bit tx_pause = 0;
  bit tx_sending = 0;
  bit tx_need_am = 1;
  int tx_grant = -1;
  int grant_parity = -1;
  int skp_pending = 0;
  int skp_period = 0;
  int flip_lane = -1;
  int flip_bit = 0;
  bit tx_reset_link = 0;
  bit map_pending = 0;
  logic [63:0] map_next = IDENTITY_MAP;
  logic [63:0] model_map_next = IDENTITY_MAP;
  longint tx_columns = 0;
  int switches_sent = 0;
  int last_grant = -1;
  longint model_words_made = 0;
  int tx_markers = 0;

  function automatic void self_check_words(int first);
    if (model.lane_map != chan_map)
      return;
    for (int i = first; i < model.words.size(); i++) begin
      logic [1023:0] expect_data;
      for (int b = 0; b < 128; b++)
        expect_data[8*b +: 8] = stream_byte(longint'(model.words[i].index) * 128 + b, stream_salt);
      if (expect_data != model.words[i].data)
        fail($sformatf("bench: transmitter and model disagree on word %0d", model.words[i].index));
    end
  endfunction

  function automatic void tx_column(output logic [1023:0] raw, output logic [1023:0] plain,
                                    output logic [15:0] valid, output int kind);
    int width;
    bit boundary;
    int words_before;

    width = 1 << tx_width;
    boundary = (tx_pos % 128) == 0;
    cols_since_am++;
    raw = '0;
    plain = '0;
    valid = '0;

    if (boundary) begin
      bit sending;
      if (tx_reset_link) begin
        tx_width = 4;
        width = 16;
        chan_map = IDENTITY_MAP;
        model.set_width(4);
        model.set_map(IDENTITY_MAP);
        tx_reset_link = 0;
        tx_grant = -1;
        map_pending = 0;
        tx_need_am = 1;
      end
      sending = tx_enable && !tx_pause && tx_budget != 0;
      if (sending && !tx_sending)
        tx_need_am = 1;
      tx_sending = sending;
      if (!tx_sending && tx_pause && map_pending) begin
        chan_map = map_next;
        model.set_map(model_map_next);
        map_pending = 0;
      end
    end

    if (boundary && tx_sending && tx_grant >= 0 && (grant_parity < 0 || (tx_columns % 2) == grant_parity))
      kind = COLUMN_SWITCH;
    else if (boundary && (tx_need_am || cols_since_am >= am_period))
      kind = COLUMN_AM;
    else if (skp_pending > 0 || (skp_period > 0 && (tx_columns % skp_period) == skp_period - 1))
      kind = COLUMN_SKP;
    else if (tx_sending)
      kind = COLUMN_DATA;
    else
      kind = COLUMN_IDLE;

    case (kind)
      COLUMN_AM, COLUMN_SWITCH: begin
        logic [7:0] flags;
        flags = (kind == COLUMN_SWITCH) ? switch_flags(tx_grant) : {4'h0, 3'(tx_width), 1'b0};
        for (int p = 0; p < LANES; p++) begin
          raw[64*p +: 64] = marker_word(tx_seq, flags);
          valid[p] = 1;
          tx_lfsr[p] = lane_seed(logical_of(chan_map, p));
        end
        if (flip_lane >= 0) begin
          raw[64*flip_lane + flip_bit] = ~raw[64*flip_lane + flip_bit];
          flip_lane = -1;
        end
        tx_seq++;
        tx_markers++;
        cols_since_am = 0;
        tx_need_am = 0;
        if (kind == COLUMN_SWITCH) begin
          event_line($sformatf("switch marker seq %0d width %0d", tx_seq - 8'd1, tx_grant));
          tx_width = tx_grant;
          last_grant = tx_grant;
          tx_grant = -1;
          grant_parity = -1;
          switches_sent++;
          switch_made_at = pclk_cycles;
        end
      end
      COLUMN_SKP: begin
        for (int p = 0; p < LANES; p++) begin
          raw[64*p +: 64] = SKP_WORD;
          valid[p] = 1;
        end
        if (skp_pending > 0)
          skp_pending--;
      end
      COLUMN_DATA: begin
        for (int l = 0; l < width; l++) begin
          int p;
          logic [63:0] word;
          p = map_entry(chan_map, l);
          for (int j = 0; j < 8; j++)
            word[8*j +: 8] = stream_byte(tx_pos + j * width + l, stream_salt);
          plain[64*p +: 64] = word;
          raw[64*p +: 64] = word ^ keystream(tx_lfsr[p], tx_lfsr[p]);
          valid[p] = 1;
        end
        tx_pos += 8 * width;
        if (tx_budget > 0 && (tx_pos % 128) == 0)
          tx_budget--;
      end
      default: ;
    endcase

    words_before = model.words.size();
    model.marker_now = tx_markers;
    model.put_column(raw, valid);
    self_check_words(words_before);
    tx_columns++;
  endfunction

  // PHY

  localparam int EXTRA_MARKER = 1000000;

  real skew_ns[LANES];
  int extra_lane = -1;
  int extra_left = 0;
  int extra_sent = 0;
  lane_word_t delay_line[LANES][$];
  bit lane_awake[LANES];
  bit lane_dead[LANES];
  int wake_count[LANES];
  bit lane_am_since_wake[LANES];
  real exit_delay_ns = 120.0;
  longint am_plan[$];
  longint extra_sampled_at = -1;
  longint switch_am_until = -1;
  longint switch_made_at = -1;
  int status_inject[LANES];
  bit phy_rate = 1;
  int blank_count = 0;
  int rate_changes = 0;
  bit pipe_checks = 0;
  longint err_count[LANES];
  longint zero_count[LANES];
  longint data_words[LANES];
  longint count_cycle[HISTORY];
  longint zero_history[HISTORY][LANES];
  longint err_history[HISTORY][LANES];
  lane_word_t driven[LANES];
  bit lane_synced[LANES];
  logic [1:0] power_prev[LANES];
  int power_stable[LANES];
  longint p1_entries[LANES];
  realtime p1_since[LANES];
  realtime p1_length[LANES];
  realtime p0_since[LANES];
  realtime p0_length[LANES];

  initial begin
    for (int p = 0; p < LANES; p++) begin
      skew_ns[p] = 0.0;
      lane_awake[p] = 1;
      lane_dead[p] = 0;
      wake_count[p] = -1;
      lane_am_since_wake[p] = 0;
      status_inject[p] = 0;
      err_count[p] = 0;
      zero_count[p] = 0;
      data_words[p] = 0;
      driven[p] = '0;
      lane_synced[p] = 0;
      power_prev[p] = 2'b00;
      power_stable[p] = 0;
      p1_entries[p] = 0;
      p1_length[p] = 0;
      p0_since[p] = 0;
      p0_length[p] = 0;
      tx_lfsr[p] = lane_seed(p);
    end
  end

  always @(posedge pclk) begin
    logic [1023:0] raw;
    logic [1023:0] plain;
    logic [15:0] valid;
    int kind;
    int slot;

    pclk_cycles++;

    // words sampled at this edge
    if (pclk_rst_n)
      for (int p = 0; p < LANES; p++)
        if (driven[p].valid) begin
          if (pipe_rx_status[3*p +: 3] != 3'b000)
            err_count[p]++;
          if (driven[p].kind == KIND_DATA)
            data_words[p]++;
          if (driven[p].kind == KIND_AM && !lane_synced[p]) begin
            if (word_kind(pipe_rx_data[64*p +: 64]) == KIND_AM)
              lane_synced[p] = 1;
          end else if (driven[p].kind == KIND_DATA && lane_synced[p])
            for (int j = 0; j < 8; j++)
              if (driven[p].plain[8*j +: 8] == 8'h00)
                zero_count[p]++;
        end
    // markers taken at this edge
    if (pclk_rst_n) begin
      logic [15:0] active;
      for (int p = 0; p < LANES; p++) begin
        active[p] = lane_active(p, int'(sts_width));
        if (driven[p].valid && word_kind(pipe_rx_data[64*p +: 64]) == KIND_AM)
          markers.arrival(p, longint'(driven[p].marker), pclk_cycles, pipe_rx_data[64*p + 40]);
      end
      markers.set_active(active);
    end else
      markers.pclk_reset(pclk_cycles);
    markers.clock(model, pclk_cycles, sts_link_up, core_rst_n);

    for (int p = 0; p < LANES; p++) begin
      if (!pclk_rst_n || !lane_awake[p])
        lane_synced[p] = 0;
      if (!pclk_rst_n)
        data_words[p] = 0;
    end
    slot = int'(pclk_cycles % HISTORY);
    count_cycle[slot] = pclk_cycles;
    for (int p = 0; p < LANES; p++) begin
      zero_history[slot][p] = zero_count[p];
      err_history[slot][p] = err_count[p];
    end

    // lane power
    // The PHY takes every lane as P0 until the first reset has acted. Before that pipe_power_down holds
    // its start value, and a false P1 would keep a lane in electrical idle past the first marker.
    for (int p = 0; p < LANES; p++) begin
      logic [1:0] power;
      power = pipe_checks ? pipe_power_down[2*p +: 2] : 2'b00;
      if (power == power_prev[p])
        power_stable[p]++;
      else
        power_stable[p] = 0;
      if (pipe_checks && power_stable[p] >= 2 && pipe_rx_standby[p] != (power == 2'b10))
        fail($sformatf("pipe_rx_standby[%0d] is %0b with power state %02b", p, pipe_rx_standby[p], power));
      if (power != power_prev[p])
        event_line($sformatf("lane %0d power %02b", p, power));
      if (power == 2'b10) begin
        if (power_prev[p] != 2'b10) begin
          p1_entries[p]++;
          p1_since[p] = $realtime;
          p0_length[p] = $realtime - p0_since[p];
        end
        lane_awake[p] = 0;
        wake_count[p] = -1;
        lane_am_since_wake[p] = 0;
      end else if (power == 2'b00) begin
        if (power_prev[p] == 2'b10) begin
          p1_length[p] = $realtime - p1_since[p];
          p0_since[p] = $realtime;
        end
        if (!lane_awake[p] && wake_count[p] < 0 && !lane_dead[p])
          wake_count[p] = int'(exit_delay_ns / pclk_period) + 3 * p;
      end else if (pipe_checks)
        fail($sformatf("lane %0d power state %02b is neither P0 nor P1", p, power));
      power_prev[p] = power;
      if (wake_count[p] > 0)
        wake_count[p]--;
      else if (wake_count[p] == 0) begin
        event_line($sformatf("lane %0d leaves electrical idle", p));
        lane_awake[p] = 1;
        wake_count[p] = -1;
      end
    end

    // rate
    if (pipe_checks && pipe_rate !== phy_rate) begin
      phy_rate = pipe_rate;
      pclk_period = phy_rate ? 1.0 : 2.0;
      blank_count = 8;
      rate_changes++;
    end

    // planned AMs in place of SKP on the extra lane
    if (am_plan.size() > 0 && am_plan[0] <= pclk_cycles) begin
      void'(am_plan.pop_front());
      skp_pending++;
      extra_left++;
    end

    tx_column(raw, plain, valid, kind);

    for (int p = 0; p < LANES; p++) begin
      int target;
      lane_word_t word;
      target = int'(skew_ns[p] / pclk_period + 0.5);
      delay_line[p].push_back({valid[p], 3'(kind == COLUMN_DATA ? KIND_DATA : (kind == COLUMN_SKP ? KIND_SKP : KIND_AM)),
                               raw[64*p +: 64], plain[64*p +: 64], 32'(tx_markers)});
      // the PHY turns one lane's SKP words into AMs
      if (p == extra_lane && extra_left > 0 && kind == COLUMN_SKP) begin
        delay_line[p][$] = {1'b1, 3'(KIND_AM), marker_word(tx_seq, {4'h0, 3'(tx_width), 1'b0}), 64'h0,
                            32'(EXTRA_MARKER + extra_sent)};
        if (pclk_cycles <= switch_am_until)
          delay_line[p][$] = {1'b1, 3'(KIND_AM), marker_word(tx_seq, {4'h0, 3'(tx_width), 1'b1}), 64'h0,
                              32'(EXTRA_MARKER + extra_sent)};
        extra_sent++;
        extra_sampled_at = pclk_cycles + target + 1;
        extra_left--;
      end
      while (delay_line[p].size() > target + 1)
        void'(delay_line[p].pop_front());
      word = '0;
      if (delay_line[p].size() == target + 1)
        word = delay_line[p].pop_front();
      if (!lane_awake[p] || blank_count > 0)
        word.valid = 0;
      if (word.valid && word.kind == KIND_AM && !lane_am_since_wake[p]) begin
        event_line($sformatf("lane %0d first AM since waking", p));
        lane_am_since_wake[p] = 1;
      end
      driven[p] = word;
    end
    if (blank_count > 0)
      blank_count--;

    #0.1;
    for (int p = 0; p < LANES; p++) begin
      pipe_rx_valid[p] = driven[p].valid;
      pipe_rx_elec_idle[p] = !lane_awake[p];
      if (driven[p].valid) begin
        pipe_rx_data[64*p +: 64] = driven[p].raw;
        if (status_inject[p] > 0) begin
          pipe_rx_status[3*p +: 3] = 3'b100;
          status_inject[p]--;
        end else
          pipe_rx_status[3*p +: 3] = 3'b000;
      end else begin
        pipe_rx_data[64*p +: 64] = ($urandom_range(0, 3) == 0) ? marker_word(tx_seq, 8'h00) : {$urandom, $urandom};
        pipe_rx_status[3*p +: 3] = 3'($urandom);
      end
    end
  end

  // counts seen at the PIPE port at a given pclk cycle
  function automatic longint port_count(bit zeros, int lane, longint cycle);
    int slot;
    if (cycle > pclk_cycles)
      cycle = pclk_cycles;
    if (cycle < pclk_cycles - HISTORY + 1)
      cycle = pclk_cycles - HISTORY + 1;
    if (cycle < 1)
      return 0;
    slot = int'(cycle % HISTORY);
    return zeros ? zero_history[slot][lane] : err_history[slot][lane];
  endfunction

  // link layer

  int ready_mode = 0;
  int ready_phase = 0;
  bit ready_window[$];
  int low_run = 0;
  bit ready_next = 1;
  int depth_mode = 0;
  logic [15:0] depth_value = '0;
  logic [15:0] depth_next = '0;
  bit hold_pending = 0;
  logic [1023:0] hold_data;
  int check_mode = CHECK_MARKER;
  longint words_total = 0;
  longint words_good = 0;
  longint words_jumps = 0;
  longint words_skipped = 0;
  longint words_bad = 0;
  int good_run = 0;
  logic [15:0] bad_lanes = '0;
  longint last_index = -1;
  logic [1023:0] last_data;
  bit prev_mark = 1;
  int rate_steady = 0;
  bit last_rate = 1;
  bit req_active = 0;
  int req_code = 0;
  int req_rises = 0;
  int req_falls = 0;
  int grant_override = -1;
  int grant_expected = -1;
  realtime req_rise_time = 0;
  realtime req_fall_time = -1000;
  realtime last_switch_fall = -1000;
  real negotiate_ns = 40.0;
  bit partner_mute = 0;
  bit quiesce_active = 0;
  int quiesce_rises = 0;
  int quiesce_falls = 0;
  bit link_seen = 0;
  int link_drops = 0;
  int width_seen = 4;
  int width_changes = 0;
  longint width_check_edge = -1;
  int edges_since_fall = 1000;
  longint core_reset_edge = -1000;
  bit prev_outputs_valid = 0;
  logic [15:0] prev_outputs;
  int lp_edges = 0;

  function automatic void accept_word(int i);
    markers.word_delivered(model.words[i].index);
    retrain_taken(model.words[i], i > 0);
    words_skipped += i;
    last_index = model.words[i].index;
    last_data = model.words[i].data;
    for (int n = 0; n <= i; n++)
      void'(model.words.pop_front());
    words_good++;
    good_run++;
    if (check_mode == CHECK_MARKER || (check_mode == CHECK_LOOSE && i > 0))
      check_mode = CHECK_STRICT;
  endfunction

  function automatic void check_word(logic [1023:0] data);
    int mismatched;
    int first_byte;
    words_total++;
    if (model.words.size() == 0) begin
      if (check_mode == CHECK_TOLERANT) begin
        words_bad++;
        good_run = 0;
        return;
      end
      fail($sformatf("bus word with no word left to deliver (last index %0d)", last_index));
      return;
    end
    if (data == model.words[0].data && (check_mode != CHECK_MARKER || model.words[0].after_marker)) begin
      accept_word(0);
      return;
    end
    if (data == model.words[0].data) begin
      fail($sformatf("word %0d delivered after a core reset, which must lose it and restart at a marker",
                     model.words[0].index));
      accept_word(0);
      return;
    end
    if (check_mode != CHECK_STRICT)
      for (int i = 1; i < model.words.size(); i++)
        if (model.words[i].after_marker && model.words[i].data == data) begin
          words_jumps++;
          accept_word(i);
          return;
        end
    if (check_mode == CHECK_TOLERANT) begin
      logic [15:0] lanes;
      words_bad++;
      good_run = 0;
      lanes = '0;
      last_index++;
      for (int b = 0; b < 128; b++)
        if (data[8*b +: 8] != stream_byte(longint'(last_index) * 128 + b, stream_salt))
          lanes[b % (1 << sts_width)] = 1;
      bad_lanes |= lanes;
      return;
    end
    for (int i = 1; i < model.words.size(); i++)
      if (model.words[i].data == data) begin
        fail($sformatf("%0d words lost before index %0d (mode %0d)", i, model.words[i].index, check_mode));
        accept_word(i);
        return;
      end
    if (data == last_data) begin
      fail($sformatf("word %0d duplicated", last_index));
      return;
    end
    mismatched = 0;
    first_byte = -1;
    for (int b = 0; b < 128; b++)
      if (data[8*b +: 8] != model.words[0].data[8*b +: 8]) begin
        mismatched++;
        if (first_byte < 0)
          first_byte = b;
      end
    fail($sformatf("word %0d wrong in %0d bytes, first byte %0d (got %02x, want %02x), width code %0d, mode %0d",
                   model.words[0].index, mismatched, first_byte, data[8*first_byte +: 8],
                   model.words[0].data[8*first_byte +: 8], sts_width, check_mode));
    last_index = model.words[0].index;
    last_data = data;
    void'(model.words.pop_front());
  endfunction

  function automatic bit choose_ready();
    bit ready;
    int lows;
    case (ready_mode)
      1: ready = (ready_phase % 64) >= 16;
      2: ready = $urandom_range(0, 3) != 0;
      3: ready = 0;
      4: ready = (ready_phase % 4) != 0;
      default: ready = 1;
    endcase
    ready_phase++;
    lows = 0;
    foreach (ready_window[i])
      lows += ready_window[i] ? 0 : 1;
    // hold every pattern but the withheld one to the contract, also across a change of pattern
    if (ready_mode != 3 && !ready && (low_run >= 16 || lows >= 32))
      ready = 1;
    low_run = ready ? 0 : low_run + 1;
    ready_window.push_back(ready);
    if (ready_window.size() > 127)
      void'(ready_window.pop_front());
    return ready;
  endfunction

  function automatic bit lane_active(int p, int code);
    for (int l = 0; l < (1 << code); l++)
      if (map_entry(model.lane_map, l) == p)
        return 1;
    return 0;
  endfunction

  function automatic void on_width_request(int code);
    req_rises++;
    req_code = code;
    if (code == sts_width)
      fail($sformatf("width request for the current width code %0d", code));
    if (code > 4)
      fail($sformatf("width request with invalid code %0d", code));
    if (req_fall_time >= 0 && $realtime - req_fall_time < 15.0 * tick_ns())
      fail($sformatf("width request %0.1f ns after the last switch, under 16 ticks", $realtime - req_fall_time));
    if (code > sts_width && code <= 4)
      for (int l = (1 << sts_width); l < (1 << code); l++) begin
        int p;
        p = map_entry(model.lane_map, l);
        if (pipe_power_down[2*p +: 2] != 2'b00 || !lane_awake[p] || !lane_am_since_wake[p])
          fail($sformatf("wider request before lane %0d was awake and had sent an AM", p));
      end
  endfunction

  always @(posedge core_pll) begin
    bit mark;
    bit moved;
    logic [15:0] outputs;
    mark = sts_core_edge;
    core_cycles++;

    // core clock phase marker
    if (sts_rate == last_rate)
      rate_steady++;
    else
      rate_steady = 0;
    last_rate = sts_rate;
    outputs = {bus_valid, sts_link_up, sts_width, sts_rate, sts_width_req, sts_width_req_valid,
               sts_lp_req, sts_quiesce_req, sts_retrain, bus_data[2:0]};
    if (core_rst_n && core_cycles > core_reset_edge + 16 && rate_steady > 8) begin
      if (sts_rate && !mark)
        fail("sts_core_edge low in FULL");
      if (!sts_rate && mark == prev_mark)
        fail("sts_core_edge does not alternate in HALF");
      if (!sts_rate && prev_outputs_valid && !prev_mark && outputs != prev_outputs)
        fail("core outputs changed at a core_pll edge that sts_core_edge did not mark");
    end
    prev_outputs = outputs;
    prev_outputs_valid = core_rst_n;
    prev_mark = mark;

    if (mark) begin
      core_edges++;
      moved = 0;
      if (!core_rst_n) begin
        if (bus_valid)
          fail("bus_valid high while core_rst_n is asserted");
        hold_pending = 0;
      end else begin
        if (hold_pending && !(bus_valid && bus_data == hold_data))
          fail("bus word not held while bus_ready was low");
        moved = bus_valid && bus_ready;
        if (moved)
          check_word(bus_data);
        hold_pending = bus_valid && !bus_ready;
        hold_data = bus_data;
      end
      if (core_rst_n)
        estimates.clock_edge(core_edges, !sts_rate, moved, int'(sts_txq_depth));

      // partner: width requests and quiesce
      edges_since_fall++;
      if (core_rst_n && sts_width_req_valid && !req_active) begin
        req_active = 1;
        req_rise_time = $realtime;
        last_switch_fall = req_fall_time;
        event_line($sformatf("width request %0d", sts_width_req));
        on_width_request(int'(sts_width_req));
        if (!partner_mute) begin
          int grant;
          grant = (grant_override >= 0) ? grant_override : int'(sts_width_req);
          grant_override = -1;
          grant_expected = grant;
          fork
            begin
              #(negotiate_ns);
              tx_grant = grant;
            end
          join_none
        end
      end
      if (req_active && (!sts_width_req_valid || !core_rst_n)) begin
        req_active = 0;
        req_falls++;
        req_fall_time = $realtime;
        event_line("width request falls");
        edges_since_fall = 0;
        if (core_rst_n)
          width_check_edge = core_edges + 3;
      end
      if (width_check_edge == core_edges) begin
        if (grant_expected >= 0 && int'(sts_width) != grant_expected)
          fail($sformatf("width code %0d after the switch, marker granted %0d", sts_width, grant_expected));
        grant_expected = -1;
      end
      if (core_rst_n && int'(sts_width) != width_seen) begin
        width_changes++;
        if (!req_active && edges_since_fall > 3 && core_edges > core_reset_edge + 8)
          fail($sformatf("width changed from %0d to %0d with no switch marker taken", width_seen, sts_width));
        width_seen = int'(sts_width);
      end
      if (core_rst_n && sts_quiesce_req && !quiesce_active) begin
        quiesce_active = 1;
        event_line("quiesce request");
        quiesce_rises++;
        fork
          begin
            #20.0;
            if (quiesce_active)
              tx_pause = 1;
          end
        join_none
      end
      if (quiesce_active && (!sts_quiesce_req || !core_rst_n)) begin
        quiesce_active = 0;
        quiesce_falls++;
        tx_pause = 0;
      end
      if (core_rst_n && sts_link_up && !link_seen) begin
        link_seen = 1;
        event_line($sformatf("link up, width %0d", sts_width));
      end
      if (link_seen && !sts_link_up) begin
        event_line("link down");
        link_seen = 0;
        link_drops++;
      end
      if (sts_lp_req)
        lp_edges++;

      // next cycle's inputs
      ready_next = choose_ready();
      if (depth_mode == 1)
        depth_next = 16'(core_edges);
      else
        depth_next = depth_value;
    end
  end

  always @(posedge core_pll) begin
    #0.1;
    bus_ready = ready_next;
    sts_txq_depth = depth_next;
  end

  // ring

  logic [16:0] ring_send_q[$];
  frame_t ring_frames[$];
  bit ring_header_next = 1;
  logic [15:0] ring_header_hold;
  bit ring_in_seen[4];
  int ring_up_cycles = 0;
  int ring_down_edges = 0;
  bit ring_latency_checks = 1;

  always @(posedge ring_clk) begin
    ring_cycles++;
    if (!ring_rst_n) begin
      if (ring_out_valid)
        fail($sformatf("ring_out_valid high %0d ring_clk edges after ring_rst_n was asserted", ring_down_edges + 1));
      ring_down_edges++;
      ring_header_next = 1;
      ring_up_cycles = 0;
    end else begin
      ring_down_edges = 0;
      ring_up_cycles++;
      if (ring_latency_checks && ring_up_cycles > 6 && ring_out_valid != ring_in_seen[1])
        fail($sformatf("ring word out (valid %0b) is not the word that entered two cycles before", ring_out_valid));
      if (ring_out_valid) begin
        if (ring_header_next)
          ring_header_hold = ring_out;
        else
          ring_frames.push_back('{ring_header_hold, ring_out});
        ring_header_next = !ring_header_next;
      end
    end
    ring_in_seen[1] = ring_in_seen[0];
    ring_in_seen[0] = ring_in_valid && ring_rst_n;
    #0.2;
    if (ring_send_q.size() > 0)
      {ring_in_valid, ring_in} = ring_send_q.pop_front();
    else begin
      ring_in_valid = 0;
      ring_in = 16'($urandom);
    end
  end

  function automatic logic [15:0] ring_header(int hop, bit write, logic [7:0] address, bit done = 0, bit busy = 0);
    return {4'(hop), write, done, busy, 1'b0, address};
  endfunction

  task automatic ring_wait_frames(int count, output bit ok);
    longint start;
    start = ring_cycles;
    while (ring_frames.size() < count && ring_cycles < start + 40)
      @(posedge ring_clk);
    ok = ring_frames.size() >= count;
  endtask

  task automatic ring_frame(logic [15:0] header, logic [15:0] data, output frame_t answer, output bit ok);
    ring_frames.delete();
    ring_send_q.push_back({1'b1, header});
    ring_send_q.push_back({1'b1, data});
    ring_wait_frames(1, ok);
    if (ok)
      answer = ring_frames.pop_front();
    else
      answer = '{16'h0, 16'h0};
  endtask

  task automatic ring_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] value,
                             output bit done, output bit busy);
    frame_t answer;
    bit ok;
    ring_frame(ring_header(0, write, address), data, answer, ok);
    if (!ok) begin
      fail($sformatf("ring frame to 0x%02x never came back", address));
      value = 0;
      done = 0;
      busy = 0;
      return;
    end
    value = answer.data;
    done = answer.header[10];
    busy = answer.header[9];
    if (answer.header[15:12] != 0 || answer.header[11] != write || answer.header[7:0] != address || answer.header[8])
      fail($sformatf("ring header 0x%04x came back as 0x%04x", ring_header(0, write, address), answer.header));
    if (done == busy)
      fail($sformatf("ring frame to 0x%02x came back with done %0b and busy %0b", address, done, busy));
    if (write && done && value != data)
      fail($sformatf("ring write to 0x%02x came back with data 0x%04x", address, value));
  endtask

  task automatic reg_write(logic [7:0] address, logic [15:0] data);
    logic [15:0] value;
    bit done;
    bit busy;
    ring_access(1, address, data, value, done, busy);
    if (!done)
      fail($sformatf("write of 0x%04x to 0x%02x refused", data, address));
    else if (address == REG_TICK_LEN)
      tick_shadow = data;
  endtask

  task automatic reg_read(logic [7:0] address, output logic [15:0] value);
    bit done;
    bit busy;
    ring_access(0, address, 16'hDEAD, value, done, busy);
    if (!done)
      fail($sformatf("read of 0x%02x refused", address));
  endtask

  task automatic reg_expect(logic [7:0] address, logic [15:0] mask, logic [15:0] expected, string what);
    logic [15:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%02x reads 0x%04x, want 0x%04x", what, address, value & mask, expected & mask));
  endtask

  task automatic commit();
    logic [15:0] value;
    if (tick_restore) begin
      tick_restore = 0;
      reg_write(REG_TICK_LEN, tick_setting);
    end
    reg_write(REG_COMMIT, 16'h0001);
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_COMMIT, value);
      if (!value[0])
        return;
    end
    fail("commit still in flight after 20 polls");
  endtask

  // A commit whose length differs from the live one restarts the tick in its cycle 0, the second
  // core edge after the ring_clk edge that raises the request. The bench never sends such a commit
  // where it could be refused or lost.
  bit tick_header_next = 1;
  logic [15:0] tick_header;
  bit tick_raise = 0;

  always @(posedge ring_clk) begin
    if (tick_raise && tick_floor(int'(tick_shadow)) != tick_live) begin
      tick_live = tick_floor(int'(tick_shadow));
      event_line($sformatf("tick length %0.4f from core edge %0d", real'(tick_live) / 256.0, core_edges + 2));
      if (!estimates.restart(core_edges + 2, tick_live))
        fail("no delay from cycle 0 to the estimate's sample fits every change of the tick length");
    end
    tick_raise = 0;
    if (!ring_rst_n)
      tick_header_next = 1;
    else if (ring_in_valid) begin
      if (tick_header_next)
        tick_header = ring_in;
      else if (tick_header == ring_header(0, 1, REG_COMMIT))
        tick_raise = 1;
      tick_header_next = !tick_header_next;
    end
  end

  longint snap_edge_first;
  longint snap_edge_last;
  longint snap_pclk_first;
  longint snap_pclk_last;

  task automatic snapshot(bit clear);
    logic [15:0] value;
    snap_edge_first = core_edges;
    snap_pclk_first = pclk_cycles;
    reg_write(REG_SNAPSHOT, {15'h0, clear});
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_SNAPSHOT, value);
      if (!value[0]) begin
        snap_edge_last = core_edges;
        snap_pclk_last = pclk_cycles;
        markers.snapshot(clear, snap_pclk_first, snap_pclk_last);
        return;
      end
    end
    fail("snapshot still in flight after 20 polls");
  endtask

  // configuration

  logic [15:0] config_live = CONFIG_RESET;

  function automatic logic [15:0] config_word(bit half, int width_max, int width_down, bit policy,
                                              bit force_on, int force_width, bit lp);
    return {3'b000, lp, 3'(force_width), force_on, policy, 3'(width_down), 3'(width_max), half};
  endfunction

  task automatic write_config(logic [15:0] value);
    reg_write(REG_CONFIG, value);
    commit();
    config_live = value;
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  task automatic wait_until_link(real timeout_ns, string what);
    realtime start;
    start = $realtime;
    while (!sts_link_up && $realtime < start + timeout_ns)
      @(posedge core_pll);
    if (!sts_link_up)
      fail($sformatf("%s: link not up within %0.0f ns", what, timeout_ns));
  endtask

  task automatic wait_words(int count, real timeout_ns, string what);
    longint target;
    realtime start;
    target = words_total + count;
    start = $realtime;
    while (words_total < target && $realtime < start + timeout_ns)
      @(posedge core_pll);
    if (words_total < target)
      fail($sformatf("%s: %0d of %0d words within %0.0f ns", what, words_total - (target - count), count, timeout_ns));
  endtask

  task automatic wait_width(int code, real timeout_ns, string what);
    realtime start;
    start = $realtime;
    while ((int'(sts_width) != code || req_active) && $realtime < start + timeout_ns)
      @(posedge core_pll);
    if (int'(sts_width) != code)
      fail($sformatf("%s: width code %0d, want %0d after %0.0f ns", what, sts_width, code, timeout_ns));
  endtask

  task automatic wait_quiesce(int rises_before, string what);
    realtime start;
    start = $realtime;
    while (quiesce_rises == rises_before && $realtime < start + 2000.0)
      @(posedge core_pll);
    if (quiesce_rises == rises_before) begin
      fail($sformatf("%s: no quiesce request", what));
      return;
    end
    start = $realtime;
    while (quiesce_active && $realtime < start + 10000.0)
      @(posedge core_pll);
    if (quiesce_active)
      fail($sformatf("%s: quiesce request still high after 10 us", what));
  endtask

  // strict again once words flow, whether or not a loss was seen
  task automatic recover(string what, real timeout_ns = 4000.0);
    wait_until_link(timeout_ns, what);
    wait_words(24, 2000.0, what);
    if (check_mode != CHECK_STRICT && check_mode != CHECK_TOLERANT)
      check_mode = CHECK_STRICT;
  endtask

  task automatic set_rate(bit half);
    int rises;
    logic [15:0] value;
    value = config_live;
    value[0] = half;
    rises = quiesce_rises;
    write_config(value);
    wait_quiesce(rises, half ? "rate to HALF" : "rate to FULL");
    estimates.reopen_phases();
    if (sts_rate != !half || pipe_rate != !half || phy_rate != !half)
      fail($sformatf("after the rate change sts_rate %0b pipe_rate %0b", sts_rate, pipe_rate));
    wait_words(16, 3000.0, "traffic after the rate change");
  endtask

  task automatic force_width(int code, int grant = -1);
    logic [15:0] value;
    value = config_live;
    value[7] = 1;
    value[8] = 1;
    value[11:9] = 3'(code);
    grant_override = grant;
    write_config(value);
    if (grant >= 0 && grant != code)
      wait_width(grant, 12000.0, $sformatf("switch to granted width %0d", grant));
    wait_width(code, 12000.0, $sformatf("switch to width %0d", code));
  endtask

  // the channel's routing and the block's map change together at the quiesce, unless
  // the block is given a map that differs from the channel on purpose
  task automatic set_map(logic [63:0] map, logic [63:0] channel = 64'h0, bit same = 1);
    int rises;
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_LANE_MAP0 + 8'(i), map[16*i +: 16]);
      wait_ns(60.0);
    end
    map_next = same ? map : channel;
    model_map_next = map;
    map_pending = 1;
    rises = quiesce_rises;
    commit();
    wait_quiesce(rises, "map change");
    if (map_pending)
      fail("map change: the transmitter never paused");
    wait_words(16, 3000.0, "traffic after the map change");
  endtask

  // MARKER_ERR against the model; bits the model may or may not hold are named, with the reason
  task automatic marker_expect(string what, bit exact = 0, logic [15:0] want = 16'h0000);
    logic [15:0] value;
    logic [15:0] must;
    logic [15:0] may;
    string why;
    bit undecided;
    reg_read(REG_MARKER_ERR, value);
    markers.expected(must, may, why, undecided);
    $display("%s: MARKER_ERR 0x%04x, model 0x%04x to 0x%04x", what, value, must, may);
    if ((value & ~may) != 0 || (must & ~value) != 0)
      fail($sformatf("%s: MARKER_ERR 0x%04x, model gives 0x%04x to 0x%04x", what, value, must, may));
    else if (must != may)
      note($sformatf("%s: MARKER_ERR 0x%04x taken, the model accepts either value for%s", what, value, why));
    // a run must leave the queues where the model can judge every AM
    if (undecided)
      fail($sformatf("%s: the model cannot tell from the ports whether a record was dropped", what));
    if (exact && value != want)
      fail($sformatf("%s: MARKER_ERR 0x%04x, want 0x%04x", what, value, want));
    if (exact && (must != want || may != want))
      fail($sformatf("%s: the model gives 0x%04x to 0x%04x, want exactly 0x%04x", what, must, may, want));
  endtask

  task automatic expect_counters_clear(string what);
    for (int p = 0; p < LANES; p++) begin
      reg_expect(REG_ERR_COUNT + 8'(p), 16'hFFFF, 16'h0000, {what, ": ERR_COUNT before a snapshot"});
      reg_expect(REG_IDLE_COUNT + 8'(p), 16'hFFFF, 16'h0000, {what, ": IDLE_COUNT before a snapshot"});
    end
  endtask

  task automatic check_lane_power(string what);
    for (int p = 0; p < LANES; p++) begin
      bit active;
      active = lane_active(p, int'(sts_width));
      if (active && pipe_power_down[2*p +: 2] != 2'b00)
        fail($sformatf("%s: active lane %0d not in P0", what, p));
      if (!active && pipe_power_down[2*p +: 2] != 2'b10)
        fail($sformatf("%s: lane %0d outside the width not in P1", what, p));
    end
  endtask

  task automatic pulse_core_reset(real hold_ns);
    core_rst_n = 0;
    core_reset_edge = core_cycles;
    check_mode = CHECK_MARKER;
    tx_reset_link = 1;
    tx_grant = -1;
    grant_override = -1;
    grant_expected = -1;
    req_fall_time = -1000;
    wait_ns(hold_ns);
    core_rst_n = 1;
    core_reset_edge = core_cycles;
    config_live = config_live & 16'hFFFF;
    estimates.clear();
    tick_live = TICK_LEN_RESET;
  endtask

  task automatic pulse_pclk_reset(real hold_ns);
    pclk_rst_n = 0;
    check_mode = CHECK_LOOSE;
    wait_ns(hold_ns);
    pclk_rst_n = 1;
  endtask

  // the node leaves reset through its synchronizer, so the master waits before the next frame
  task automatic pulse_ring_reset(real hold_ns);
    ring_rst_n = 0;
    ring_send_q.delete();
    wait_ns(hold_ns);
    ring_rst_n = 1;
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic start_bench();
    void'($urandom(seed));
    stream_salt = {$urandom, $urandom};
    core_rst_n = 0;
    pclk_rst_n = 0;
    ring_rst_n = 0;
    tx_enable = 0;
    wait_ns(80.0);
    core_rst_n = 1;
    pclk_rst_n = 1;
    ring_rst_n = 1;
    core_reset_edge = core_cycles;
    estimates.clear();
    tick_live = TICK_LEN_RESET;
    wait_ns(10.0);
    pipe_checks = 1;
    wait_ns(20.0);
    tx_enable = 1;
    wait_until_link(3000.0, "start");
    wait_words(24, 2000.0, "start");
    if (check_mode != CHECK_STRICT)
      fail("start: first words did not begin at a marker");
    check_mode = CHECK_STRICT;
    program_tick();
  endtask

  // the tick for the period; at 1.5 GHz the reset value is the setting and nothing is written
  task automatic program_tick();
    $display("core_pll period %0.5f ns, %0d MHz, TICK_LEN 0x%04x", core_period, core_mhz, tick_setting);
    if (tick_setting == 16'(TICK_LEN_RESET))
      return;
    reg_write(REG_TICK_LEN, tick_setting);
    commit();
    reg_expect(REG_TICK_LEN, 16'hFFFF, tick_setting, "TICK_LEN after the commit");
  endtask

  task automatic finish_bench();
    realtime start;
    tx_enable = 0;
    ready_mode = 0;
    start = $realtime;
    while (model.words.size() > 0 && $realtime < start + 4000.0)
      @(posedge core_pll);
    if (model.words.size() > 0)
      fail($sformatf("%0d words sent were never delivered (next index %0d)", model.words.size(), model.words[0].index));
    snapshot(0);
    marker_expect("end of run", extra_sent == 0, 16'h0000);
    $display("marker records: %0d drops certain, %0d possible, %0d while the link was down", markers.sure_drops,
             markers.maybe_drops, markers.masked_drops);
    if (model.faults != 0)
      fail($sformatf("bench: %0d faults in the transmitted stream", model.faults));
    $display("words %0d good %0d jumps %0d skipped %0d bad %0d link drops %0d switches %0d rate changes %0d",
             words_total, words_good, words_jumps, words_skipped, words_bad, link_drops, switches_sent, rate_changes);
    $display("time %0.1f ns, %0d core cycles", $realtime, core_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic void random_skew(int max_ns);
    for (int p = 0; p < LANES; p++)
      skew_ns[p] = real'($urandom_range(0, max_ns));
  endfunction

  // workload

  task automatic test_workload();
    realtime start;
    longint words_start;
    real rate;
    am_period = 240;
    skp_period = 480;
    random_skew(3);
    start_bench();
    wait_ns(300.0);
    start = $realtime;
    words_start = words_total;
    wait_ns(4000.0);
    rate = real'(words_total - words_start) * 128.0 / ($realtime - start);
    $display("FIGURE bytes_per_ns %0.2f", rate);
    if (link_drops != 0)
      fail("link dropped under sustained traffic");
    finish_bench();
  endtask

  // switch

  task automatic test_switch();
    longint first_cycle;
    random_skew(3);
    start_bench();
    wait_ns(800.0);
    first_cycle = core_cycles;
    set_rate(1);
    wait_ns(1200.0);
    set_rate(0);
    wait_ns(800.0);
    force_width(2);
    if (sts_width == 2) begin
      wait_ns(300.0);
      check_lane_power("x4");
    end
    wait_ns(800.0);
    force_width(4);
    wait_ns(800.0);
    $display("switch sequence took %0d core cycles", core_cycles - first_cycle);
    if (core_cycles - first_cycle > 50000)
      fail($sformatf("switch sequence took %0d core cycles, over 50000", core_cycles - first_cycle));
    if (link_drops != 2)
      note($sformatf("link dropped %0d times", link_drops));

    // a pclk reset at x4 clears the counters of the lanes asleep in P1
    force_width(2);
    wait_ns(300.0);
    pulse_pclk_reset(32 * pclk_period);
    recover("pclk reset at x4");
    snapshot(0);
    for (int p = 4; p < LANES; p++) begin
      reg_expect(REG_ERR_COUNT + 8'(p), 16'hFFFF, 16'h0000, $sformatf("ERR_COUNT of lane %0d asleep through a pclk reset", p));
      reg_expect(REG_IDLE_COUNT + 8'(p), 16'hFFFF, 16'h0000, $sformatf("IDLE_COUNT of lane %0d asleep through a pclk reset", p));
    end
    force_width(4);
    wait_ns(300.0);
    finish_bench();
  endtask

  // resets

  // a frame in the first cycle after the release must be carried out or dropped whole; after a
  // split frame the node is reset once more so that the run can go on
  task automatic ring_reset_first_access(string what);
    frame_t answers[$];
    logic [15:0] value;
    bit ok;
    @(posedge ring_clk);
    ring_rst_n = 0;
    ring_send_q.delete();
    repeat (16) @(posedge ring_clk);
    #0.1;
    ring_frames.delete();
    ring_rst_n = 1;
    ring_send_q.push_back({1'b1, ring_header(0, 1, REG_THR_IDLE)});
    ring_send_q.push_back({1'b1, 16'h0123});
    ring_send_q.push_back({1'b1, ring_header(0, 0, REG_ID)});
    ring_send_q.push_back({1'b1, 16'h0000});
    repeat (16) @(posedge ring_clk);
    answers = ring_frames;
    ring_frames.delete();
    if (answers.size() == 2 && answers[0].header == ring_header(0, 1, REG_THR_IDLE, 1, 0) &&
        answers[1].header == ring_header(0, 0, REG_ID, 1, 0) && answers[1].data == 16'h1C16) begin
      $display("%s: the frame in the first ring_clk cycle after the reset was carried out", what);
      reg_expect(REG_THR_IDLE, 16'hFFFF, 16'h0123, {what, ": first-cycle write carried out"});
    end
    else if (answers.size() == 1 && answers[0].header == ring_header(0, 0, REG_ID, 1, 0) && answers[0].data == 16'h1C16) begin
      $display("%s: the frame in the first ring_clk cycle after the reset was dropped whole", what);
      reg_expect(REG_THR_IDLE, 16'hFFFF, 16'h0100, {what, ": first-cycle write dropped"});
    end
    else begin
      string text;
      text = "";
      foreach (answers[i])
        text = {text, $sformatf(" %04x:%04x", answers[i].header, answers[i].data)};
      fail($sformatf("%s: a frame sent in the first ring_clk cycle after the reset was split; frames back:%s", what, text));
      pulse_ring_reset(16 * ring_period);
    end
    reg_write(REG_THR_IDLE, 16'h0100);
  endtask

  task automatic test_resets();
    logic [31:0] power_before;
    logic [15:0] value;
    bit rate_before;
    bit error_seen;
    random_skew(3);
    start_bench();
    set_map(REVERSED_MAP);
    set_rate(1);
    force_width(2);
    wait_ns(600.0);

    // pclk reset alone
    power_before = pipe_power_down;
    rate_before = pipe_rate;
    for (int p = 0; p < LANES; p++)
      status_inject[p] = 0;
    fork
      pulse_pclk_reset(32 * pclk_period);
      begin
        repeat (4) @(posedge core_pll iff sts_core_edge);
        @(posedge core_pll);
        if (sts_link_up)
          fail("pclk reset: link still up 3 core cycles after the assertion");
      end
      begin
        while (!pclk_rst_n) begin
          @(posedge pclk);
          if (pipe_power_down != power_before || pipe_rate != rate_before)
            fail("pclk reset: PIPE controls changed during the reset");
        end
      end
    join
    recover("pclk reset");
    expect_counters_clear("pclk reset");

    // a lane asleep in P1 through the reset counts nothing after it
    snapshot(0);
    for (int p = 0; p < LANES; p++)
      if (pipe_power_down[2*p +: 2] == 2'b10) begin
        reg_expect(REG_ERR_COUNT + 8'(p), 16'hFFFF, 16'h0000, "pclk reset: ERR_COUNT of a lane in P1");
        reg_expect(REG_IDLE_COUNT + 8'(p), 16'hFFFF, 16'h0000, "pclk reset: IDLE_COUNT of a lane in P1");
      end
    if (pipe_power_down != power_before || pipe_rate != rate_before || sts_width != 2 || sts_rate != 0)
      fail($sformatf("pclk reset: width %0d rate %0b power 0x%08x after the reset", sts_width, sts_rate, pipe_power_down));
    wait_ns(400.0);

    // ring reset alone
    reg_write(REG_CONFIG, 16'h1E5F);
    reg_write(REG_THR_IDLE, 16'h0777);
    reg_write(REG_TICK_LEN, 16'h0E80);
    fork
      ring_reset_first_access("ring reset");
      begin
        wait_ns(12.0);
        ring_send_q.push_back({1'b1, ring_header(0, 1, REG_EST_K)});
        ring_send_q.push_back({1'b1, 16'h0ABC});
      end
    join
    reg_expect(REG_CONFIG, 16'h1FFF, CONFIG_RESET, "ring reset clears the CONFIG shadow");
    reg_expect(REG_EST_K, 16'h0FFF, 16'h0444, "ring reset clears the EST_K shadow; a write in reset is ignored");
    reg_expect(REG_LANE_MAP0, 16'hFFFF, IDENTITY_MAP[15:0], "ring reset clears the LANE_MAP0 shadow");
    reg_expect(REG_TICK_LEN, 16'hFFFF, 16'h0F00, "ring reset returns the TICK_LEN shadow to 0x0F00");
    reg_expect(REG_SNAPSHOT, 16'h0001, 16'h0000, "ring reset clears the snapshot handshake");
    if (sts_width != 2 || sts_rate != 0 || pipe_rate != 0 || !sts_link_up)
      fail("ring reset changed the live configuration");
    wait_ns(600.0);
    if (check_mode != CHECK_STRICT)
      fail("ring reset: checking left strict mode");

    // core reset alone
    reg_write(REG_CONFIG, 16'h1E5F);
    reg_write(REG_TICK_LEN, 16'h1080);
    snapshot(0);
    reg_read(REG_ERR_COUNT, value);
    fork
      pulse_core_reset(64 * core_period);
    join
    @(posedge core_pll);
    if (bus_valid)
      fail("core reset: bus_valid high in the first cycle after the reset");
    repeat (8) @(posedge pclk);
    if (pipe_power_down != 0 || pipe_rate != 1)
      fail($sformatf("core reset: power 0x%08x rate %0b, want every lane in P0 at 64 GT/s", pipe_power_down, pipe_rate));
    recover("core reset");
    config_live = CONFIG_RESET;
    if (sts_width != 4 || sts_rate != 1 || pipe_rate != 1)
      fail($sformatf("core reset: width %0d rate %0b, want x16 FULL", sts_width, sts_rate));
    reg_expect(REG_CONFIG, 16'h1FFF, 16'h1E5F, "core reset keeps the CONFIG shadow");
    reg_expect(REG_TICK_LEN, 16'hFFFF, 16'h1080, "core reset keeps the TICK_LEN shadow");
    reg_write(REG_TICK_LEN, tick_setting);
    wait_ns(500.0);

    // all together, each at its minimum length
    set_rate(1);
    force_width(2);
    wait_ns(400.0);
    for (int p = 0; p < LANES; p++)
      status_inject[p] = 2;
    fork
      pulse_core_reset(64 * core_period);
      pulse_pclk_reset(32 * pclk_period);
      ring_reset_first_access("all resets");
    join
    config_live = CONFIG_RESET;
    reg_expect(REG_CONFIG, 16'h1FFF, CONFIG_RESET, "all resets clear the CONFIG shadow");
    reg_expect(REG_TICK_LEN, 16'hFFFF, 16'h0F00, "all resets return the TICK_LEN shadow to 0x0F00");
    expect_counters_clear("all resets");
    recover("all resets");
    if (sts_width != 4 || sts_rate != 1)
      fail("all resets: not back to x16 FULL");
    wait_ns(500.0);
    finish_bench();
  endtask

  // reset phases

  task automatic test_reset_phase();
    logic [15:0] value;
    random_skew(4);
    am_period = 32 + 16 * $urandom_range(0, 4);
    start_bench();
    reg_write(REG_THR_IDLE, 16'h0000);
    write_config(CONFIG_RESET);
    wait_ns(200.0);

    // pclk reset across a pclk period
    for (int i = 0; i < 8; i++) begin
      @(posedge pclk);
      wait_ns(pclk_period * (real'(i) / 8.0) + real'($urandom_range(0, 40)) / 1000.0);
      pulse_pclk_reset(32 * pclk_period + pclk_period * real'((3 * i) % 8) / 8.0);
      recover($sformatf("pclk reset phase %0d", i));
    end

    // ring reset in each cycle of a commit and of a snapshot
    for (int i = 0; i < 12; i++) begin
      bit lp_target;
      bit lp_before;
      bit snap;
      snap = (i % 2) == 1;
      lp_before = sts_lp_req;
      lp_target = !config_live[12];
      reg_write(REG_THR_IDLE, 16'h0000);
      reg_write(REG_CONFIG, {config_live[15:13], lp_target, config_live[11:0]});
      @(posedge ring_clk);
      ring_send_q.push_back({1'b1, ring_header(0, 1, snap ? REG_SNAPSHOT : REG_COMMIT)});
      ring_send_q.push_back({1'b1, 16'h0001});
      repeat (i / 2 + 1) @(posedge ring_clk);
      wait_ns(ring_period * real'(i % 4) / 4.0 + real'($urandom_range(0, 100)) / 1000.0);
      snap_pclk_first = pclk_cycles;
      pulse_ring_reset(16 * ring_period);
      if (snap)
        markers.snapshot(1, snap_pclk_first - 16, pclk_cycles, 0);
      wait_ns(100.0);
      if (!snap) begin
        if (sts_lp_req == lp_target)
          config_live[12] = lp_target;
        else if (sts_lp_req != lp_before)
          fail($sformatf("ring reset in commit cycle %0d: sts_lp_req neither old nor new", i / 2));
      end
      reg_expect(REG_COMMIT, 16'h0001, 16'h0000, $sformatf("commit handshake after ring reset %0d", i));
      reg_expect(REG_SNAPSHOT, 16'h0001, 16'h0000, $sformatf("snapshot handshake after ring reset %0d", i));
      snapshot(0);
      reg_read(REG_STATUS, value);
      if (value[4] != sts_link_up || value[2:0] != sts_width)
        fail($sformatf("STATUS 0x%04x after ring reset %0d", value, i));
      reg_write(REG_THR_IDLE, 16'h0000);
      write_config(config_live);
    end
    if (check_mode != CHECK_STRICT)
      fail("ring resets disturbed the data path");

    // core reset across a pclk period, from x8
    for (int i = 0; i < 4; i++) begin
      force_width(3);
      wait_ns(200.0);
      @(posedge pclk);
      wait_ns(pclk_period * real'(i) / 4.0 + real'($urandom_range(0, 60)) / 1000.0);
      pulse_core_reset(64 * core_period + core_period * real'(i) / 4.0);
      config_live = CONFIG_RESET;
      recover($sformatf("core reset phase %0d", i));
      if (sts_width != 4 || pipe_power_down != 0)
        fail($sformatf("core reset phase %0d: not x16 with every lane in P0", i));
      reg_write(REG_THR_IDLE, 16'h0000);
      write_config(CONFIG_RESET);
    end
    finish_bench();
  endtask

  // stall

  task automatic test_stall();
    logic [15:0] value;
    // lane 5 early by 5 to 8 ns
    random_skew(3);
    for (int p = 0; p < LANES; p++)
      skew_ns[p] = (p == 5) ? 0.0 : skew_ns[p] + 5.0;
    start_bench();
    ready_mode = 1;
    wait_ns(2000.0);
    ready_mode = 4;
    wait_ns(800.0);
    ready_mode = 2;
    wait_ns(1500.0);

    // markers every 20 words, so the early lane holds several records through each stall
    am_period = 20;
    ready_mode = 1;
    wait_ns(1500.0);
    ready_mode = 2;
    wait_ns(800.0);
    am_period = 64;
    ready_mode = 0;
    set_rate(1);
    ready_mode = 1;
    wait_ns(1500.0);
    ready_mode = 2;
    wait_ns(1200.0);
    ready_mode = 0;
    if (link_drops != 1)
      fail($sformatf("link dropped %0d times, only the rate change may drop it", link_drops));
    snapshot(0);
    reg_expect(REG_DESKEW_ERR, 16'hFFFF, 16'h0000, "no overflow within the ready contract");
    marker_expect("no record dropped within the ready contract", 1, 16'h0000);

    // eight extra AMs on lane 5: that lane drops records, and no other lane does
    set_rate(0);
    wait_ns(300.0);
    marker_train(5, 8, "extra AMs on lane 5");
    snapshot(0);
    marker_expect("extra AMs on lane 5", 1, 16'h0020);
    reg_expect(REG_DESKEW_ERR, 16'hFFFF, 16'h0000, "a dropped record is not an overflow");

    // kept by a snapshot that does not clear, cleared by one that does
    snapshot(0);
    marker_expect("second snapshot without a clear", 1, 16'h0020);
    snapshot(1);
    marker_expect("clearing snapshot", 1, 16'h0020);
    snapshot(0);
    marker_expect("snapshot after the clear", 1, 16'h0000);
    marker_train(9, 8, "extra AMs on lane 9 after the clear");
    snapshot(0);
    marker_expect("drop after the clear", 1, 16'h0200);

    // ring reset and core reset alone keep the bits and their copies
    pulse_ring_reset(16 * ring_period);
    marker_expect("first read after a ring reset", 1, 16'h0200);
    snapshot(0);
    marker_expect("snapshot after a ring reset", 1, 16'h0200);
    pulse_core_reset(64 * core_period);
    config_live = CONFIG_RESET;
    marker_expect("first read after a core reset", 1, 16'h0200);
    recover("core reset");
    snapshot(0);
    marker_expect("snapshot after a core reset", 1, 16'h0200);

    // a core reset as lane 5's fifth extra AM arrives: no drop is reported from the assertion on
    snapshot(1);
    marker_train(5, 80, "extra AMs on lane 5 across a core reset", 4);
    snapshot(0);
    marker_expect("extra AMs across a core reset", 1, 16'h0000);

    // pclk reset alone clears the bits and their copies
    snapshot(1);
    marker_train(12, 8, "extra AMs on lane 12 before a pclk reset");
    snapshot(0);
    marker_expect("extra AMs on lane 12", 1, 16'h1000);
    pulse_pclk_reset(32 * pclk_period);
    marker_expect("first read after a pclk reset", 1, 16'h0000);
    recover("pclk reset");
    snapshot(0);
    marker_expect("snapshot after a pclk reset", 1, 16'h0000);

    // an AM taken as the lane's clock stops
    marker_at_gate_close();
    finish_bench();
  endtask

  // AMs in place of SKP on one lane, back to back, under the worst ready pattern
  // The other lanes never reach these records, so the lane's queue fills and it drops the later ones
  // while the link is up. The link goes down when the read reaches the first of them. With reset_at,
  // the train follows an AM and core_rst_n is asserted as that extra AM reaches the port, so that the
  // queue is full from then on through the reset and its release.
  task automatic marker_train(int lane, int count, string what, int reset_at = -1);
    realtime start;
    int first;
    check_mode = CHECK_LOOSE;
    ready_mode = 1;
    wait_ns(100.0);
    @(posedge pclk);
    first = extra_sent;
    extra_lane = lane;
    extra_left = count;
    skp_pending = count;
    tx_need_am = reset_at >= 0;
    start = $realtime;
    if (reset_at >= 0) begin
      while (driven[lane].marker != EXTRA_MARKER + first + reset_at && $realtime < start + 200.0) begin
        @(posedge pclk);
        #0.2;
      end
      pulse_core_reset(64 * core_period);
      config_live = CONFIG_RESET;
    end
    while (sts_link_up && $realtime < start + 2000.0)
      @(posedge pclk);
    if (sts_link_up)
      fail($sformatf("%s: link still up 2 us after %0d AMs on lane %0d", what, count, lane));
    while (extra_left > 0 && $realtime < start + 2000.0)
      @(posedge pclk);
    if (extra_left != 0)
      fail($sformatf("%s: %0d AMs not sent", what, extra_left));
    ready_mode = 0;
    recover(what);
  endtask

  // pclk edge at which each lane entered P1, read after the edge
  longint p1_edge[LANES];
  bit p1_now[LANES];

  always @(posedge pclk) begin
    #0.05;
    for (int p = 0; p < LANES; p++) begin
      if (pipe_power_down[2*p +: 2] == 2'b10 && !p1_now[p])
        p1_edge[p] = pclk_cycles;
      p1_now[p] = pipe_power_down[2*p +: 2] == 2'b10;
    end
  end

  // AM pushed into a full record queue as the lane's clock stops
  // At a downshift to x8, lane 12 holds its switch record at the head until the switch is taken, and
  // four switch AMs behind it fill its queue. Once the switch is taken the lane parks on the first of
  // them, one more AM fills the queue again, and the next is taken at the edge at which lane 12 enters
  // P1 and its clock stops. That AM is dropped only when the clock restarts, so MARKER_ERR must stay
  // clear while the lane sleeps, with the link up. The delay from the switch marker to P1 is measured on
  // a first downshift, and the AMs are aimed again on a miss. A pclk reset then clears the parked queue.
  task automatic marker_at_gate_close();
    longint gap;
    longint stop;
    logic [15:0] value;
    bit hit;
    am_period = 240;

    stop = p1_edge[12];
    force_width(3);
    wait_ns(100.0);
    if (p1_edge[12] == stop)
      fail("AM at the clock stop: lane 12 not in P1 after the downshift");
    gap = p1_edge[12] - switch_made_at;
    force_width(4);

    hit = 0;
    for (int attempt = 0; attempt < 3 && !hit; attempt++) begin
      int switches;
      bit link_held;
      snapshot(1);
      tx_need_am = 1;
      wait_ns(40.0);
      stop = p1_edge[12];
      switches = switches_sent;
      fork
        force_width(3);
        begin
          longint last;
          while (switches_sent == switches)
            @(posedge pclk);
          last = switch_made_at + gap - 1 - longint'(skew_ns[12] / pclk_period + 0.5);
          extra_lane = 12;
          switch_am_until = last - 3;
          am_plan = '{last - 6, last - 5, last - 4, last - 3, last - 1, last};
        end
      join
      while (p1_edge[12] == stop)
        @(posedge pclk);
      link_held = 1;
      repeat (40) begin
        @(posedge pclk);
        link_held &= sts_link_up;
      end
      hit = extra_sampled_at == p1_edge[12];
      snapshot(0);
      reg_read(REG_MARKER_ERR, value);
      $display("AM at the clock stop, try %0d: last AM taken at pclk edge %0d, P1 at %0d, link held %0b, MARKER_ERR 0x%04x",
               attempt, extra_sampled_at, p1_edge[12], link_held, value);
      if (hit && !link_held)
        fail("AM at the clock stop: link down after a downshift");
      if (hit && value[12])
        fail("AM at the clock stop: lane 12 reports a drop while its clock is stopped");
      gap = p1_edge[12] - switch_made_at;
      switch_am_until = -1;
      pulse_pclk_reset(32 * pclk_period);
      recover("AM at the clock stop, pclk reset");
      force_width(4);
    end
    if (!hit)
      fail("AM at the clock stop: no AM taken at the edge at which lane 12 entered P1 in three tries");
    am_period = 64;
  endtask

  // ordered-set gaps

  task automatic test_osgap();
    for (int p = 0; p < LANES; p++)
      skew_ns[p] = real'(p % 3);
    skew_ns[14] = 7.0;
    skew_ns[15] = 8.0;
    start_bench();
    for (int shift = 0; shift < 6; shift++) begin
      pclk_stretch = 0.111;
      for (int gap = 1; gap <= 4; gap++)
        for (int phase = 0; phase < 3; phase++) begin
          while ((tx_columns % 3) != phase)
            @(posedge pclk);
          if (phase == 2) begin
            tx_need_am = 1;
            skp_pending = gap - 1;
          end else
            skp_pending = gap;
          repeat (17) @(posedge pclk);
        end
    end
    if (link_drops != 0)
      fail("link dropped during ordered-set gaps");

    // downshifts with the two slowest lanes one word apart, at both column parities
    for (int parity = 0; parity < 2; parity++) begin
      grant_parity = parity;
      force_width(3);
      wait_ns(300.0);
      grant_parity = 1 - parity;
      force_width(4);
      wait_ns(300.0);
    end
    force_width(2);
    wait_ns(300.0);
    force_width(4);
    wait_ns(300.0);
    finish_bench();
  endtask

  // widths

  task automatic test_widths();
    random_skew(3);
    start_bench();
    force_width(3);
    wait_ns(300.0);
    check_lane_power("x8");
    wait_ns(500.0);

    // downshift by policy
    reg_write(REG_THR_UTIL_LOW, 16'h0100);
    reg_write(REG_THR_UTIL_HIGH, 16'h01FF);
    reg_write(REG_THR_TXQ_LOW, 16'h0010);
    reg_write(REG_THR_TXQ_HIGH, 16'hFFFF);
    depth_value = 16'h0000;
    write_config(config_word(0, 4, 1, 1, 0, 0, 0));
    wait_width(1, 12000.0, "policy downshift to x2");
    wait_ns(300.0);
    check_lane_power("x2");
    wait_ns(800.0);

    force_width(0);
    wait_ns(300.0);
    check_lane_power("x1");
    wait_ns(1200.0);

    // upshift by policy on queue depth
    reg_write(REG_THR_TXQ_HIGH, 16'h0100);
    depth_value = 16'h0200;
    write_config(config_word(0, 4, 1, 1, 0, 0, 0));
    wait_width(4, 12000.0, "policy upshift to x16");
    wait_ns(300.0);
    check_lane_power("x16");
    wait_ns(600.0);

    // logical lane 0 alone at x1 on physical lane 2, reading a backlog up to a marker
    // The rest of x4 is 12 ns later, so the switch to x1 waits while lane 2 fills, and the AM 32 words
    // after the switch marker is reached with reads back to back. Lane 2's data words are counted so
    // that this AM lands once at an offset of 0 to 3 and once at 4 to 7 in a group of eight words.
    // Each x1 stretch ends with an upshift, which finds its switch point only if lane 2 stopped at
    // that AM.
    set_map(SWAP02_MAP);
    force_width(2);
    am_period = 32;
    tx_budget = 0;
    wait_ns(300.0);
    for (int p = 0; p < 4; p++)
      if (p != 2)
        skew_ns[p] = skew_ns[2] + 12.0;
    for (int half = 0; half < 2; half++) begin
      if ((data_words[2] / 4) % 2 != half) begin
        tx_budget = 1;
        wait_ns(100.0);
      end
      fork
        force_width(0);
        begin
          while (tx_grant < 0)
            @(posedge pclk);
          tx_budget = -1;
        end
      join
      wait_ns(300.0);
      force_width(2);
      tx_budget = 0;
      wait_ns(300.0);
    end
    am_period = 64;
    tx_budget = -1;
    force_width(4);
    wait_ns(300.0);

    // logical lane 1 on physical lane 4: the upshift from x1 must wake lane 4
    set_map(SWAP14_MAP);
    force_width(0);
    wait_ns(300.0);
    force_width(1);

    // a request that waits only for the hold-off follows the switch 16 ticks later
    force_width(0);
    $display("downshift requested %0.1f ns after the last switch", req_rise_time - last_switch_fall);
    if (req_rise_time - last_switch_fall > 17.0 * tick_ns() + 20.0)
      fail($sformatf("width request %0.1f ns after the last switch, over 16 ticks and the next tick",
                     req_rise_time - last_switch_fall));
    wait_ns(300.0);
    check_lane_power("x1 with logical lane 1 on physical lane 4");

    // upshift by the policy on utilization alone
    reg_write(REG_THR_UTIL_LOW, 16'h0000);
    reg_write(REG_THR_UTIL_HIGH, 16'h0008);
    reg_write(REG_THR_TXQ_LOW, 16'h0000);
    reg_write(REG_THR_TXQ_HIGH, 16'hFFFF);
    depth_value = 16'h0000;
    write_config(config_word(0, 4, 0, 1, 0, 0, 0));
    wait_width(4, 12000.0, "policy upshift to x16 on utilization");
    wait_ns(300.0);
    check_lane_power("x16 on utilization");

    // the policy asks for nothing while neither bound is crossed
    reg_write(REG_THR_UTIL_HIGH, 16'h01FF);
    begin
      int rises;
      write_config(config_word(0, 4, 0, 1, 0, 0, 0));
      rises = req_rises;
      wait_ns(1000.0);
      if (req_rises != rises || sts_width != 4)
        fail($sformatf("width request with utilization and queue depth between their bounds (width code %0d)", sts_width));
    end

    // downshifts committed as soon as the last switch is taken, after a switch to x8 granted 40 to 43 ns
    // after its request: the switch moves against the tick by whole pclk cycles, so the hold-offs start
    // at both parities of the core cycle against the tick
    for (int pass = 0; pass < 4; pass++) begin
      negotiate_ns = 40.0 + real'(pass);
      force_width(3);
      negotiate_ns = 40.0;
      force_width(2);
      $display("downshift to x4 requested %0.1f ns after the switch to x8, granted after %0d ns", req_rise_time - last_switch_fall,
               40 + pass);
      if (req_rise_time - last_switch_fall > 17.0 * tick_ns() + 20.0)
        fail($sformatf("width request %0.1f ns after the last switch, over 16 ticks and the next tick",
                       req_rise_time - last_switch_fall));
      force_width(4);
    end
    wait_ns(300.0);
    tick_both_rates();
    finish_bench();
  endtask

  // lane map

  task automatic test_map();
    int applied;
    logic [63:0] maps[2];
    random_skew(3);
    start_bench();
    set_map(REVERSED_MAP);
    wait_ns(500.0);
    force_width(2);
    wait_ns(300.0);
    check_lane_power("x4 reversed");
    wait_ns(500.0);
    force_width(4);
    wait_ns(300.0);
    set_map(REPAIR_MAP);
    wait_ns(500.0);

    // ring reset alone keeps the live map
    pulse_ring_reset(16 * ring_period);
    reg_expect(REG_LANE_MAP0, 16'hFFFF, IDENTITY_MAP[15:0], "ring reset clears LANE_MAP0");
    reg_expect(REG_LANE_MAP0 + 8'd2, 16'hFFFF, IDENTITY_MAP[47:32], "ring reset clears LANE_MAP2");
    config_live = CONFIG_RESET | 16'h0180 | 16'(4 << 9);
    wait_ns(500.0);

    // ring reset in each cycle of a commit
    maps[0] = REVERSED_MAP;
    maps[1] = REPAIR_MAP;
    applied = 0;
    for (int i = 0; i < 8; i++) begin
      logic [63:0] map;
      int rises;
      realtime start;
      map = (map_entry(chan_map, 0) == 15) ? REPAIR_MAP : REVERSED_MAP;
      reg_write(REG_CONFIG, config_live);
      for (int w = 0; w < 4; w++)
        reg_write(REG_LANE_MAP0 + 8'(w), map[16*w +: 16]);
      map_next = map;
      model_map_next = map;
      map_pending = 1;
      rises = quiesce_rises;
      @(posedge ring_clk);
      ring_send_q.push_back({1'b1, ring_header(0, 1, REG_COMMIT)});
      ring_send_q.push_back({1'b1, 16'h0001});
      repeat (i + 1) @(posedge ring_clk);
      wait_ns(real'($urandom_range(0, 3900)) / 1000.0);
      pulse_ring_reset(16 * ring_period);
      start = $realtime;
      while (quiesce_rises == rises && $realtime < start + 1500.0)
        @(posedge core_pll);
      if (quiesce_rises != rises) begin
        applied++;
        wait_quiesce(rises, $sformatf("commit with ring reset in cycle %0d", i));
        if (map_pending)
          fail("map commit under ring reset: the transmitter never paused");
      end else
        map_pending = 0;
      wait_words(16, 3000.0, $sformatf("traffic after ring reset in commit cycle %0d", i));
    end
    $display("ring reset during a map commit: %0d of 8 commits took effect", applied);
    if (check_mode != CHECK_STRICT)
      fail("map commits under ring reset disturbed the data");

    // two logical lanes on one physical lane
    set_map(IDENTITY_MAP);
    wait_ns(300.0);
    set_map(64'hFEDC_BA98_7654_3200, IDENTITY_MAP, 0);
    wait_words(200, 2000.0, "map naming physical lane 0 twice");
    set_map(IDENTITY_MAP);
    wait_ns(300.0);

    // logical 0 and 8 share a seed, so the doubled lane descrambles the same either way
    set_map(64'hFEDC_BA90_7654_3210, IDENTITY_MAP, 0);
    wait_ns(100.0);
    check_lane_power("x16 without physical lane 8");
    force_width(3);
    wait_ns(300.0);
    check_lane_power("x8 without physical lane 8");
    force_width(4);
    wait_ns(300.0);
    check_lane_power("upshift to x16 without physical lane 8");
    wait_words(200, 2000.0, "map naming physical lane 0 twice and lane 8 not at all");
    set_map(IDENTITY_MAP);
    wait_ns(300.0);
    check_lane_power("x16 after lane 8 is named again");

    // logical 15 on physical lane 7 as well, so lane 15 is left out at x16
    set_map(64'h7EDC_BA98_7654_3210, IDENTITY_MAP, 0);
    wait_ns(100.0);
    check_lane_power("x16 without physical lane 15");
    wait_words(100, 2000.0, "map naming physical lane 7 twice and lane 15 not at all");

    // logical 5 and 15 swapped, so physical lane 15 descrambles with logical 5's seed
    set_map(64'h5EDC_BA98_76F4_3210);
    wait_words(100, 2000.0, "logical lanes 5 and 15 swapped");
    set_map(IDENTITY_MAP);
    wait_ns(300.0);

    // logical 8 and 9 swapped, so physical lane 9 descrambles with the seed of logical 0 mod 8
    set_map(SWAP89_MAP);
    wait_words(100, 2000.0, "logical lanes 8 and 9 swapped");
    set_map(IDENTITY_MAP);
    wait_ns(300.0);

    // one word in flight when the quiesce starts, with lane 7 late by 50 ns
    // The lane is within the FIFO but far beyond the skew budget, so traffic stops before the change
    // and is limited to 16 words after it. The drain must wait for the late lane, although no read
    // can be issued for longer than 64 core cycles.
    begin
      int rises;
      tx_budget = 0;
      wait_ns(300.0);
      skew_ns[7] = 50.0;
      wait_ns(100.0);
      for (int i = 0; i < 4; i++)
        reg_write(REG_LANE_MAP0 + 8'(i), REVERSED_MAP[16*i +: 16]);
      map_next = REVERSED_MAP;
      model_map_next = REVERSED_MAP;
      map_pending = 1;
      rises = quiesce_rises;
      fork
        commit();
        begin
          while (!sts_quiesce_req)
            @(posedge core_pll);
          tx_budget = 1;
        end
      join
      wait_quiesce(rises, "map change with a word on a late lane");
      if (map_pending)
        fail("map change with a word on a late lane: the transmitter never paused");
      tx_budget = 16;
      wait_words(16, 3000.0, "traffic after the map change with a late lane");
    end
    finish_bench();
  endtask

  // ring

  task automatic test_ring();
    logic [15:0] value;
    logic [15:0] patterns[3];
    frame_t answer;
    frame_t answers[$];
    bit ok;
    random_skew(3);
    start_bench();

    // identity and reset values
    reg_expect(REG_ID, 16'hFFFF, 16'h1C16, "ID");
    reg_expect(REG_COMMIT, 16'h0001, 16'h0000, "COMMIT idle");
    reg_expect(REG_CONFIG, 16'h1FFF, CONFIG_RESET, "CONFIG reset");
    reg_expect(REG_EST_K, 16'h0FFF, 16'h0444, "EST_K reset");
    reg_expect(REG_THR_UTIL_LOW, 16'h01FF, 16'h0040, "THR_UTIL_LOW reset");
    reg_expect(REG_THR_UTIL_HIGH, 16'h01FF, 16'h00C0, "THR_UTIL_HIGH reset");
    reg_expect(REG_THR_TXQ_LOW, 16'hFFFF, 16'h0010, "THR_TXQ_LOW reset");
    reg_expect(REG_THR_TXQ_HIGH, 16'hFFFF, 16'h0100, "THR_TXQ_HIGH reset");
    reg_expect(REG_THR_IDLE, 16'hFFFF, 16'h0100, "THR_IDLE reset");
    for (int i = 0; i < 4; i++)
      reg_expect(REG_LANE_MAP0 + 8'(i), 16'hFFFF, IDENTITY_MAP[16*i +: 16], "LANE_MAP reset");
    reg_expect(REG_RETRAIN, 16'hFFFF, 16'h0000, "RETRAIN reset");
    reg_expect(REG_TICK_LEN, 16'hFFFF, tick_setting, "TICK_LEN reset, or the setting for the period");
    reg_expect(REG_SNAPSHOT, 16'h0001, 16'h0000, "SNAPSHOT idle");
    reg_expect(REG_STATUS, 16'hFFFF, 16'h0000, "STATUS before any snapshot");
    reg_expect(REG_MARKER_ERR, 16'hFFFF, 16'h0000, "MARKER_ERR before any snapshot");
    expect_counters_clear("start");

    // shadows read back at once
    patterns[0] = 16'hFFFF;
    patterns[1] = 16'h5A5A;
    patterns[2] = 16'hA5A5;
    for (int n = 0; n < 3; n++) begin
      reg_write(REG_CONFIG, patterns[n]);
      reg_expect(REG_CONFIG, 16'h1FFF, patterns[n], "CONFIG shadow");
      reg_write(REG_EST_K, patterns[n]);
      reg_expect(REG_EST_K, 16'h0FFF, patterns[n], "EST_K shadow");
      for (int a = 4; a <= 8; a++) begin
        reg_write(8'(a), patterns[n]);
        reg_expect(8'(a), (a < 6) ? 16'h01FF : 16'hFFFF, patterns[n], "threshold shadow");
      end
      for (int a = 9; a <= 14; a++) begin
        reg_write(8'(a), patterns[n]);
        reg_expect(8'(a), 16'hFFFF, patterns[n], "map, retrain or tick shadow");
      end
    end
    if (!sts_link_up || sts_width != 4 || sts_retrain || sts_quiesce_req)
      fail("shadow writes without a commit changed the live configuration");
    reg_write(REG_CONFIG, CONFIG_RESET);
    reg_write(REG_EST_K, 16'h0444);
    reg_write(REG_THR_UTIL_LOW, 16'h0040);
    reg_write(REG_THR_UTIL_HIGH, 16'h00C0);
    reg_write(REG_THR_TXQ_LOW, 16'h0010);
    reg_write(REG_THR_TXQ_HIGH, 16'h0100);
    reg_write(REG_THR_IDLE, 16'h0100);
    for (int i = 0; i < 4; i++)
      reg_write(REG_LANE_MAP0 + 8'(i), IDENTITY_MAP[16*i +: 16]);
    reg_write(REG_RETRAIN, 16'h0000);
    reg_write(REG_TICK_LEN, tick_setting);

    // unlisted addresses
    for (int n = 0; n < 7; n++) begin
      logic [7:0] address;
      bit done;
      bit busy;
      address = (n == 0) ? 8'h19 : (n == 1) ? 8'h0F : (n == 2) ? 8'h18 : (n == 3) ? 8'h1F :
                (n == 4) ? 8'h40 : (n == 5) ? 8'h7F : 8'hFF;
      ring_access(1, address, 16'hBEEF, value, done, busy);
      if (!done)
        fail($sformatf("write to unlisted 0x%02x not done", address));
      ring_access(0, address, 16'hBEEF, value, done, busy);
      if (!done || value != 16'h0000)
        fail($sformatf("read of unlisted 0x%02x gives 0x%04x done %0b", address, value, done));
    end
    reg_expect(REG_CONFIG, 16'h1FFF, CONFIG_RESET, "unlisted writes change nothing");
    reg_expect(REG_ID, 16'hFFFF, 16'h1C16, "unlisted writes change nothing");

    // hop counts, done and busy frames
    ring_frame(ring_header(3, 0, REG_ID), 16'hBEEF, answer, ok);
    if (!ok || answer.header != ring_header(2, 0, REG_ID) || answer.data != 16'hBEEF)
      fail($sformatf("read with hop 3 came back 0x%04x 0x%04x", answer.header, answer.data));
    ring_frame(ring_header(1, 1, REG_THR_IDLE), 16'h0999, answer, ok);
    if (!ok || answer.header != ring_header(0, 1, REG_THR_IDLE) || answer.data != 16'h0999)
      fail($sformatf("write with hop 1 came back 0x%04x 0x%04x", answer.header, answer.data));
    ring_frame(ring_header(15, 1, REG_THR_IDLE), 16'h0998, answer, ok);
    if (!ok || answer.header != ring_header(14, 1, REG_THR_IDLE))
      fail($sformatf("write with hop 15 came back 0x%04x", answer.header));
    reg_expect(REG_THR_IDLE, 16'hFFFF, 16'h0100, "a frame passed on is not carried out");
    ring_frame(ring_header(0, 0, REG_ID, 1, 0), 16'h1234, answer, ok);
    if (!ok || answer.header != ring_header(0, 0, REG_ID, 1, 0) || answer.data != 16'h1234)
      fail($sformatf("done frame not passed unchanged: 0x%04x 0x%04x", answer.header, answer.data));
    ring_frame(ring_header(2, 1, REG_THR_IDLE, 0, 1), 16'h0555, answer, ok);
    if (!ok || answer.header != ring_header(2, 1, REG_THR_IDLE, 0, 1) || answer.data != 16'h0555)
      fail($sformatf("busy frame not passed unchanged: 0x%04x 0x%04x", answer.header, answer.data));
    reg_expect(REG_THR_IDLE, 16'hFFFF, 16'h0100, "done and busy frames are not carried out");

    // back-to-back frames keep order
    ring_frames.delete();
    ring_send_q.push_back({1'b1, ring_header(0, 0, REG_ID)});
    ring_send_q.push_back({1'b1, 16'h0000});
    ring_send_q.push_back({1'b1, ring_header(0, 0, REG_THR_TXQ_HIGH)});
    ring_send_q.push_back({1'b1, 16'h0000});
    ring_send_q.push_back({1'b1, ring_header(1, 0, REG_ID)});
    ring_send_q.push_back({1'b1, 16'h7777});
    ring_send_q.push_back({1'b1, ring_header(0, 0, REG_EST_K)});
    ring_send_q.push_back({1'b1, 16'h0000});
    ring_wait_frames(4, ok);
    if (!ok || ring_frames[0].data != 16'h1C16 || ring_frames[1].data != 16'h0100 ||
        ring_frames[2].header != ring_header(0, 0, REG_ID) || ring_frames[2].data != 16'h7777 ||
        ring_frames[3].data[11:0] != 12'h444)
      fail("back-to-back frames out of order or wrong");

    // writes while a commit is in flight
    reg_write(REG_THR_IDLE, 16'h0200);
    ring_frames.delete();
    ring_send_q.push_back({1'b1, ring_header(0, 1, REG_COMMIT)});
    ring_send_q.push_back({1'b1, 16'h0001});
    ring_send_q.push_back({1'b1, ring_header(0, 1, REG_THR_IDLE)});
    ring_send_q.push_back({1'b1, 16'h0300});
    ring_send_q.push_back({1'b1, ring_header(0, 0, REG_COMMIT)});
    ring_send_q.push_back({1'b1, 16'h0000});
    ring_wait_frames(3, ok);
    if (!ok || !ring_frames[0].header[10])
      fail("commit not done");
    else begin
      if (!ring_frames[1].header[9] || ring_frames[1].header[10])
        fail($sformatf("shadow write during a commit not refused: 0x%04x", ring_frames[1].header));
      if (!ring_frames[2].header[10] || !ring_frames[2].data[0])
        fail($sformatf("COMMIT read during a commit: 0x%04x 0x%04x", ring_frames[2].header, ring_frames[2].data));
    end
    repeat (8) @(posedge ring_clk);
    reg_expect(REG_THR_IDLE, 16'hFFFF, 16'h0200, "refused write left the shadow");
    ring_frames.delete();
    ring_send_q.push_back({1'b1, ring_header(0, 1, REG_COMMIT)});
    ring_send_q.push_back({1'b1, 16'h0001});
    ring_send_q.push_back({1'b1, ring_header(0, 1, REG_COMMIT)});
    ring_send_q.push_back({1'b1, 16'h0001});
    ring_wait_frames(2, ok);
    if (!ok || !ring_frames[0].header[10] || !ring_frames[1].header[9])
      fail("second commit during a commit not refused");
    repeat (8) @(posedge ring_clk);
    reg_write(REG_THR_IDLE, 16'h0100);
    commit();

    // collisions with a snapshot, each frame right behind the SNAPSHOT write
    for (int n = 0; n < 4; n++) begin
      ring_frames.delete();
      ring_send_q.push_back({1'b1, ring_header(0, 1, REG_SNAPSHOT)});
      ring_send_q.push_back({1'b1, 16'h0000});
      ring_send_q.push_back({1'b1, ring_header(0, n == 1, (n == 0) ? REG_STATUS : (n == 3) ? REG_MARKER_ERR : REG_SNAPSHOT)});
      ring_send_q.push_back({1'b1, (n == 3) ? 16'h5A5A : 16'h0000});
      ring_wait_frames(2, ok);
      if (!ok || !ring_frames[0].header[10])
        fail("snapshot not done");
      else if (n == 0 && !ring_frames[1].header[9])
        fail("STATUS read during a snapshot not refused");
      else if (n == 1 && !ring_frames[1].header[9])
        fail("SNAPSHOT write during a snapshot not refused");
      else if (n == 2 && (!ring_frames[1].header[10] || !ring_frames[1].data[0]))
        fail($sformatf("SNAPSHOT read right after the write gives 0x%04x 0x%04x", ring_frames[1].header, ring_frames[1].data));
      else if (n == 3 && (!ring_frames[1].header[9] || ring_frames[1].header[10] || ring_frames[1].data != 16'h5A5A))
        fail($sformatf("MARKER_ERR read during a snapshot gives 0x%04x 0x%04x, want refused and unchanged",
                       ring_frames[1].header, ring_frames[1].data));
      repeat (8) @(posedge ring_clk);
    end
    ring_frames.delete();
    ring_send_q.push_back({1'b1, ring_header(0, 1, REG_SNAPSHOT)});
    ring_send_q.push_back({1'b1, 16'h0000});
    ring_send_q.push_back({1'b1, ring_header(0, 1, REG_THR_IDLE)});
    ring_send_q.push_back({1'b1, 16'h0100});
    ring_wait_frames(2, ok);
    if (!ok || !ring_frames[1].header[10])
      fail("shadow write during a snapshot refused");
    repeat (8) @(posedge ring_clk);

    // status snapshot
    snapshot(0);
    reg_read(REG_STATUS, value);
    if (value[2:0] != 3'd4 || !value[3] || !value[4] || value[5] || value[7] || value[11])
      fail($sformatf("STATUS 0x%04x, want x16 FULL link up", value));

    // counters while they count, then cleared
    begin
      longint low[LANES];
      longint high[LANES];
      logic [15:0] counts[LANES];
      snapshot(0);
      for (int p = 0; p < LANES; p++) begin
        reg_read(REG_IDLE_COUNT + 8'(p), counts[p]);
        low[p] = port_count(1, p, snap_pclk_first - 4);
        high[p] = port_count(1, p, snap_pclk_last);
        if (counts[p] < low[p] || counts[p] > high[p])
          fail($sformatf("IDLE_COUNT %0d is %0d, port saw %0d to %0d", p, counts[p], low[p], high[p]));
        reg_expect(REG_ERR_COUNT + 8'(p), 16'hFFFF, 16'h0000, "no PIPE errors");
      end
      snapshot(1);
      for (int p = 0; p < LANES; p++) begin
        low[p] = port_count(1, p, snap_pclk_last);
        high[p] = port_count(1, p, snap_pclk_first - 4);
      end
      wait_ns(700.0);
      snapshot(0);
      for (int p = 0; p < LANES; p++) begin
        longint most;
        longint least;
        reg_read(REG_IDLE_COUNT + 8'(p), counts[p]);
        most = port_count(1, p, snap_pclk_last) - high[p];
        least = port_count(1, p, snap_pclk_first - 4) - low[p];
        if (counts[p] < least || counts[p] > most)
          fail($sformatf("IDLE_COUNT %0d after a clear is %0d, port saw %0d to %0d", p, counts[p], least, most));
      end
    end
    finish_bench();
  endtask

  // upshift

  task automatic test_upshift();
    for (int p = 0; p < LANES; p++)
      skew_ns[p] = real'(p % 3);
    skew_ns[4] = 8.0;
    skew_ns[9] = 8.0;
    skew_ns[10] = 8.0;
    skew_ns[13] = 8.0;
    start_bench();
    force_width(2, 3);
    wait_ns(300.0);
    check_lane_power("x4 after a grant of x8 then x4");
    wait_ns(500.0);
    force_width(4, 3);
    wait_ns(300.0);
    check_lane_power("x16 after a grant of x8 then x16");
    wait_ns(500.0);
    if (req_rises != 4 || switches_sent != 4)
      fail($sformatf("%0d requests and %0d switch markers, want 4 of each", req_rises, switches_sent));
    force_width(2);
    wait_ns(300.0);
    force_width(4);
    wait_ns(500.0);

    // x16 requested from x2 and x4 granted: the late lanes 4, 9, 10 and 13 are awake outside the new
    // width and see the switch marker only after the switch
    force_width(1);
    wait_ns(300.0);
    force_width(4, 2);
    wait_ns(300.0);
    check_lane_power("x16 after a grant of x4 then x16");

    // wake time-out with one lane that never leaves electrical idle
    force_width(2);
    wait_ns(300.0);
    lane_dead[9] = 1;
    begin
      logic [15:0] value;
      int rises;
      realtime woken;
      real limit;
      rises = req_rises;
      value = config_live;
      value[11:9] = 3'd4;
      write_config(value);
      woken = $realtime;
      limit = 1024.0 * tick_ns();
      wait_ns(limit + 400.0);
      if (req_rises != rises)
        fail("width request raised with lane 9 still in electrical idle");
      // the policy may wake the lanes again 16 ticks after the time-out, so the P1 entry is timed
      for (int p = 4; p < LANES; p++)
        if (p1_since[p] < woken + limit - 100.0 || p1_since[p] > woken + limit + 400.0)
          fail($sformatf("lane %0d last entered P1 %0.1f ns after the wake, want about 1,024 ticks", p, p1_since[p] - woken));
      for (int p = 4; p < LANES; p++)
        if (p0_length[p] < limit - 10.0 || p0_length[p] > limit + 10.0)
          fail($sformatf("lane %0d back in P1 %0.1f ns after it left P1, want 1,024 ticks", p, p0_length[p]));
      snapshot(0);
      reg_read(REG_LINK_ERR, value);
      if (!value[1])
        fail($sformatf("LINK_ERR 0x%04x after the wake time-out, want bit 1", value));
      snapshot(1);
      snapshot(0);
      reg_expect(REG_LINK_ERR, 16'h0003, 16'h0000, "LINK_ERR cleared by a clearing snapshot");
      lane_dead[9] = 0;
      wait_width(4, 12000.0, "upshift after the wake time-out");
    end
    wait_ns(300.0);

    // throughput at x16 in FULL at this run's period, measured as in workload
    begin
      realtime start;
      longint words_start;
      real rate;
      am_period = 240;
      skp_period = 480;
      wait_ns(300.0);
      start = $realtime;
      words_start = words_total;
      wait_ns(4000.0);
      rate = real'(words_total - words_start) * 128.0 / ($realtime - start);
      $display("throughput at x16 in FULL at %0d MHz: %0.2f bytes/ns", core_mhz, rate);
      if (rate < 124.8)
        fail($sformatf("%0.2f bytes/ns at x16 in FULL, under 124.8", rate));
      am_period = 64;
      skp_period = 0;
    end
    tick_both_rates();
    finish_bench();
  endtask

  // estimates

  task automatic estimate_read(logic [7:0] address, int which, string what, output int reading);
    logic [15:0] value;
    bit ok;
    reg_read(address, value);
    reading = int'(value);
    if (which < 0)
      ok = estimates.match_util(reading, snap_edge_first - 8, snap_edge_last);
    else
      ok = estimates.match_tick(which, reading, snap_edge_first - 8, snap_edge_last);
    $display("%s: register 0x%02x reads %0d", what, address, reading);
    if (!ok)
      fail($sformatf("%s: register 0x%02x reads %0d, model gives%s", what, address, reading,
                     estimates.window_values(which, snap_edge_first - 8, snap_edge_last)));
  endtask

  task automatic bursts(int count, real gap_ns);
    for (int i = 0; i < count; i++) begin
      tx_budget = 1;
      wait_ns(gap_ns);
    end
  endtask

  task automatic commit_est_k(logic [15:0] value);
    reg_write(REG_EST_K, value);
    commit();
    estimates.set_k(value);
  endtask

  // d core cycles hold n ticks of the live length L when |d S - n L| < S, S being 1 in FULL and 2 in HALF
  // At 15.0 that is a multiple of 15 in FULL and of 15, or 7 or 8 past one, in HALF.
  function automatic bit tick_apart(int apart, bit half);
    longint step;
    longint n;
    step = half ? 512 : 256;
    n = (longint'(apart) * step + tick_live / 2) / tick_live;
    for (longint m = n - 1; m <= n + 1; m++)
      if (m >= 0 && longint'(apart) * step - m * tick_live < step && m * tick_live - longint'(apart) * step < step)
        return 1;
    return 0;
  endfunction

  // Readings of the queue depth at k = 0 while it counts core edges give the core edge of the last tick.
  // With fresh clear the spacing runs on from the first reading of the last call. With commit_after a
  // commit that changes no live setting follows that reading, and must not move the tick.
  int tick_first = 0;

  task automatic tick_readings(int count, bit half, bit fresh = 1, int commit_after = -1);
    int reading;
    for (int i = 0; i < count; i++) begin
      snapshot(0);
      estimate_read(REG_EST_TXQ, 0, half ? "tick in HALF" : "tick in FULL", reading);
      if (fresh && i == 0)
        tick_first = reading;
      else if (!tick_apart((reading - tick_first + 65536) % 65536, half))
        fail($sformatf("%s ticks %0d core cycles apart, not a whole number of ticks of %0.4f core_pll cycles",
                       half ? "HALF" : "FULL", (reading - tick_first + 65536) % 65536, real'(tick_live) / 256.0));
      if (i == commit_after)
        commit();
      wait_ns(130.0 + 37.0 * i);
    end
  endtask

  // A SNAPSHOT frame right behind the COMMIT frame raises its request two ring_clk cycles after the
  // commit's, 12 core cycles at 1.5 GHz, so it is captured before the first tick at a length of 15
  // cycles or more. Its reading then shows the last tick before the restart and none from the restart.
  task automatic commit_then_snapshot();
    logic [15:0] value;
    bit ok;
    snap_edge_first = core_edges;
    snap_pclk_first = pclk_cycles;
    ring_frames.delete();
    ring_send_q.push_back({1'b1, ring_header(0, 1, REG_COMMIT)});
    ring_send_q.push_back({1'b1, 16'h0001});
    ring_send_q.push_back({1'b1, ring_header(0, 1, REG_SNAPSHOT)});
    ring_send_q.push_back({1'b1, 16'h0000});
    ring_wait_frames(2, ok);
    if (!ok || !ring_frames[0].header[10] || !ring_frames[1].header[10])
      fail("COMMIT and the SNAPSHOT behind it not both carried out");
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_SNAPSHOT, value);
      if (!value[0])
        break;
    end
    reg_read(REG_COMMIT, value);
    if (value[0])
      fail("commit still in flight after the snapshot behind it");
    snap_edge_last = core_edges;
    snap_pclk_last = pclk_cycles;
    markers.snapshot(0, snap_pclk_first, snap_pclk_last);
  endtask

  // the programmed tick in FULL, then in HALF
  task automatic tick_both_rates();
    commit_est_k(16'h0000);
    depth_mode = 1;
    wait_ns(100.0);
    tick_readings(5, 0, 1, 2);
    $display("%0d tick phases fit the FULL readings at %0d MHz", estimates.phases_alive(0), core_mhz);
    set_rate(1);
    wait_ns(100.0);
    tick_readings(5, 1, 1, 2);
    $display("%0d tick phases fit the HALF readings at %0d MHz", estimates.phases_alive(0), core_mhz);
    depth_mode = 0;
  endtask

  task automatic test_estimates();
    int reading;
    random_skew(3);
    start_bench();
    tx_enable = 1;
    tx_budget = 0;
    depth_value = 16'h0000;
    wait_ns(300.0);

    // k = 0
    commit_est_k(16'h0000);
    wait_ns(100.0);
    depth_mode = 1;
    tick_readings(6, 0);
    if (estimates.phases_alive(0) != 1)
      note($sformatf("%0d tick phases fit the FULL readings", estimates.phases_alive(0)));
    depth_mode = 0;
    depth_value = 16'h0100;
    wait_ns(60.0);
    snapshot(0);
    estimate_read(REG_EST_TXQ, 0, "queue depth 256 at k 0", reading);
    if (reading != 256)
      fail($sformatf("EST_TXQ %0d at a constant 256 with k 0", reading));
    tx_budget = -1;
    wait_ns(200.0);
    for (int i = 0; i < 3; i++) begin
      snapshot(0);
      estimate_read(REG_EST_UTIL, -1, "utilization at k 0", reading);
      wait_ns(50.0);
    end
    tx_budget = 0;
    wait_ns(100.0);
    bursts(8, 40.0);
    wait_ns(100.0);
    snapshot(0);
    estimate_read(REG_EST_IDLE, 1, "idle gap at k 0", reading);
    if (reading < 2 || reading > 4)
      fail($sformatf("EST_IDLE %0d for 40 ns gaps at k 0", reading));

    // low-power request
    reg_write(REG_THR_IDLE, 16'(reading));
    write_config(config_word(0, 4, 2, 0, 0, 0, 1));
    wait_ns(40.0);
    if (!sts_lp_req)
      fail($sformatf("sts_lp_req low with the idle estimate %0d at THR_IDLE", reading));
    reg_write(REG_THR_IDLE, 16'(reading + 1));
    commit();
    wait_ns(40.0);
    if (sts_lp_req)
      fail($sformatf("sts_lp_req high with the idle estimate %0d under THR_IDLE", reading));
    reg_write(REG_THR_IDLE, 16'h0100);
    write_config(CONFIG_RESET);

    // k = 4 from zero
    depth_value = 16'h0000;
    wait_ns(60.0);
    commit_est_k(16'h0444);
    depth_value = 16'h0100;
    tx_budget = -1;
    wait_ns(900.0);
    snapshot(0);
    estimate_read(REG_EST_UTIL, -1, "utilization at k 4", reading);
    if (reading == 0)
      fail("EST_UTIL 0 under x16 traffic at k 4");
    estimate_read(REG_EST_TXQ, 0, "queue depth at k 4", reading);
    wait_ns(1200.0);
    snapshot(0);
    estimate_read(REG_EST_TXQ, 0, "queue depth 256 at k 4", reading);
    if (reading < 255 || reading > 256)
      fail($sformatf("EST_TXQ %0d at a constant 256 with k 4", reading));
    tx_budget = 0;
    wait_ns(100.0);
    bursts(20, 25.0);
    wait_ns(200.0);
    snapshot(0);
    estimate_read(REG_EST_IDLE, 1, "idle gap at k 4", reading);
    if (reading == 0)
      fail("EST_IDLE 0 for 2-tick gaps at k 4");
    estimate_read(REG_EST_UTIL, -1, "utilization idle at k 4", reading);
    if (reading != 0)
      fail($sformatf("EST_UTIL %0d at idle with k 4", reading));

    // k = 8, loaded through k = 0
    commit_est_k(16'h0000);
    wait_ns(60.0);
    commit_est_k(16'h0888);
    tx_budget = -1;
    wait_ns(1500.0);
    snapshot(0);
    estimate_read(REG_EST_UTIL, -1, "utilization at k 8", reading);
    if (reading < 100)
      fail($sformatf("EST_UTIL %0d after 1.5 us of x16 traffic at k 8", reading));
    estimate_read(REG_EST_TXQ, 0, "queue depth 256 at k 8", reading);
    if (reading < 255 || reading > 256)
      fail($sformatf("EST_TXQ %0d at a constant 256 with k 8", reading));
    depth_value = 16'h0000;
    tx_budget = 0;
    wait_ns(2200.0);
    snapshot(0);
    estimate_read(REG_EST_UTIL, -1, "utilization idle at k 8", reading);
    if (reading != 0)
      fail($sformatf("EST_UTIL %0d after 2.2 us idle with k 8", reading));
    estimate_read(REG_EST_TXQ, 0, "queue depth falling at k 8", reading);

    // tick in HALF
    tx_budget = -1;
    set_rate(1);
    commit_est_k(16'h0000);
    estimates.reopen_phases();
    depth_mode = 1;
    wait_ns(100.0);
    tick_readings(6, 1);
    depth_mode = 0;

    // utilization at k 3, under traffic and idle
    commit_est_k(16'h0443);
    wait_ns(300.0);
    for (int i = 0; i < 3; i++) begin
      snapshot(0);
      estimate_read(REG_EST_UTIL, -1, "utilization at k 3", reading);
      if (reading == 0)
        fail("EST_UTIL 0 under x16 traffic at k 3");
      wait_ns(50.0);
    end
    tx_budget = 0;
    wait_ns(400.0);
    snapshot(0);
    estimate_read(REG_EST_UTIL, -1, "utilization idle at k 3", reading);
    if (reading != 0)
      fail($sformatf("EST_UTIL %0d at idle with k 3", reading));

    // a length of 16.0 in HALF, kept through a ring reset
    tx_budget = -1;
    commit_est_k(16'h0000);
    depth_mode = 1;
    reg_write(REG_TICK_LEN, 16'h1000);
    commit();
    wait_ns(100.0);
    tick_readings(3, 1);
    pulse_ring_reset(16 * ring_period);
    reg_expect(REG_TICK_LEN, 16'hFFFF, 16'h0F00, "ring reset returns the TICK_LEN shadow to 0x0F00");
    tick_readings(3, 1, 0);

    // a core reset keeps the shadow and returns the live length to 15.0, read at the reset's k of 4
    reg_write(REG_TICK_LEN, 16'h03C0);
    pulse_core_reset(64 * core_period);
    config_live = CONFIG_RESET;
    recover("core reset with TICK_LEN 0x03C0 in the shadow");
    reg_expect(REG_TICK_LEN, 16'hFFFF, 16'h03C0, "core reset keeps the TICK_LEN shadow");
    for (int i = 0; i < 3; i++) begin
      snapshot(0);
      estimate_read(REG_EST_TXQ, 0, "queue depth at k 4 after a core reset", reading);
      wait_ns(150.0 + 37.0 * i);
    end

    // 3.75 acts as 4.0, a tick in every fourth FULL cycle; 0x0100 is 4.0 as well, so its commit must
    // not move the tick; then back to 15.0
    commit_est_k(16'h0000);
    wait_ns(100.0);
    tick_readings(3, 0);
    reg_write(REG_TICK_LEN, 16'h0100);
    commit();
    tick_readings(2, 0, 0);
    reg_write(REG_TICK_LEN, 16'h0F00);
    commit();
    wait_ns(100.0);
    tick_readings(4, 0, 1, 1);

    // every fraction bit set, over about 200 ticks, so that the accumulator takes every fraction; the
    // snapshot behind the commit shows no tick from the restart
    reg_write(REG_TICK_LEN, 16'h0EFF);
    commit_then_snapshot();
    estimate_read(REG_EST_TXQ, 0, "last tick before a restart", reading);
    wait_ns(100.0);
    tick_readings(9, 0);
    reg_write(REG_TICK_LEN, 16'h0F00);
    commit();

    // In HALF 0x03C0 and 0x0100 both act as 4.0, so no two ticks fall in consecutive cycles and the
    // queue-depth estimate at k = 4 takes every sample. The depth is held at 0 while k and the length
    // change, because the model takes a new k only once the commit is done.
    depth_mode = 0;
    depth_value = 16'h0000;
    set_rate(1);
    commit_est_k(16'h0000);
    wait_ns(60.0);
    commit_est_k(16'h0444);
    reg_write(REG_TICK_LEN, 16'h03C0);
    commit();
    depth_mode = 1;
    wait_ns(100.0);
    for (int i = 0; i < 5; i++) begin
      snapshot(0);
      estimate_read(REG_EST_TXQ, 0, "queue depth at k 4 in HALF at 4.0", reading);
      if (i == 2) begin
        reg_write(REG_TICK_LEN, 16'h0100);
        commit();
      end
      wait_ns(90.0 + 37.0 * i);
    end
    depth_mode = 0;
    $display("restart delays that fit every change of the tick length:%s", estimates.delays_left());
    finish_bench();
  endtask

  // errors

  task automatic test_errors();
    logic [15:0] value;
    realtime start;
    random_skew(3);
    start_bench();

    // PIPE status errors
    status_inject[2] = 5;
    status_inject[9] = 3;
    status_inject[0] = 1;
    wait_ns(200.0);
    snapshot(0);
    for (int p = 0; p < LANES; p++)
      reg_expect(REG_ERR_COUNT + 8'(p), 16'hFFFF, (p == 2) ? 16'd5 : (p == 9) ? 16'd3 : (p == 0) ? 16'd1 : 16'd0,
                 "PIPE status errors counted");

    // one bit flipped in an AM on one lane, in symbol 4, 7 and then 6
    // A damaged AM is data, so its lane is out of step at that marker. The link must go down
    // and come back at the next common marker without a wrong byte on the bus.
    check_mode = CHECK_TOLERANT;
    bad_lanes = '0;
    for (int n = 0; n < 3; n++) begin
      int drops;
      longint bad;
      int lane;
      int symbol;
      lane = (n == 0) ? 5 : (n == 1) ? 10 : 12;
      symbol = (n == 0) ? 4 : (n == 1) ? 7 : 6;
      drops = link_drops;
      bad = words_bad;
      flip_lane = lane;
      flip_bit = 8 * symbol + 4;
      tx_need_am = 1;
      wait_ns(200.0);
      good_run = 0;
      start = $realtime;
      while (good_run < 32 && $realtime < start + 3.0 * real'(am_period) + 1500.0)
        @(posedge core_pll);
      $display("bit error in symbol %0d of an AM on lane %0d: %0d bad words with wrong bytes in logical lanes 0x%04x, %0d link drops, recovered %0b",
               symbol, lane, words_bad - bad, bad_lanes, link_drops - drops, good_run >= 32);
      if (good_run < 32)
        fail("no recovery within three marker periods after a bit error in an AM");
      if (link_drops == drops)
        fail($sformatf("link stayed up through an AM damaged in symbol %0d on lane %0d", symbol, lane));
      if (words_bad != bad)
        fail($sformatf("%0d wrong words after an AM damaged in symbol %0d on lane %0d", words_bad - bad, symbol, lane));
    end

    // retraining, which also recovers from the bit error
    reg_write(REG_RETRAIN, 16'h0020);
    fork
      commit();
      begin
        start = $realtime;
        while (!sts_retrain && $realtime < start + 200.0)
          @(posedge core_pll);
        if (!sts_retrain)
          fail("sts_retrain did not rise after a RETRAIN commit");
        while (sts_retrain && $realtime < start + 4000.0) begin
          @(posedge core_pll);
          if (sts_retrain && sts_link_up && $realtime > start + 100.0)
            fail("link up while sts_retrain is high");
        end
      end
    join
    wait_until_link(4000.0, "retrain");
    good_run = 0;
    start = $realtime;
    while (good_run < 24 && $realtime < start + 2000.0)
      @(posedge core_pll);
    if (good_run < 24)
      fail("no clean words after the retrain");
    check_mode = CHECK_STRICT;
    reg_expect(REG_RETRAIN, 16'hFFFF, 16'h0000, "RETRAIN cleared by the commit");
    if (p1_length[5] < 15.0 * tick_ns() || p1_length[5] > 20.0 * tick_ns())
      fail($sformatf("retrained lane held in P1 for %0.1f ns, want 16 ticks", p1_length[5]));
    wait_ns(300.0);

    // overflow by withholding reads
    check_mode = CHECK_LOOSE;
    ready_mode = 3;
    wait_ns(400.0);
    ready_mode = 0;
    recover("overflow by withheld reads");
    snapshot(0);
    reg_read(REG_DESKEW_ERR, value);
    if (value == 0)
      fail("no DESKEW_ERR bit after reads were withheld for 400 ns");
    snapshot(1);
    snapshot(0);
    reg_expect(REG_DESKEW_ERR, 16'hFFFF, 16'h0000, "DESKEW_ERR cleared by a clearing snapshot");
    wait_ns(300.0);

    // skew beyond the FIFO
    check_mode = CHECK_LOOSE;
    skew_ns[15] = 72.0;
    wait_ns(1500.0);
    snapshot(0);
    reg_read(REG_DESKEW_ERR, value);
    if (value == 0 || value[15])
      fail($sformatf("DESKEW_ERR 0x%04x with lane 15 late by 72 words", value));
    if (sts_link_up)
      fail("link up with lane 15 late by 72 words");
    skew_ns[15] = 1.0;
    recover("skew back within the FIFO", 3000.0);
    snapshot(1);
    wait_ns(300.0);

    // retrain time-out with one lane that never leaves electrical idle
    check_mode = CHECK_LOOSE;
    lane_dead[3] = 1;
    reg_write(REG_RETRAIN, 16'h0008);
    commit();
    wait_ns(1024.0 * tick_ns() + 600.0);
    snapshot(0);
    reg_read(REG_LINK_ERR, value);
    if (!value[0])
      fail($sformatf("LINK_ERR 0x%04x after the retrain time-out, want bit 0", value));
    lane_dead[3] = 0;
    reg_write(REG_RETRAIN, 16'h0008);
    commit();
    recover("retrain after the time-out", 6000.0);
    snapshot(1);
    snapshot(0);
    reg_expect(REG_LINK_ERR, 16'h0003, 16'h0000, "LINK_ERR cleared by a clearing snapshot");
    wait_ns(300.0);
    // a retrain commit in traffic takes the link down before the lane sleeps, at FULL and at HALF
    for (int half = 0; half < 2; half++) begin
      int lane;
      longint stop;
      lane = half ? 10 : 9;
      if (half)
        set_rate(1);
      recover($sformatf("before the retrain of lane %0d", lane));
      check_mode = CHECK_LOOSE;
      stop = p1_edge[lane];
      reg_write(REG_RETRAIN, 16'(1 << lane));
      fork
        commit();
        begin
          start = $realtime;
          while (p1_edge[lane] == stop && $realtime < start + 400.0)
            @(posedge pclk);
          repeat (8) @(posedge core_pll);
          if (p1_edge[lane] == stop)
            fail($sformatf("lane %0d not in P1 within 400 ns of its retrain commit", lane));
          else if (sts_link_up)
            fail($sformatf("link up 8 core cycles after lane %0d entered P1 for its retrain", lane));
        end
      join
      recover($sformatf("retrain of lane %0d", lane), 6000.0);
      if (p1_length[lane] < 15.0 * tick_ns() || p1_length[lane] > 20.0 * tick_ns())
        fail($sformatf("retrained lane %0d held in P1 for %0.1f ns, want 16 ticks", lane, p1_length[lane]));
    end
    set_rate(0);
    wait_ns(300.0);

    // one bit flipped in an AM on lane 0, in symbol 5
    check_mode = CHECK_TOLERANT;
    bad_lanes = '0;
    begin
      int drops;
      longint bad;
      drops = link_drops;
      bad = words_bad;
      flip_lane = 0;
      flip_bit = 8 * 5 + 4;
      tx_need_am = 1;
      wait_ns(200.0);
      good_run = 0;
      start = $realtime;
      while (good_run < 32 && $realtime < start + 3.0 * real'(am_period) + 1500.0)
        @(posedge core_pll);
      if (good_run < 32)
        fail("no recovery within three marker periods after a bit error in an AM on lane 0");
      if (link_drops == drops)
        fail("link stayed up through an AM damaged in symbol 5 on lane 0");
      if (words_bad != bad)
        fail($sformatf("%0d wrong words after an AM damaged in symbol 5 on lane 0", words_bad - bad));
    end
    check_mode = CHECK_STRICT;

    // more than 512 status errors on one lane
    snapshot(1);
    status_inject[9] = 700;
    wait_ns(800.0);
    snapshot(0);
    for (int p = 0; p < LANES; p++)
      reg_expect(REG_ERR_COUNT + 8'(p), 16'hFFFF, (p == 9) ? 16'd700 : 16'd0, "700 status errors on lane 9");

    // lanes 3, 5 and 14 ahead of the others under withheld reads: they overflow first
    begin
      real lead;
      lead = 0.0;
      foreach (skew_ns[p])
        if ((p == 3 || p == 5 || p == 14) && skew_ns[p] > lead)
          lead = skew_ns[p];
      foreach (skew_ns[p])
        skew_ns[p] = (p == 3 || p == 5 || p == 14) ? lead : (skew_ns[p] > lead + 4.0 ? skew_ns[p] : lead + 4.0);
    end
    wait_ns(300.0);
    snapshot(1);
    check_mode = CHECK_LOOSE;
    ready_mode = 3;
    wait_ns(400.0);
    ready_mode = 0;
    recover("overflow with lanes 3, 5 and 14 ahead");
    snapshot(0);
    reg_read(REG_DESKEW_ERR, value);
    if ((value & 16'h4028) != 16'h4028)
      fail($sformatf("DESKEW_ERR 0x%04x with lanes 3, 5 and 14 ahead under withheld reads, want bits 3, 5 and 14", value));
    snapshot(1);
    wait_ns(300.0);

    // retraining waits for a lane held in electrical idle, with sts_retrain high
    check_mode = CHECK_LOOSE;
    lane_dead[7] = 1;
    reg_write(REG_RETRAIN, 16'h0080);
    fork
      commit();
      begin
        start = $realtime;
        while (!sts_retrain && $realtime < start + 200.0)
          @(posedge core_pll);
        while (power_prev[7] != 2'b10 && $realtime < start + 400.0)
          @(posedge pclk);
        while (power_prev[7] != 2'b00 && $realtime < start + 600.0)
          @(posedge pclk);
        start = $realtime;
        while ($realtime < start + 600.0) begin
          @(posedge core_pll);
          if (!sts_retrain) begin
            fail($sformatf("sts_retrain low %0.1f ns after P0 with lane 7 still in electrical idle", $realtime - start));
            break;
          end
        end
      end
    join
    lane_dead[7] = 0;
    recover("retrain with lane 7 held in electrical idle", 6000.0);
    snapshot(1);
    wait_ns(300.0);
    retrain_tests();
    finish_bench();
  endtask

  // retrain commits

  retrain_model retrains = new();
  bit retrain_follow = 0;
  logic [15:0] retrain_mask = '0;
  longint retrain_cycle = 0;
  longint commit_cycle = -1;
  realtime commit_raise = -1.0;
  int commit_edges = 0;
  bit ring_in_header_next = 1;
  logic [15:0] ring_in_header;
  bit retrain_seen = 0;
  longint retrain_rise = -1;
  longint retrain_fall_pclk = -1;
  longint link_fall_pclk = -1;
  bit retrain_word_taken = 0;
  longint retrain_word_marker = -1;
  bit retrain_word_after = 0;
  string retrain_what = "";

  // The commit request rises at the ring_clk edge after the one that samples the COMMIT frame's data
  // word, and cycle 0 begins at the second core clock edge after it.
  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_in_header_next = 1;
    else if (ring_in_valid) begin
      if (ring_in_header_next)
        ring_in_header = ring_in;
      else if (retrain_follow && ring_in_header == ring_header(0, 1, REG_COMMIT)) begin
        commit_raise = $realtime + ring_period;
        commit_edges = 0;
      end
      ring_in_header_next = !ring_in_header_next;
    end
  end

  always @(posedge core_pll) begin
    if (sts_core_edge && core_rst_n) begin
      if (retrain_cycle == commit_cycle) begin
        retrains.commit(.cycle(commit_cycle), .mask(retrain_mask), .link_up(sts_link_up), .sync_cycles(0),
                        .down(retrains.deadline(sts_width_req_valid, masked_awake(retrain_mask),
                                                sts_retrain || sts_quiesce_req)));
        retrain_seen = sts_retrain;
      end
      if (retrains.following) begin
        if (sts_retrain && !retrain_seen && retrain_rise < 0)
          retrain_rise = retrain_cycle - commit_cycle;
        if (!sts_retrain && retrain_seen)
          retrain_fall_pclk = pclk_cycles;
        if (!sts_link_up && link_fall_pclk < 0)
          link_fall_pclk = pclk_cycles;
        retrain_seen = sts_retrain;
      end
      retrains.clock(retrain_cycle, sts_link_up, bus_valid, bus_ready);
      while (retrains.messages.size() > 0)
        fail({retrain_what, ": ", retrains.messages.pop_front()});
      retrain_cycle++;
      if (commit_raise >= 0.0 && $realtime > commit_raise) begin
        commit_edges++;
        if (commit_edges == 2) begin
          commit_cycle = retrain_cycle;
          commit_raise = -1.0;
        end
      end
    end
  end

  function automatic bit masked_awake(logic [15:0] mask);
    for (int p = 0; p < LANES; p++)
      if (mask[p] && pipe_power_down[2*p +: 2] == 2'b00)
        return 1;
    return 0;
  endfunction

  function automatic void retrain_taken(bus_word_t word, bit skipped);
    if (retrains.following && retrains.rose && !retrain_word_taken) begin
      retrain_word_taken = 1;
      retrain_word_marker = word.marker;
      retrain_word_after = word.after_marker;
    end
    retrains.word_taken(skipped, word.after_marker);
  endfunction

  // first marker that reached every active lane at or after the given pclk cycle
  function automatic longint marker_after(longint cycle);
    longint best;
    best = -1;
    for (int p = 0; p < LANES; p++)
      if (lane_active(p, int'(sts_width)))
        foreach (markers.arrived_at[p][m])
          if (m < EXTRA_MARKER && markers.arrived_at[p][m] >= cycle && (best < 0 || m < best))
            best = m;
    for (longint m = best; best >= 0 && m <= tx_markers; m++) begin
      bit everywhere;
      everywhere = 1;
      for (int p = 0; p < LANES; p++)
        if (lane_active(p, int'(sts_width)) &&
            !(markers.arrived_at[p].exists(m) && markers.arrived_at[p][m] >= cycle))
          everywhere = 0;
      if (everywhere)
        return m;
    end
    return -1;
  endfunction

  // Follows one retrain commit from its COMMIT frame to the first word after the link is up again.
  // sleepers are the masked lanes that must sleep for 16 ticks, and idle the lanes that must stay in P1.
  // With resumed set, the bus must resume at the first common AM after deskew restarts, which is at the
  // fall of sts_retrain after a retrain and at the fall of sts_link_up with no lane to retrain.
  task automatic retrain_commit(string what, logic [15:0] mask, logic [15:0] sleepers, logic [15:0] idle = '0,
                                bit resumed = 1);
    longint entries[LANES];
    logic [15:0] link_err;
    realtime start;
    bit early;
    bit high_at_commit;
    int retrain_falls;
    bit retrain_before;
    longint restart_pclk;
    longint first_marker;
    longint last_marker;
    retrain_what = what;
    snapshot(0);
    reg_read(REG_LINK_ERR, link_err);
    for (int p = 0; p < LANES; p++)
      entries[p] = p1_entries[p];
    retrain_mask = mask;
    retrain_rise = -1;
    retrain_fall_pclk = -1;
    link_fall_pclk = -1;
    retrain_word_taken = 0;
    retrain_word_marker = -1;
    commit_cycle = -1;
    retrain_follow = 1;
    if (check_mode == CHECK_STRICT)
      check_mode = CHECK_LOOSE;
    reg_write(REG_RETRAIN, mask);
    high_at_commit = sts_retrain;
    commit();
    start = $realtime;
    early = 0;
    retrain_falls = 0;
    retrain_before = sts_retrain;
    while (!(retrains.commits > 0 && !retrains.following && retrain_word_taken) && $realtime < start + 6000.0) begin
      @(posedge core_pll);
      if (!sts_core_edge)
        continue;
      if (retrains.following && !retrains.rose && !sts_retrain && retrain_before && sleepers != 0)
        retrain_falls++;
      retrain_before = sts_retrain;
      if (retrains.following && retrains.fall_after() < 0 && $realtime > start + 400.0)
        break;
      if (retrains.following && retrains.rose && !retrain_word_taken && !early && sleepers != 0) begin
        for (int p = 0; p < LANES; p++)
          if (sleepers[p] && (!lane_awake[p] || !lane_am_since_wake[p]))
            early = 1;
        if (early || sts_retrain) begin
          fail($sformatf("%s: link up before the retrained lanes were awake and had sent an AM (sts_retrain %0b)",
                         what, sts_retrain));
          early = 1;
        end
      end
    end
    retrain_follow = 0;
    if (!retrain_word_taken)
      fail($sformatf("%s: no word after the link came up again", what));
    if (retrain_falls > 1)
      fail($sformatf("%s: sts_retrain fell %0d times before the link came up", what, retrain_falls));

    // the bus resumes at the first common AM after deskew restarts
    restart_pclk = (sleepers != 0) ? retrain_fall_pclk : link_fall_pclk;
    first_marker = marker_after(restart_pclk - 12);
    last_marker = marker_after(restart_pclk + 12);
    if (resumed && retrain_word_taken && (!retrain_word_after || retrain_word_marker < first_marker ||
                                          (last_marker >= 0 && retrain_word_marker > last_marker)))
      fail($sformatf("%s: bus resumed after marker %0d (first word after it %0b), want marker %0d to %0d",
                     what, retrain_word_marker, retrain_word_after, first_marker, last_marker));
    $display("%s: sts_link_up low from cycle %0d, sts_retrain high from cycle %0d, %0d words taken with the link down, resumed after marker %0d",
             what, retrains.fall_after(), retrain_rise, retrains.taken_down, retrain_word_marker);
    if (sleepers != 0 && !high_at_commit && retrain_rise != 2)
      fail($sformatf("%s: sts_retrain high from cycle %0d, want cycle 2", what, retrain_rise));
    if (resumed && sleepers == 0 && retrain_rise >= 0)
      fail($sformatf("%s: sts_retrain rose with no masked lane to retrain", what));

    for (int p = 0; p < LANES; p++) begin
      if (sleepers[p] && p1_entries[p] != entries[p] + 1)
        fail($sformatf("%s: retrained lane %0d entered P1 %0d times, want once", what, p, p1_entries[p] - entries[p]));
      else if (sleepers[p] && (p1_length[p] < 15.0 * tick_ns() || p1_length[p] > 20.0 * tick_ns()))
        fail($sformatf("%s: retrained lane %0d held in P1 for %0.1f ns, want 16 ticks", what, p, p1_length[p]));
      if (idle[p] && (p1_entries[p] != entries[p] || pipe_power_down[2*p +: 2] != 2'b10))
        fail($sformatf("%s: idle lane %0d left P1", what, p));
    end
    reg_expect(REG_RETRAIN, 16'hFFFF, 16'h0000, {what, ": RETRAIN cleared by the commit"});
    snapshot(0);
    reg_expect(REG_LINK_ERR, 16'h0003, link_err, {what, ": LINK_ERR unchanged"});
  endtask

  task automatic wait_until_request(real timeout_ns, string what);
    realtime start;
    start = $realtime;
    while (!sts_width_req_valid && $realtime < start + timeout_ns)
      @(posedge core_pll);
    if (!sts_width_req_valid)
      fail($sformatf("%s: no width request within %0.0f ns", what, timeout_ns));
  endtask

  // lanes that entered P1 since the counts were taken
  function automatic logic [15:0] slept_since(longint entries[LANES]);
    logic [15:0] lanes;
    for (int p = 0; p < LANES; p++)
      lanes[p] = p1_entries[p] != entries[p];
    return lanes;
  endfunction

  // the link down from a reset or an error stays down until the retrain ends, with no word offered
  task automatic retrain_down_until(string what, int lane, real timeout_ns);
    realtime start;
    bit ended;
    start = $realtime;
    ended = 0;
    while (sts_link_up && core_rst_n && $realtime < start + 40.0)
      @(posedge core_pll);
    if (sts_link_up && core_rst_n)
      fail($sformatf("%s: link not down 40 ns after the retrain started", what));
    start = $realtime;
    while ($realtime < start + timeout_ns) begin
      @(posedge core_pll);
      if (!sts_core_edge || !core_rst_n)
        continue;
      if (bus_valid && !sts_link_up && $realtime > start + 40.0) begin
        fail($sformatf("%s: bus_valid high with the link down", what));
        break;
      end
      if (sts_link_up) begin
        if (!lane_awake[lane] || sts_retrain)
          fail($sformatf("%s: link up before the retrain ended (sts_retrain %0b)", what, sts_retrain));
        ended = 1;
        break;
      end
    end
    if (!ended)
      fail($sformatf("%s: link not up within %0.0f ns", what, timeout_ns));
  endtask

  task automatic retrain_tests();
    longint entries[LANES];
    logic [15:0] value;
    for (int half = 0; half < 2; half++) begin
      string rate;
      rate = half ? "HALF" : "FULL";
      if (half)
        set_rate(1);
      check_mode = CHECK_STRICT;
      ready_mode = 2;
      wait_ns(200.0);

      // every masked lane awake
      retrain_commit({rate, " lane 6"}, 16'h0040, 16'h0040);
      recover({rate, " lane 6"});
      ready_mode = 0;
      if (half) begin
        reg_write(REG_THR_IDLE, 16'h0000);
        write_config(config_live | 16'h1000);
        wait_ns(60.0);
      end
      retrain_commit({rate, " lanes 0 and 15, bus_ready high"}, 16'h8001, 16'h8001);
      recover({rate, " lanes 0 and 15"});
      if (half) begin
        if (!sts_lp_req)
          fail("HALF lanes 0 and 15: sts_lp_req fell");
        write_config(config_live & ~16'h1000);
        reg_write(REG_THR_IDLE, 16'h0100);
      end

      // again in the first retrain's sleep (FULL) or wake (HALF)
      ready_mode = 2;
      reg_write(REG_RETRAIN, 16'h0040);
      commit();
      if (half)
        while (sts_retrain && pipe_power_down[13:12] != 2'b00)
          @(posedge pclk);
      retrain_commit(half ? "HALF lane 7 in lane 6's wake" : "FULL lane 6 in its own sleep",
                     half ? 16'h0080 : 16'h0040, half ? 16'h0080 : 16'h0040);
      recover({rate, " a commit in a retrain"});

      // masked lanes not awake
      ready_mode = 0;
      force_width(2);
      ready_mode = 2;
      wait_ns(200.0);
      retrain_commit({rate, " idled lane 8 at x4"}, 16'h0100, 16'h0000, 16'hFFF0);
      recover({rate, " idled lane 8"});
      retrain_commit({rate, " lane 1 and idled lane 9 at x4"}, 16'h0202, 16'h0002, 16'hFFF0);
      recover({rate, " lane 1 and idled lane 9"});

      // a wake for x16 under way, held by lane 15 in electrical idle
      ready_mode = 0;
      lane_dead[15] = 1;
      value = config_live;
      value[11:9] = 3'd4;
      write_config(value);
      wait_ns(40.0);
      for (int p = 0; p < LANES; p++)
        entries[p] = p1_entries[p];
      retrain_commit({rate, " woken lane 8 in a wake for x16"}, 16'h0100, 16'h0000);
      if (slept_since(entries) != 16'hFFF0)
        fail($sformatf("%s woken lane 8: lanes 0x%04x back in P1, want the woken lanes 0xFFF0", rate,
                       slept_since(entries)));
      lane_dead[15] = 0;
      wait_width(4, 12000.0, {rate, " upshift after the wake was ended"});
      recover({rate, " upshift after the wake was ended"});

      // a rate change in the same commit
      ready_mode = 2;
      for (int p = 0; p < LANES; p++)
        entries[p] = p1_entries[p];
      value = config_live;
      value[0] = !half;
      reg_write(REG_CONFIG, value);
      fork
        retrain_commit({rate, " lane 0 with a rate change"}, 16'h0001, 16'h0000, 16'h0000, 0);
        begin
          realtime start;
          start = $realtime;
          while (!sts_quiesce_req && $realtime < start + 1000.0)
            @(posedge core_pll);
          while (sts_quiesce_req && $realtime < start + 4000.0)
            @(posedge core_pll);
          while (!sts_retrain && $realtime < start + 4500.0)
            @(posedge core_pll);
          if (!sts_retrain)
            fail($sformatf("%s lane 0 with a rate change: no retrain within 500 ns of the change", rate));
          check_mode = CHECK_LOOSE;
        end
      join
      config_live = value;
      estimates.reopen_phases();
      if (sts_retrain || !sts_link_up)
        retrain_down_until({rate, " lane 0 after the rate change"}, 0, 3000.0);
      recover({rate, " lane 0 after the rate change"});
      if (sts_rate != half || pipe_rate != half)
        fail($sformatf("%s lane 0 with a rate change: sts_rate %0b pipe_rate %0b", rate, sts_rate, pipe_rate));
      if (slept_since(entries) != 16'h0001 || p1_entries[0] != entries[0] + 1)
        fail($sformatf("%s lane 0 with a rate change: lanes 0x%04x entered P1, want lane 0 once", rate,
                       slept_since(entries)));
      if (!half)
        set_rate(0);
      ready_mode = 0;
    end

    // a lane-map change in the same commit
    ready_mode = 2;
    for (int p = 0; p < LANES; p++)
      entries[p] = p1_entries[p];
    for (int i = 0; i < 4; i++)
      reg_write(REG_LANE_MAP0 + 8'(i), REVERSED_MAP[16*i +: 16]);
    map_next = REVERSED_MAP;
    model_map_next = REVERSED_MAP;
    map_pending = 1;
    fork
      retrain_commit("FULL lane 0 with a map change", 16'h0001, 16'h0000, 16'h0000, 0);
      begin
        realtime start;
        start = $realtime;
        while (!sts_quiesce_req && $realtime < start + 1000.0)
          @(posedge core_pll);
        while (sts_quiesce_req && $realtime < start + 4000.0)
          @(posedge core_pll);
        while (!sts_retrain && $realtime < start + 4500.0)
          @(posedge core_pll);
        if (!sts_retrain)
          fail("FULL lane 0 with a map change: no retrain within 500 ns of the change");
        check_mode = CHECK_LOOSE;
      end
    join
    if (sts_retrain || !sts_link_up)
      retrain_down_until("FULL lane 0 after the map change", 0, 3000.0);
    recover("FULL lane 0 after the map change");
    if (map_pending)
      fail("FULL lane 0 with a map change: the transmitter never paused");
    if (slept_since(entries) != 16'h0001 || p1_entries[0] != entries[0] + 1)
      fail($sformatf("FULL lane 0 with a map change: lanes 0x%04x entered P1, want lane 0 once", slept_since(entries)));
    ready_mode = 0;
    set_map(IDENTITY_MAP);

    // a request for x8 standing, which the partner grants only after the retrain
    partner_mute = 1;
    value = config_live;
    value[7] = 1;
    value[8] = 1;
    value[11:9] = 3'd3;
    write_config(value);
    wait_until_request(400.0, "request for x8");
    ready_mode = 2;
    retrain_commit("FULL lane 2 with a request for x8 standing", 16'h0004, 16'h0004);
    if (retrains.fall_after() != RETRAIN_REQUEST_DOWN_CYCLE)
      fail($sformatf("FULL lane 2 with a request standing: sts_link_up low from cycle %0d, want cycle %0d as the sequencer gives",
                     retrains.fall_after(), RETRAIN_REQUEST_DOWN_CYCLE));
    if (!sts_width_req_valid || sts_width != 4)
      fail($sformatf("FULL lane 2 with a request standing: request %0b width code %0d after the retrain",
                     sts_width_req_valid, sts_width));
    partner_mute = 0;
    grant_expected = 3;
    tx_grant = 3;
    wait_width(3, 12000.0, "switch to x8 granted after the retrain");

    // a request for x4 standing and a mask of an idled lane: the link stays up and loses nothing
    begin
      int drops;
      partner_mute = 1;
      value[11:9] = 3'd2;
      write_config(value);
      wait_until_request(400.0, "request for x4 after the hold-off");
      check_mode = CHECK_STRICT;
      drops = link_drops;
      for (int p = 0; p < LANES; p++)
        entries[p] = p1_entries[p];
      reg_write(REG_RETRAIN, 16'h0100);
      commit();
      wait_ns(300.0);
      if (!sts_width_req_valid || link_drops != drops || !sts_link_up || slept_since(entries) != 0 ||
          pipe_power_down[17:16] != 2'b10)
        fail($sformatf("FULL idled lane 8 with a request standing: request %0b, %0d link drops, lanes 0x%04x entered P1",
                       sts_width_req_valid, link_drops - drops, slept_since(entries)));
      reg_expect(REG_RETRAIN, 16'hFFFF, 16'h0000, "RETRAIN cleared by a commit with a request standing");
      partner_mute = 0;
      grant_expected = 2;
      tx_grant = 2;
      wait_width(2, 12000.0, "switch to x4 granted after the commit");
    end
    ready_mode = 0;
    force_width(4);

    // a lane out of step as the commit is taken
    // A damaged AM on lane 3 takes the link down a fixed time after the pclk edge that sends it, and the
    // COMMIT frame enters the ring a fixed time after the RETRAIN frame, so both are measured first. The
    // tries move that fall over four cycles up to the commit's own fall in cycle 3, so that the lane
    // fault restarts deskew up to two cycles before the commit's restart in cycle 1 or with it.
    ready_mode = 0;
    snapshot(1);
    begin
      realtime sent;
      real latency;
      real frame_gap;
      check_mode = CHECK_LOOSE;
      @(posedge pclk);
      sent = $realtime;
      flip_lane = 3;
      flip_bit = 8 * 6 + 4;
      tx_need_am = 1;
      while (sts_link_up && $realtime < sent + 200.0)
        @(posedge core_pll);
      latency = $realtime - sent;
      recover("FULL damaged AM on lane 3");
      fork
        begin
          reg_write(REG_THR_IDLE, 16'h0100);
          reg_write(REG_THR_IDLE, 16'h0100);
        end
        begin
          realtime first;
          first = -1.0;
          frame_gap = 0.0;
          repeat (40) begin
            @(posedge ring_clk);
            #0.3;
            if (ring_in_valid && ring_in == ring_header(0, 1, REG_THR_IDLE)) begin
              if (first < 0.0)
                first = $realtime;
              else if (frame_gap == 0.0)
                frame_gap = $realtime - first;
            end
          end
        end
      join
      for (int i = 0; i < 4; i++) begin
        fork
          retrain_commit($sformatf("FULL lane 5 with lane 3 out of step, try %0d", i), 16'h0020, 16'h0020);
          begin
            realtime start;
            realtime target;
            start = $realtime;
            do begin
              @(posedge ring_clk);
              #0.3;
            end while (!(ring_in_valid && ring_in == ring_header(0, 1, REG_RETRAIN)) && $realtime < start + 1000.0);
            // cycle 0 begins two core edges after the raising edge, 3 ring_clk cycles after the COMMIT header
            target = $realtime - 0.3 + frame_gap + 3.0 * ring_period + 0.46 + core_period * (3.0 + 1.5 * real'(i)) - latency;
            while ($realtime < target - 0.5)
              @(posedge pclk);
            flip_lane = 3;
            flip_bit = 8 * 6 + 4;
            tx_need_am = 1;
          end
        join
        recover("FULL lane 5 with lane 3 out of step");
      end
    end
    snapshot(0);
    reg_expect(REG_DESKEW_ERR, 16'hFFFF, 16'h0000, "a lane out of step at a retrain commit is no overflow");

    // a pclk reset in the sleep
    for (int p = 0; p < LANES; p++)
      entries[p] = p1_entries[p];
    fork
      retrain_commit("FULL lane 2 with a pclk reset in its sleep", 16'h0004, 16'h0004, 16'h0000, 0);
      begin
        while (p1_entries[2] == entries[2])
          @(posedge pclk);
        wait_ns(40.0);
        pulse_pclk_reset(32 * pclk_period);
      end
    join
    recover("FULL lane 2 with a pclk reset");

    // a commit sent during a core reset is taken after it
    ready_mode = 0;
    for (int p = 0; p < LANES; p++)
      entries[p] = p1_entries[p];
    reg_write(REG_RETRAIN, 16'h0010);
    fork
      pulse_core_reset(64 * core_period);
      begin
        wait_ns(8.0);
        commit();
      end
    join
    config_live = CONFIG_RESET;
    retrain_down_until("FULL lane 4 committed in a core reset", 4, 3000.0);
    if (slept_since(entries) != 16'h0010 || p1_entries[4] != entries[4] + 1)
      fail($sformatf("FULL lane 4 committed in a core reset: lanes 0x%04x entered P1, want lane 4 once",
                     slept_since(entries)));
    reg_expect(REG_RETRAIN, 16'hFFFF, 16'h0000, "RETRAIN cleared by a commit taken after a core reset");
    recover("FULL lane 4 committed in a core reset");

    // a ring reset behind the COMMIT frame: the commit is taken whole or not at all
    // The reset is asserted 1.0 and 3.7 ns after the edge that samples the data word, and 0.3 and 3.7 ns
    // after the edge that raises the request. The request register clears only at a ring_clk edge, so
    // a reset after the raising edge is later than the synchronizer and must leave the commit whole.
    for (int i = 0; i < 4; i++) begin
      bit taken;
      int drops;
      realtime start;
      for (int p = 0; p < LANES; p++)
        entries[p] = p1_entries[p];
      drops = link_drops;
      reg_write(REG_RETRAIN, 16'h0800);
      check_mode = CHECK_LOOSE;
      @(posedge ring_clk);
      ring_send_q.push_back({1'b1, ring_header(0, 1, REG_COMMIT)});
      ring_send_q.push_back({1'b1, 16'h0001});
      repeat ((i < 2) ? 2 : 3) @(posedge ring_clk);
      wait_ns((i == 0 || i == 2) ? ((i == 0) ? 1.0 : 0.3) : 3.7);
      pulse_ring_reset(16 * ring_period);
      start = $realtime;
      while ($realtime < start + 400.0 && slept_since(entries) == 0)
        @(posedge pclk);
      taken = slept_since(entries) != 0;
      if (taken)
        $display("FULL lane 11 with ring reset %0d behind the COMMIT frame: commit taken", i);
      else
        $display("FULL lane 11 with ring reset %0d behind the COMMIT frame: commit lost", i);
      if (taken) begin
        if (slept_since(entries) != 16'h0800)
          fail($sformatf("ring reset in a commit: lanes 0x%04x entered P1, want lane 11", slept_since(entries)));
        retrain_down_until("FULL lane 11 with a ring reset", 11, 3000.0);
        recover("FULL lane 11 with a ring reset");
      end else begin
        check_mode = CHECK_STRICT;
        if (link_drops != drops || !sts_link_up)
          fail("ring reset in a commit: the link went down for a commit that was lost");
        wait_words(16, 2000.0, "ring reset in a commit");
      end
      reg_expect(REG_RETRAIN, 16'hFFFF, 16'h0000, "RETRAIN reads 0 after a ring reset");
    end
    wait_ns(300.0);
  endtask

  task automatic test_retrain();
    random_skew(3);
    start_bench();
    retrain_tests();
    finish_bench();
  endtask

  // ring framing after a ring reset

  // Edges are counted from the release of ring_rst_n, E1 being the first ring_clk edge after it. A frame
  // whose header arrives at or after frame_edge_late must be carried out, and one whose header arrives
  // before frame_edge_early must be dropped whole. The node leaves reset at E2 through its two-flop
  // synchronizer, so the first frame it takes has its header at E3. In silicon the synchronizer can
  // release one edge later, which the zero-delay simulation never shows.
  int frame_edge_early = 3;
  int frame_edge_late = 3;
  logic [15:0] ring_out_words[$];

  function automatic logic [15:0] shadow_reset(logic [7:0] address);
    case (address)
      REG_THR_UTIL_LOW: return 16'h0040;
      REG_THR_UTIL_HIGH: return 16'h00C0;
      REG_THR_TXQ_LOW: return 16'h0010;
      REG_THR_TXQ_HIGH: return 16'h0100;
      REG_THR_IDLE: return 16'h0100;
      default: return 16'h0000;
    endcase
  endfunction

  // gap idle cycles follow the first frame
  task automatic frame_case(string what, int first, frame_t frames[$], int gap, real release_ns);
    int header_edge[$];
    frame_t carried[$];
    bit refused[int];
    logic [15:0] shadow[logic [7:0]];
    int taken_from;
    string text;

    // ring reset held 16 cycles, words queued from its last three
    @(posedge ring_clk);
    #0.1;
    ring_rst_n = 0;
    ring_send_q.delete();
    repeat (12) @(posedge ring_clk);
    #0.1;
    for (int i = -3; i < first; i++)
      ring_send_q.push_back({1'b0, 16'h0000});
    foreach (frames[j]) begin
      header_edge.push_back(first + 2 * j + ((gap > 0 && j > 0) ? gap : 0));
      ring_send_q.push_back({1'b1, frames[j].header});
      ring_send_q.push_back({1'b1, frames[j].data});
      if (gap > 0 && j == 0)
        repeat (gap)
          ring_send_q.push_back({1'b0, 16'h0000});
    end
    repeat (4) @(posedge ring_clk);
    #(release_ns);
    ring_out_words.delete();
    ring_frames.delete();
    ring_rst_n = 1;
    repeat (header_edge[$] + 12) @(posedge ring_clk);

    // whole frames out, every one from some frame on
    // A refused frame (busy) is whole as well, but with no commit or snapshot in flight it is still an error.
    foreach (frames[j]) begin
      frame_t answer;
      answer.header = frames[j].header | 16'h0400;
      answer.data = frames[j].header[11] ? frames[j].data : (frames[j].header[7:0] == REG_ID ? 16'h1C16 : 16'h0000);
      carried.push_back(answer);
    end
    taken_from = -1;
    for (int j0 = 0; j0 <= frames.size() && taken_from < 0; j0++) begin
      int n;
      bit whole;
      n = j0;
      whole = ring_out_words.size() == 2 * (frames.size() - j0);
      for (int i = 0; whole && i < ring_out_words.size(); i += 2, n++) begin
        refused[n] = ring_out_words[i] == (frames[n].header | 16'h0200) && ring_out_words[i + 1] == frames[n].data;
        whole = refused[n] || (ring_out_words[i] == carried[n].header && ring_out_words[i + 1] == carried[n].data);
      end
      if (whole)
        taken_from = j0;
    end
    text = "";
    foreach (ring_out_words[i])
      text = {text, $sformatf(" %04x", ring_out_words[i])};
    if (taken_from < 0) begin
      fail($sformatf("%s: frames split after the ring reset; words out:%s", what, text));
      return;
    end
    if (taken_from < frames.size())
      $display("%s: frames from header edge E%0d came out whole, earlier ones were dropped, words out:%s",
               what, header_edge[taken_from], text);
    else
      $display("%s: every frame dropped whole", what);
    if (taken_from < frames.size() && header_edge[taken_from] < frame_edge_early)
      fail($sformatf("%s: frame with its header at E%0d carried out, before E%0d", what, header_edge[taken_from],
                     frame_edge_early));
    if (taken_from > 0 && header_edge[taken_from - 1] >= frame_edge_late)
      fail($sformatf("%s: frame with its header at E%0d dropped, at or after E%0d", what, header_edge[taken_from - 1],
                     frame_edge_late));
    for (int j = taken_from; j < frames.size(); j++)
      if (refused[j])
        fail($sformatf("%s: frame 0x%04x with its header at E%0d refused (busy) with no commit or snapshot in flight",
                       what, frames[j].header, header_edge[j]));

    // shadows hold exactly the writes carried out
    for (logic [7:0] a = REG_THR_UTIL_LOW; a <= REG_THR_IDLE; a++)
      shadow[a] = shadow_reset(a);
    for (int j = taken_from; j < frames.size(); j++)
      if (frames[j].header[11] && !refused[j])
        shadow[frames[j].header[7:0]] = frames[j].data;
    foreach (shadow[a])
      reg_expect(a, (a < REG_THR_TXQ_LOW) ? 16'h01FF : 16'hFFFF, shadow[a], {what, ": shadow after the frames"});
    reg_expect(REG_ID, 16'hFFFF, 16'h1C16, {what, ": ID read after the frames"});
    reg_write(REG_THR_TXQ_HIGH, 16'h0A5C);
    reg_expect(REG_THR_TXQ_HIGH, 16'hFFFF, 16'h0A5C, {what, ": later write"});
    reg_expect(REG_THR_IDLE, 16'hFFFF, shadow[REG_THR_IDLE], {what, ": later write lands where addressed"});
  endtask

  task automatic test_ring_frame();
    frame_t id_read;
    frame_t pair[$];
    frame_t train[$];
    random_skew(3);
    start_bench();
    fork
      forever begin
        @(posedge ring_clk);
        if (ring_rst_n && ring_out_valid)
          ring_out_words.push_back(ring_out);
      end
    join_none

    // reported input, read again at E7
    id_read = '{16'h0000, 16'h0600};
    pair = '{id_read, id_read};
    frame_case("read at E2 and again at E7", 2, pair, 3, 0.1);

    // first frame moved across the release
    train = '{'{ring_header(0, 1, REG_THR_IDLE), ring_header(0, 1, REG_THR_TXQ_LOW)},
              '{ring_header(0, 0, REG_ID), ring_header(0, 1, REG_THR_UTIL_HIGH)},
              '{ring_header(0, 1, REG_THR_TXQ_LOW), 16'h0123},
              '{ring_header(0, 0, REG_ID), 16'h0000},
              '{ring_header(0, 1, REG_THR_UTIL_LOW), 16'h0077}};
    for (int phase = 0; phase < 2; phase++)
      for (int first = -3; first <= 6; first++) begin
        real release_ns;
        release_ns = phase ? 3.1 : 0.1;
        frame_case($sformatf("read at E%0d, release %0.1f ns after the edge", first, release_ns), first, pair, 3,
                   release_ns);
        frame_case($sformatf("five frames from E%0d, release %0.1f ns after the edge", first, release_ns), first,
                   train, 0, release_ns);
      end

    // write in the first cycle after the release
    frame_case("write at E1 then a read", 1, train[2:3], 0, 0.1);

    // snapshot register read in the first cycle out of reset, before any snapshot
    pair = '{'{ring_header(0, 0, REG_STATUS), 16'h5A5A}, '{ring_header(0, 0, REG_STATUS), 16'h5A5A}};
    frame_case("STATUS reads at E3 and E5", 3, pair, 0, 0.1);

    pulse_ring_reset(16 * ring_period);
    reg_expect(REG_ID, 16'hFFFF, 16'h1C16, "ID after a plain ring reset");
    finish_bench();
  endtask

  // clearing snapshots with lanes asleep in P1

  // The count since a clearing snapshot is bounded by the port's counts at the two ends of each
  // snapshot, taken 4 pclk cycles early at the start to cover the front-end pipeline.
  longint count_base_early[2][LANES];
  longint count_base_late[2][LANES];

  function automatic void counts_cleared();
    for (int z = 0; z < 2; z++)
      for (int p = 0; p < LANES; p++) begin
        count_base_early[z][p] = port_count(z, p, snap_pclk_first - 4);
        count_base_late[z][p] = port_count(z, p, snap_pclk_last);
      end
  endfunction

  task automatic expect_counts(string what, int lane, output logic [15:0] errors_read, output logic [15:0] idles_read);
    for (int z = 0; z < 2; z++) begin
      logic [15:0] value;
      longint least;
      longint most;
      reg_read(z ? REG_IDLE_COUNT + 8'(lane) : REG_ERR_COUNT + 8'(lane), value);
      least = port_count(z, lane, snap_pclk_first - 4) - count_base_late[z][lane];
      most = port_count(z, lane, snap_pclk_last) - count_base_early[z][lane];
      if (least < 0)
        least = 0;
      if (value < least || value > most)
        fail($sformatf("%s: %s %0d reads %0d, port saw %0d to %0d since the last clear", what,
                       z ? "IDLE_COUNT" : "ERR_COUNT", lane, value, least, most));
      if (z)
        idles_read = value;
      else
        errors_read = value;
    end
  endtask

  task automatic test_snapshot_sleep();
    logic [15:0] errors_read[LANES];
    logic [15:0] idles_read[LANES];
    bit counted;
    random_skew(3);
    start_bench();
    for (int z = 0; z < 2; z++)
      for (int p = 0; p < LANES; p++) begin
        count_base_early[z][p] = 0;
        count_base_late[z][p] = 0;
      end

    // errors at x16, then a downshift to x4
    status_inject[2] = 5;
    status_inject[8] = 54;
    status_inject[13] = 6;
    wait_ns(800.0);
    force_width(2);
    wait_ns(300.0);
    check_lane_power("x4");
    for (int p = 4; p < LANES; p++)
      if (pipe_power_down[2*p +: 2] != 2'b10)
        fail($sformatf("lane %0d not in P1 at x4", p));

    // first clearing snapshot
    snapshot(1);
    counted = 0;
    for (int p = 0; p < LANES; p++) begin
      expect_counts("first clearing snapshot at x4", p, errors_read[p], idles_read[p]);
      if (p >= 4 && idles_read[p] != 0)
        counted = 1;
    end
    $display("first clearing snapshot: lane 8 ERR_COUNT %0d IDLE_COUNT %0d, lane 13 ERR_COUNT %0d IDLE_COUNT %0d",
             errors_read[8], idles_read[8], errors_read[13], idles_read[13]);
    if (errors_read[8] != 54 || errors_read[13] != 6 || !counted)
      fail("first clearing snapshot: the sleeping lanes did not count what was sent to them");
    counts_cleared();

    // second clearing snapshot, nothing counted since
    status_inject[2] = 4;
    wait_ns(500.0);
    snapshot(1);
    for (int p = 0; p < LANES; p++)
      expect_counts("second clearing snapshot at x4", p, errors_read[p], idles_read[p]);
    $display("second clearing snapshot: lane 8 ERR_COUNT %0d IDLE_COUNT %0d, lane 2 ERR_COUNT %0d", errors_read[8],
             idles_read[8], errors_read[2]);
    if (errors_read[2] != 4)
      fail($sformatf("second clearing snapshot: ERR_COUNT 2 reads %0d, want 4", errors_read[2]));
    counts_cleared();
    wait_ns(300.0);
    snapshot(0);
    for (int p = 0; p < LANES; p++)
      expect_counts("snapshot after two clears at x4", p, errors_read[p], idles_read[p]);

    // wake
    force_width(4);
    wait_ns(300.0);
    status_inject[8] = 3;
    status_inject[1] = 2;
    wait_ns(500.0);
    snapshot(0);
    for (int p = 0; p < LANES; p++)
      expect_counts("snapshot after the wake", p, errors_read[p], idles_read[p]);
    if (errors_read[8] != 3 || errors_read[1] != 2)
      fail($sformatf("after the wake: ERR_COUNT 8 reads %0d and ERR_COUNT 1 reads %0d, want 3 and 2", errors_read[8],
                     errors_read[1]));
    finish_bench();
  endtask

  // snapshot copies across a reset of their source domain

  logic [7:0] snap_list[$];
  logic [15:0] snap_kept[logic [7:0]];
  int snap_error_lane = 6;
  int snap_idle_lane = 10;

  function automatic bit pclk_register(logic [7:0] address);
    return address == REG_MARKER_ERR || address >= REG_ERR_COUNT;
  endfunction

  task automatic snap_capture(string what);
    logic [15:0] value;
    string text;
    snapshot(0);
    text = "";
    foreach (snap_list[i]) begin
      reg_read(snap_list[i], value);
      snap_kept[snap_list[i]] = value;
      text = {text, $sformatf(" %02x:%04x", snap_list[i], value)};
    end
    $display("%s: captured%s", what, text);
  endtask

  // kept copies, or 0 for a domain reset since
  task automatic snap_expect(string what, bit core_cleared, bit pclk_cleared);
    foreach (snap_list[i]) begin
      logic [7:0] address;
      bit cleared;
      address = snap_list[i];
      cleared = pclk_register(address) ? pclk_cleared : core_cleared;
      reg_expect(address, 16'hFFFF, cleared ? 16'h0000 : snap_kept[address], what);
    end
  endtask

  task automatic make_deskew_error();
    check_mode = CHECK_LOOSE;
    ready_mode = 3;
    wait_ns(400.0);
    ready_mode = 0;
    recover("overflow by withheld reads");
  endtask

  // The value of a read is taken at the ring_clk edge that samples its data word or at the next one,
  // so a read must give the kept copy only when both edges come before the assertion.
  task automatic reset_reads(string what, bit pclk_side, int shift, real phase_ns, int offset);
    int frames;
    logic [7:0] address[$];
    realtime edge_zero;
    realtime asserted;
    longint released_pclk;
    int zeros;
    int kept;
    int either;
    logic [15:0] value;

    frames = 28;
    ring_frames.delete();
    @(posedge ring_clk);
    edge_zero = $realtime;
    fork
      begin
        logic [7:0] own[$];
        logic [7:0] other[$];
        #0.1;
        foreach (snap_list[i])
          if (pclk_register(snap_list[i]) == pclk_side)
            own.push_back(snap_list[i]);
          else
            other.push_back(snap_list[i]);
        // three reads in four to the domain in reset
        for (int n = 0; n < frames; n++) begin
          if (n % 4 == 1)
            address.push_back(other[(n / 4 + offset) % other.size()]);
          else
            address.push_back(own[(n - (n + 2) / 4 + offset) % own.size()]);
          ring_send_q.push_back({1'b1, ring_header(0, 0, address[n])});
          ring_send_q.push_back({1'b1, 16'h5A5A});
        end
      end
      begin
        repeat (6 + shift) @(posedge ring_clk);
        #(phase_ns);
        asserted = $realtime;
        if (pclk_side)
          pulse_pclk_reset(24 * ring_period);
        else
          pulse_core_reset(24 * ring_period);
        released_pclk = pclk_cycles;
      end
    join
    while (ring_frames.size() < frames && $realtime < edge_zero + (2 * frames + 20) * ring_period)
      @(posedge ring_clk);
    if (ring_frames.size() < frames) begin
      fail($sformatf("%s: %0d of %0d reads came back", what, ring_frames.size(), frames));
      return;
    end

    zeros = 0;
    kept = 0;
    either = 0;
    for (int n = 0; n < frames; n++) begin
      realtime sampled;
      logic [15:0] copy;
      string rule;
      bit good;
      sampled = edge_zero + real'(2 * n + 2) * ring_period;
      copy = snap_kept[address[n]];
      value = ring_frames[n].data;
      if (ring_frames[n].header != ring_header(0, 0, address[n], 1, 0)) begin
        fail($sformatf("%s: read of 0x%02x with its data word at %0.1f ns came back with header 0x%04x", what,
                       address[n], sampled - asserted, ring_frames[n].header));
        continue;
      end
      if (pclk_register(address[n]) != pclk_side || sampled + ring_period < asserted) begin
        good = value == copy;
        rule = $sformatf("the copy 0x%04x", copy);
        kept++;
      end else if (sampled >= asserted + 3 * ring_period) begin
        good = value == 0;
        rule = "0";
        zeros++;
      end else begin
        good = value == copy || value == 0;
        rule = $sformatf("0x%04x or 0", copy);
        either++;
      end
      if (!good)
        fail($sformatf("%s: read of 0x%02x with its data word %0.2f ns after the assertion gives 0x%04x, want %s",
                       what, address[n], sampled - asserted, value, rule));
    end
    $display("%s: %0d reads of the copy, %0d within 3 cycles of the assertion, %0d of 0", what, kept, either, zeros);

    // after the release
    if (!pclk_side)
      config_live = CONFIG_RESET;
    recover(what);
    snap_expect({what, ": after the release, before a snapshot"}, !pclk_side, pclk_side);
    if (pclk_side) begin
      longint idles;
      status_inject[snap_error_lane] = 3;
      wait_ns(200.0);
      snapshot(0);
      reg_expect(REG_ERR_COUNT + 8'(snap_error_lane), 16'hFFFF, 16'd3, {what, ": fresh ERR_COUNT"});
      reg_read(REG_IDLE_COUNT + 8'(snap_idle_lane), value);
      idles = port_count(1, snap_idle_lane, snap_pclk_first - 4) - port_count(1, snap_idle_lane, released_pclk + 8);
      if (value < idles || value == 0)
        fail($sformatf("%s: fresh IDLE_COUNT %0d reads %0d, port saw at least %0d since the release", what,
                       snap_idle_lane, value, idles));
      marker_expect({what, ": fresh MARKER_ERR"}, 1, 16'h0000);
    end else begin
      commit();
      wait_ns(300.0);
      snapshot(0);
      reg_read(REG_STATUS, value);
      if (value[2:0] != sts_width || value[3] != sts_rate || value[4] != sts_link_up || !value[4])
        fail($sformatf("%s: fresh STATUS 0x%04x with the link %s at width code %0d", what, value,
                       sts_link_up ? "up" : "down", sts_width));
      reg_read(REG_EST_UTIL, value);
      if (value == 0)
        fail($sformatf("%s: fresh EST_UTIL reads 0 under traffic", what));
      reg_read(REG_EST_TXQ, value);
      if (value == 0)
        fail($sformatf("%s: fresh EST_TXQ reads 0 with a queue depth of %0d", what, depth_value));
    end
  endtask

  task automatic test_snapshot_reset();
    logic [15:0] value;
    // lane 5 early, so extra AMs on lane 12 fill its record queue
    random_skew(3);
    for (int p = 0; p < LANES; p++)
      skew_ns[p] = (p == 5) ? 0.0 : skew_ns[p] + 5.0;
    snap_list = '{REG_STATUS, REG_EST_UTIL, REG_EST_TXQ, REG_EST_IDLE, REG_DESKEW_ERR, REG_LINK_ERR,
                  REG_ERR_COUNT + 8'(snap_error_lane), REG_IDLE_COUNT + 8'(snap_idle_lane), REG_MARKER_ERR};
    depth_value = 16'h0040;
    start_bench();

    // LINK_ERR by a retrain time-out
    check_mode = CHECK_LOOSE;
    lane_dead[3] = 1;
    reg_write(REG_RETRAIN, 16'h0008);
    commit();
    wait_ns(1024.0 * tick_ns() + 600.0);
    lane_dead[3] = 0;
    reg_write(REG_RETRAIN, 16'h0008);
    commit();
    recover("retrain after the time-out", 6000.0);
    check_mode = CHECK_STRICT;

    // core resets
    for (int i = 0; i < 4; i++) begin
      string what;
      what = $sformatf("core reset %0d", i);
      make_deskew_error();
      status_inject[snap_error_lane] = 5 + i;
      if (i == 0)
        marker_train(12, 8, "extra AMs on lane 12");
      wait_ns(200.0);
      snap_capture(what);
      if (snap_kept[REG_STATUS] == 0 || snap_kept[REG_EST_UTIL] == 0 || snap_kept[REG_EST_TXQ] == 0 ||
          snap_kept[REG_DESKEW_ERR] == 0 || (i == 0 && snap_kept[REG_LINK_ERR] == 0) ||
          snap_kept[REG_ERR_COUNT + 8'(snap_error_lane)] == 0 || !snap_kept[REG_MARKER_ERR][12])
        fail($sformatf("%s: a copy to be checked was captured as 0", what));
      reset_reads(what, 0, i % 2, (i < 2) ? 0.3 : 2.9, i);
    end

    // pclk resets
    for (int i = 0; i < 4; i++) begin
      string what;
      what = $sformatf("pclk reset %0d", i);
      status_inject[snap_error_lane] = 5 + i;
      marker_train(12, 8, {what, ": extra AMs on lane 12"});
      wait_ns(200.0);
      snap_capture(what);
      if (snap_kept[REG_STATUS] == 0 || snap_kept[REG_ERR_COUNT + 8'(snap_error_lane)] == 0 ||
          snap_kept[REG_IDLE_COUNT + 8'(snap_idle_lane)] == 0 || !snap_kept[REG_MARKER_ERR][12])
        fail($sformatf("%s: a copy to be checked was captured as 0", what));
      reset_reads(what, 1, i % 2, (i < 2) ? 0.6 : 2.3, 3 * i);
    end

    // ring reset alone
    make_deskew_error();
    status_inject[snap_error_lane] = 7;
    marker_train(12, 8, "extra AMs on lane 12 before a ring reset");
    wait_ns(200.0);
    snap_capture("ring reset");
    if (snap_kept[REG_DESKEW_ERR] == 0 || snap_kept[REG_ERR_COUNT + 8'(snap_error_lane)] == 0 ||
        !snap_kept[REG_MARKER_ERR][12])
      fail("ring reset: a copy to be checked was captured as 0");
    pulse_ring_reset(16 * ring_period);
    snap_expect("after a ring reset", 0, 0);
    snapshot(0);
    reg_expect(REG_ERR_COUNT + 8'(snap_error_lane), 16'hFFFF, snap_kept[REG_ERR_COUNT + 8'(snap_error_lane)],
               "snapshot after a ring reset: ERR_COUNT");
    reg_expect(REG_MARKER_ERR, 16'hFFFF, snap_kept[REG_MARKER_ERR], "snapshot after a ring reset: MARKER_ERR");

    // ring reset after core and pclk resets
    snap_capture("core and pclk resets");
    fork
      pulse_core_reset(64 * core_period);
      pulse_pclk_reset(32 * pclk_period);
    join
    config_live = CONFIG_RESET;
    pulse_ring_reset(16 * ring_period);
    snap_expect("ring reset after core and pclk resets", 1, 1);
    recover("core and pclk resets");
    snap_expect("ring reset after core and pclk resets, link up", 1, 1);

    // ring reset inside a core reset
    commit();
    wait_ns(300.0);
    snap_capture("ring reset inside a core reset");
    fork
      pulse_core_reset(48 * ring_period);
      begin
        wait_ns(8.0 * ring_period);
        pulse_ring_reset(16 * ring_period);
        snap_expect("ring reset inside a core reset", 1, 0);
      end
    join
    config_live = CONFIG_RESET;
    snap_expect("ring reset inside a core reset, after the release", 1, 0);
    recover("ring reset inside a core reset");
    commit();
    wait_ns(300.0);
    snapshot(0);
    reg_read(REG_STATUS, value);
    if (!value[4] || value[2:0] != sts_width)
      fail($sformatf("STATUS 0x%04x after the last resets, want the link up at width code %0d", value, sts_width));
    finish_bench();
  endtask

  // top

  initial begin
    real limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    markers.debug = $test$plusargs("marker_debug");
    limit = 90000.0;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog at %0.0f ns", limit));
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "switch": test_switch();
      "resets": test_resets();
      "reset_phase": test_reset_phase();
      "stall": test_stall();
      "osgap": test_osgap();
      "widths": test_widths();
      "map": test_map();
      "ring": test_ring();
      "upshift": test_upshift();
      "estimates": test_estimates();
      "errors": test_errors();
      "retrain": test_retrain();
      "retrain_mask": test_retrain_mask();
      "wake_stale": test_wake_stale();
      "ring_frame": test_ring_frame();
      "snapshot_sleep": test_snapshot_sleep();
      "snapshot_reset": test_snapshot_reset();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

  // retrain masks and stale wake records

  int exit_plan[LANES];
  bit exit_applied[LANES];
  bit am_seen[LANES];
  longint first_am_edge[LANES];
  realtime pclk_time[HISTORY];
  bit commit_watch = 0;
  longint header_pclk = -1;
  realtime header_at = -1.0;
  realtime cycle0_at = -1.0;
  int switch_unasked = -1;

  initial
    for (int p = 0; p < LANES; p++) begin
      exit_plan[p] = -1;
      exit_applied[p] = 0;
      am_seen[p] = 0;
      first_am_edge[p] = -1;
    end

  // The PHY's own exit delay grows with the lane number, so a planned exit overrides its count once
  // per wake. exit_plan is in pclk cycles after the edge at which the PHY first sees P0.
  always @(posedge pclk) begin
    #0.05;
    pclk_time[int'(pclk_cycles % HISTORY)] = $realtime - 0.05;
    for (int p = 0; p < LANES; p++) begin
      if (lane_awake[p] || wake_count[p] < 0)
        exit_applied[p] = 0;
      else if (!exit_applied[p] && exit_plan[p] >= 0) begin
        wake_count[p] = exit_plan[p];
        exit_applied[p] = 1;
      end
      if (!lane_am_since_wake[p])
        am_seen[p] = 0;
      else if (!am_seen[p]) begin
        am_seen[p] = 1;
        first_am_edge[p] = pclk_cycles + 1;
      end
    end
  end

  function automatic realtime edge_time(longint cycle);
    return pclk_time[int'(cycle % HISTORY)];
  endfunction

  // the COMMIT header as driven on ring_in, and the start of cycle 0 as the retrain follower finds it
  always @(posedge ring_clk) begin
    #0.3;
    if (commit_watch && ring_in_valid && ring_in == ring_header(0, 1, REG_COMMIT)) begin
      header_at = $realtime - 0.3;
      header_pclk = pclk_cycles;
    end
  end

  always @(posedge core_pll) begin
    #0.01;
    if (retrain_follow && commit_cycle >= 0 && retrain_cycle == commit_cycle && cycle0_at < 0.0)
      cycle0_at = $realtime - 0.01;
  end

  // A switch marker to a narrower width is taken with no request standing, so the width check is told
  // of the one change that the partner's marker makes.
  always @(negedge core_pll)
    if (switch_unasked >= 0 && core_rst_n && int'(sts_width) != width_seen && int'(sts_width) == switch_unasked) begin
      edges_since_fall = 0;
      switch_unasked = -1;
    end

  // cycle 0 from the COMMIT header: the data word follows one ring_clk cycle later, is sampled one
  // cycle after that, the request rises at the next edge, and cycle 0 begins two core edges later
  function automatic realtime cycle0_from_header();
    realtime raise;
    raise = header_at + 3.0 * ring_period;
    return 0.25 + real'($floor((raise - 0.25) / core_period) + 2.0) * core_period;
  endfunction

  task automatic wait_header(real timeout_ns, output bit seen);
    realtime start;
    start = $realtime;
    while (header_at < 0.0 && $realtime < start + timeout_ns)
      @(posedge pclk);
    seen = header_at >= 0.0;
  endtask

  // the COMMIT header is driven at a ring_clk edge of the given phase in five, which repeats the
  // phases of the core clock, pclk and the tick
  task automatic commit_at_phase(int phase);
    do begin
      @(posedge ring_clk);
      #0.1;
    end while (((ring_cycles + 1) % 5) != phase);
    #0.2;
    commit();
  endtask

  function automatic int skew_cycles(int p);
    return int'(skew_ns[p] / pclk_period + 0.5);
  endfunction

  // the column sent at pclk edge n becomes an AM, or a switch marker to grant; SKP columns put in
  // ahead bring a 128-byte boundary onto it below x16
  task automatic column_at(longint n, int grant, output longint marker);
    int per_word;
    marker = -1;
    @(posedge pclk);
    #0.2;
    while (pclk_cycles < n - 1) begin
      longint ahead;
      int since;
      per_word = 16 >> tx_width;
      cols_since_am = 0;
      since = int'(tx_pos % 128) / (8 << tx_width);
      ahead = n - pclk_cycles - skp_pending;
      if (ahead > per_word && ((since + ahead - 1) % per_word) != 0)
        skp_pending += int'((since + ahead - 1) % per_word);
      @(posedge pclk);
      #0.2;
    end
    if (pclk_cycles != n - 1 || (tx_pos % 128) != 0 || !tx_sending) begin
      fail($sformatf("no boundary for a marker at pclk edge %0d (now %0d)", n, pclk_cycles));
      return;
    end
    cols_since_am = 0;
    if (grant >= 0)
      tx_grant = grant;
    else
      tx_need_am = 1;
    @(posedge pclk);
    #0.2;
    if (tx_need_am || tx_grant >= 0) begin
      fail($sformatf("marker for pclk edge %0d not sent", n));
      tx_need_am = 0;
      tx_grant = -1;
      return;
    end
    marker = tx_markers;
  endtask

  // pclk edges at which the lanes in the mask sampled a marker, earliest and latest
  function automatic void arrivals(longint marker, logic [15:0] lanes, output longint first, output longint last);
    first = -1;
    last = -1;
    for (int p = 0; p < LANES; p++)
      if (lanes[p]) begin
        if (!markers.arrived_at[p].exists(marker)) begin
          first = -1;
          last = -1;
          return;
        end
        if (first < 0 || markers.arrived_at[p][marker] < first)
          first = markers.arrived_at[p][marker];
        if (markers.arrived_at[p][marker] > last)
          last = markers.arrived_at[p][marker];
      end
  endfunction

  function automatic logic [15:0] width_lanes(int code);
    logic [15:0] lanes;
    for (int p = 0; p < LANES; p++)
      lanes[p] = lane_active(p, code);
    return lanes;
  endfunction

  task automatic read_after_snapshot(logic [7:0] address, output logic [15:0] value);
    snapshot(0);
    reg_read(address, value);
  endtask

  // DESKEW_ERR after a clearing snapshot, so that each case is judged alone
  task automatic deskew_cleared(output logic [15:0] value);
    snapshot(1);
    read_after_snapshot(REG_DESKEW_ERR, value);
  endtask

  // the link must hold for a while after it came up again, with no lane overflowed
  task automatic link_holds(string what, logic [15:0] deskew_before, real hold_ns);
    int drops;
    drops = link_drops;
    wait_ns(hold_ns);
    if (link_drops != drops || !sts_link_up)
      fail($sformatf("%s: link dropped %0d times in the %0.0f ns after it came up", what, link_drops - drops, hold_ns));
    snapshot(0);
    reg_expect(REG_DESKEW_ERR, 16'hFFFF, deskew_before, {what, ": DESKEW_ERR unchanged"});
  endtask

  task automatic align_ring(int phase);
    do begin
      @(posedge ring_clk);
      #0.1;
    end while ((ring_cycles % 5) != phase);
  endtask

  // Retrain of one active lane with the partner's next AM at every lane in the last pclk cycle before
  // the lane's P1, after the restart in cycle 1. An AM that arrives sooner after cycle 0 can have its
  // record discarded by that restart. The delay from cycle 0 to P1 is measured first on a retrain of the
  // same lane from the same ring phase in five, which repeats the phases of the core clock, pclk and
  // the tick. The phase moves cycle 0 against pclk and the tick from one lane to the next.
  task automatic retrain_am_before_sleep(string what, int lane, int phase);
    logic [15:0] deskew_before;
    longint marker;
    longint first;
    longint last;
    realtime predicted;
    real delay;

    header_at = -1.0;
    cycle0_at = -1.0;
    commit_watch = 1;
    align_ring(phase);
    fork
      retrain_commit({what, ", timing"}, 16'(1) << lane, 16'(1) << lane);
      begin
        bit seen;
        wait_header(400.0, seen);
        cols_since_am = 0;
      end
    join
    delay = edge_time(p1_edge[lane]) - cycle0_at;
    recover({what, ", timing"});
    wait_ns(200.0);

    deskew_cleared(deskew_before);
    header_at = -1.0;
    cycle0_at = -1.0;
    align_ring(phase);
    fork
      retrain_commit(what, 16'(1) << lane, 16'(1) << lane);
      begin
        bit seen;
        longint sleep;
        wait_header(400.0, seen);
        if (!seen)
          fail($sformatf("%s: COMMIT header not seen", what));
        else begin
          cols_since_am = 0;
          predicted = cycle0_from_header();
          sleep = header_pclk;
          while (edge_time(header_pclk) + real'(sleep - header_pclk) * pclk_period < predicted + delay - 0.1)
            sleep++;
          column_at(sleep - skew_cycles(lane) - 2, -1, marker);
        end
      end
    join
    commit_watch = 0;

    arrivals(marker, width_lanes(int'(sts_width)), first, last);
    $display("%s: cycle 0 at %0.3f ns (predicted %0.3f), AM %0d at every lane %0.3f to %0.3f ns after it, lane %0d in P1 %0.3f ns after it",
             what, cycle0_at, predicted, marker, edge_time(first) - cycle0_at, edge_time(last) - cycle0_at, lane,
             edge_time(p1_edge[lane]) - cycle0_at);
    if (first < 0 || edge_time(first) < cycle0_at + 2.0 || markers.arrived_at[lane][marker] != p1_edge[lane] - 1)
      fail($sformatf("%s: the AM missed the last pclk cycle before lane %0d's P1", what, lane));
    recover(what);
    link_holds(what, deskew_before, 400.0);
  endtask

  // Retrain of one lane that leaves electrical idle two pclk cycles after P0, well inside the 4 ticks in
  // which electrical idle is ignored, with an AM on every lane a few cycles later.
  task automatic retrain_am_in_mask(string what, int lane);
    logic [15:0] deskew_before;
    longint marker;
    longint first;
    longint last;
    longint entries;
    longint woken;
    deskew_cleared(deskew_before);
    entries = p1_entries[lane];
    marker = -1;
    woken = -1;
    exit_plan[lane] = 1;
    fork
      retrain_commit(what, 16'(1) << lane, 16'(1) << lane);
      begin
        realtime start;
        start = $realtime;
        while ((p1_entries[lane] == entries || pipe_power_down[2*lane +: 2] != 2'b00) && $realtime < start + 1000.0) begin
          @(posedge pclk);
          #0.2;
        end
        woken = pclk_cycles;
        while (!lane_awake[lane] && $realtime < start + 1000.0) begin
          @(posedge pclk);
          #0.2;
        end
        if (!lane_awake[lane])
          fail($sformatf("%s: lane %0d not out of electrical idle", what, lane));
        else
          column_at(pclk_cycles + 2, -1, marker);
      end
    join
    exit_plan[lane] = -1;

    arrivals(marker, width_lanes(int'(sts_width)), first, last);
    $display("%s: lane %0d in P0 at %0.3f ns, AM %0d at every lane %0.3f to %0.3f ns after P0", what, lane,
             edge_time(woken), marker, edge_time(first) - edge_time(woken), edge_time(last) - edge_time(woken));
    if (first < 0 || edge_time(last) > edge_time(woken) + 3.0 * tick_ns() - 2.0)
      fail($sformatf("%s: the AM missed the first 3 ticks after P0", what));
    recover(what);
    link_holds(what, deskew_before, 400.0);
  endtask

  // retrain of one lane committed with its COMMIT header at a ring phase in five
  task automatic commit_retrain_at(string what, int lane, int phase);
    reg_write(REG_RETRAIN, 16'(1) << lane);
    retrain_what = what;
    retrain_mask = 16'(1) << lane;
    commit_cycle = -1;
    retrain_follow = 1;
    check_mode = CHECK_LOOSE;
    commit_at_phase(phase);
  endtask

  // A switch marker to a narrower width reaches the masked lane in the last pclk cycle before its P1
  // (lead = 1) or at the edge that launches P1 (lead = 0). The delay from the COMMIT header to P1 is
  // measured first on a retrain of the same lane from the same ring phase. The switch idles the lane,
  // which stays in P1, the link comes up on the new width with sts_retrain high, and the wait ends at
  // its 1,024-tick limit with LINK_ERR bit 0 and one more restart.
  task automatic retrain_with_switch(string what, int lane, int code, int phase, int lead, output bit hit);
    logic [15:0] deskew_before;
    logic [15:0] value;
    longint gap;
    longint marker;
    longint entries;
    realtime start;
    bit seen;

    entries = p1_entries[lane];
    header_at = -1.0;
    cycle0_at = -1.0;
    commit_watch = 1;
    fork
      commit_retrain_at({what, ", timing"}, lane, phase);
      begin
        wait_header(400.0, seen);
        cols_since_am = 0;
      end
    join
    start = $realtime;
    while (p1_entries[lane] == entries && $realtime < start + 200.0)
      @(posedge pclk);
    gap = p1_edge[lane] - header_pclk;
    commit_watch = 0;
    retrain_follow = 0;
    recover({what, ", timing"});
    wait_ns(200.0);

    hit = 0;
    for (int attempt = 0; attempt < 3 && !hit; attempt++) begin
      realtime up_at;
      realtime end_at;
      int drops;
      deskew_cleared(deskew_before);
      entries = p1_entries[lane];
      marker = -1;
      header_at = -1.0;
      cycle0_at = -1.0;
      commit_watch = 1;
      fork
        commit_retrain_at(what, lane, phase);
        begin
          wait_header(400.0, seen);
          switch_unasked = code;
          column_at(header_pclk + gap - lead - skew_cycles(lane) - 1, code, marker);
        end
      join
      commit_watch = 0;
      start = $realtime;
      while (p1_entries[lane] == entries && $realtime < start + 200.0)
        @(posedge pclk);
      hit = markers.arrived_at[lane].exists(marker) && markers.arrived_at[lane][marker] == p1_edge[lane] - lead;
      $display("%s, try %0d: switch marker %0d taken by lane %0d at pclk edge %0d, P1 at %0d, cycle 0 at %0.3f ns",
               what, attempt, marker, lane, markers.arrived_at[lane].exists(marker) ? markers.arrived_at[lane][marker] : -1,
               p1_edge[lane], cycle0_at);
      gap = p1_edge[lane] - header_pclk;

      up_at = -1.0;
      while ($realtime < start + 2000.0 && up_at < 0.0) begin
        @(posedge core_pll);
        if (sts_link_up)
          up_at = $realtime;
      end
      retrain_follow = 0;
      if (up_at < 0.0 || int'(sts_width) != code || !sts_retrain)
        fail($sformatf("%s: link up %0b at width code %0d with sts_retrain %0b, want the link up at %0d while the retrain waits",
                       what, sts_link_up, sts_width, sts_retrain, code));
      else
        $display("%s: link up at width code %0d %0.1f ns after cycle 0 with sts_retrain high", what, code, up_at - cycle0_at);
      drops = link_drops;
      end_at = -1.0;
      while ($realtime < cycle0_at + 1045.0 * tick_ns() && end_at < 0.0) begin
        @(posedge core_pll);
        if (pipe_power_down[2*lane +: 2] != 2'b10) begin
          fail($sformatf("%s: lane %0d left P1 after the switch idled it", what, lane));
          break;
        end
        if (!sts_retrain)
          end_at = $realtime;
      end
      if (end_at < 0.0)
        fail($sformatf("%s: sts_retrain high until %0.1f ns after cycle 0", what, $realtime - cycle0_at));
      else begin
        $display("%s: sts_retrain fell %0.1f ns after cycle 0", what, end_at - cycle0_at);
        if (end_at < cycle0_at + 1037.0 * tick_ns())
          fail($sformatf("%s: the wait ended %0.1f ns after cycle 0, before 16 + 1,024 ticks", what, end_at - cycle0_at));
      end
      check_mode = CHECK_LOOSE;
      recover(what);
      if (link_drops != drops + 1)
        fail($sformatf("%s: link dropped %0d times from its link-up in the retrain to the end of the wait, want once",
                       what, link_drops - drops));
      snapshot(0);
      reg_read(REG_LINK_ERR, value);
      if (!value[0])
        fail($sformatf("%s: LINK_ERR 0x%04x after the retrain limit, want bit 0", what, value));
      reg_expect(REG_DESKEW_ERR, 16'hFFFF, deskew_before, {what, ": DESKEW_ERR unchanged"});
      check_lane_power(what);
      snapshot(1);
      switch_unasked = -1;
      if (!hit) begin
        force_width(4);
        wait_ns(300.0);
      end
    end
    if (!hit)
      fail($sformatf("%s: lane %0d never took the switch marker at its aimed edge in three tries", what, lane));
  endtask

  task automatic test_retrain_mask();
    bit hit;
    for (int p = 0; p < LANES; p++)
      skew_ns[p] = 1.0;
    start_bench();
    wait_ns(200.0);
    retrain_am_before_sleep("lane 5, AM before its P1", 5, 0);
    retrain_am_before_sleep("lane 11, AM before its P1", 11, 1);
    retrain_am_before_sleep("lane 0, AM before its P1", 0, 2);
    retrain_am_before_sleep("lane 14, AM before its P1", 14, 3);
    retrain_am_before_sleep("lane 9, AM before its P1", 9, 4);
    retrain_am_in_mask("lane 1 out of electrical idle in the mask", 1);
    retrain_am_in_mask("lane 3 out of electrical idle in the mask", 3);
    retrain_with_switch("lane 8 idled by a switch to x4 before its P1", 8, 2, 1, 1, hit);
    force_width(4);
    wait_ns(300.0);
    check_lane_power("x16 after the idled lane's retrain");
    finish_bench();
  endtask

  // After the sleep lane 15 stays in electrical idle for exit_ns while the other woken lanes leave it
  // early, and the partner's AMs come every 100 ns from P0 on. The width request must wait for each
  // woken lane's first AM since the wake.
  task automatic wake_after_stale(string what, int exit_ns, int others_ns, logic [15:0] lanes);
    logic [15:0] value;
    realtime start;
    realtime woken_at;
    realtime first_am;
    int rises;
    for (int p = 0; p < LANES; p++)
      if (lanes[p])
        exit_plan[p] = (p == 15) ? exit_ns : others_ns;
    rises = req_rises;
    value = config_live;
    value[7] = 1;
    value[8] = 1;
    value[11:9] = 3'd4;
    fork
      write_config(value);
      begin
        start = $realtime;
        while (pipe_power_down[31:30] != 2'b00 && $realtime < start + 1000.0)
          @(posedge pclk);
        woken_at = $realtime;
        am_period = 100;
        cols_since_am = 0;
      end
    join
    start = $realtime;
    while (req_rises == rises && $realtime < start + 2000.0)
      @(posedge core_pll);
    for (int p = 0; p < LANES; p++)
      exit_plan[p] = -1;
    am_period = 64;
    if (req_rises == rises) begin
      fail($sformatf("%s: no width request within 2 us of the wake", what));
      return;
    end
    first_am = am_seen[15] ? edge_time(first_am_edge[15]) : -1.0;
    $display("%s: lane 15 in P0 at %0.1f ns, request %0.1f ns after P0, lane 15's first AM since the wake %0.1f ns after P0",
             what, woken_at, req_rise_time - woken_at, first_am < 0.0 ? -1.0 : first_am - woken_at);
    begin
      logic [15:0] early;
      for (int p = 0; p < LANES; p++)
        early[p] = lanes[p] && (!am_seen[p] || req_rise_time < edge_time(first_am_edge[p]));
      if (early != 0)
        fail($sformatf("%s: width request rose before the first AM since the wake on lanes 0x%04x", what, early));
    end
    wait_width(4, 12000.0, {what, ": switch to x16"});
    wait_ns(300.0);
    check_lane_power({what, ": x16"});
  endtask

  // downshift to x8 with the AM before each sleeping lane's P1 taken at the edge at which P1 is
  // launched; the delay from the switch marker to P1 is measured on a first downshift
  task automatic downshift_am_at_gate(string what, output bit hit);
    longint gap;
    longint stop;
    longint marker;
    longint first;
    longint last;
    int switches;
    stop = p1_edge[15];
    force_width(3);
    wait_ns(100.0);
    if (p1_edge[15] == stop)
      fail({what, ": lane 15 not in P1 after the downshift"});
    gap = p1_edge[15] - switch_made_at;
    for (int p = 8; p < LANES; p++)
      if (p1_edge[p] != p1_edge[15])
        fail($sformatf("%s: lane %0d entered P1 at pclk edge %0d, lane 15 at %0d", what, p, p1_edge[p], p1_edge[15]));
    force_width(4);
    wait_ns(200.0);
    hit = 0;
    for (int attempt = 0; attempt < 3 && !hit; attempt++) begin
      stop = p1_edge[15];
      switches = switches_sent;
      marker = -1;
      fork
        force_width(3);
        begin
          while (switches_sent == switches)
            @(posedge pclk);
          column_at(switch_made_at + gap - 1 - skew_cycles(15), -1, marker);
        end
      join
      while (p1_edge[15] == stop)
        @(posedge pclk);
      arrivals(marker, 16'hFF00, first, last);
      hit = first == p1_edge[15] && last == p1_edge[15];
      $display("%s, try %0d: AM %0d taken at pclk edges %0d to %0d on lanes 8 to 15, P1 at %0d", what, attempt, marker,
               first, last, p1_edge[15]);
      gap = p1_edge[15] - switch_made_at;
      if (!hit) begin
        force_width(4);
        wait_ns(200.0);
      end
    end
    if (!hit)
      fail({what, ": no AM taken at the edge at which lanes 8 to 15 entered P1 in three tries"});
  endtask

  // the reported sequence: a retrain of lane 15 at x16, the partner's switch marker to x8 taken by
  // lane 15 at the edge that launches its P1, the retrain's time-out, then a forced x16
  task automatic stale_switch_record(string what, int exit_ns);
    bit hit;
    retrain_with_switch(what, 15, 3, 2, 0, hit);
    if (!hit)
      return;
    wait_ns(200.0);
    wake_after_stale(what, exit_ns, 40, 16'hFF00);
  endtask

  task automatic test_wake_stale();
    bit hit;
    random_skew(2);
    for (int p = 8; p < LANES; p++)
      skew_ns[p] = 1.0;
    start_bench();
    wait_ns(200.0);

    stale_switch_record("retrain of lane 15 with a switch marker at its P1", 230 + $urandom_range(0, 40));

    downshift_am_at_gate("downshift, AM at the P1 edge", hit);
    if (hit) begin
      wait_ns(300.0);
      wake_after_stale("wake of lanes at once out of electrical idle", 0, 0, 16'hFF00);
    end
    downshift_am_at_gate("downshift, AM at the P1 edge again", hit);
    if (hit) begin
      wait_ns(300.0);
      wake_after_stale("wake of lanes out of electrical idle after 150 ns", 150, 150, 16'hFF00);
    end
    finish_bench();
  endtask

endmodule
