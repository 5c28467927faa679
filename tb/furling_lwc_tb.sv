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
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_EST_UTIL = 8'h11;
  localparam logic [7:0] REG_EST_TXQ = 8'h12;
  localparam logic [7:0] REG_EST_IDLE = 8'h13;
  localparam logic [7:0] REG_SNAPSHOT = 8'h14;
  localparam logic [7:0] REG_DESKEW_ERR = 8'h15;
  localparam logic [7:0] REG_LINK_ERR = 8'h16;
  localparam logic [7:0] REG_ERR_COUNT = 8'h20;
  localparam logic [7:0] REG_IDLE_COUNT = 8'h30;

  localparam logic [15:0] CONFIG_RESET = 16'h0028;
  localparam logic [63:0] REVERSED_MAP = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] REPAIR_MAP = 64'hFEDC_BA93_7654_8210;
  localparam logic [63:0] SWAP02_MAP = 64'hFEDC_BA98_7654_3012;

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

  initial begin
    realtime next_edge;
    real value;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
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

  // transmitter

  stream_model model = new();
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
        cols_since_am = 0;
        tx_need_am = 0;
        if (kind == COLUMN_SWITCH) begin
          event_line($sformatf("switch marker seq %0d width %0d", tx_seq - 8'd1, tx_grant));
          tx_width = tx_grant;
          last_grant = tx_grant;
          tx_grant = -1;
          grant_parity = -1;
          switches_sent++;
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
    model.put_column(raw, valid);
    self_check_words(words_before);
    tx_columns++;
  endfunction

  // PHY

  real skew_ns[LANES];
  lane_word_t delay_line[LANES][$];
  bit lane_awake[LANES];
  bit lane_dead[LANES];
  int wake_count[LANES];
  bit lane_am_since_wake[LANES];
  real exit_delay_ns = 120.0;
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

    tx_column(raw, plain, valid, kind);

    for (int p = 0; p < LANES; p++) begin
      int target;
      lane_word_t word;
      target = int'(skew_ns[p] / pclk_period + 0.5);
      delay_line[p].push_back({valid[p], 3'(kind == COLUMN_DATA ? KIND_DATA : (kind == COLUMN_SKP ? KIND_SKP : KIND_AM)),
                               raw[64*p +: 64], plain[64*p +: 64]});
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
    if (req_fall_time >= 0 && $realtime - req_fall_time < 150.0)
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
    reg_write(REG_COMMIT, 16'h0001);
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_COMMIT, value);
      if (!value[0])
        return;
    end
    fail("commit still in flight after 20 polls");
  endtask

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
    wait_ns(10.0);
    pipe_checks = 1;
    wait_ns(20.0);
    tx_enable = 1;
    wait_until_link(3000.0, "start");
    wait_words(24, 2000.0, "start");
    if (check_mode != CHECK_STRICT)
      fail("start: first words did not begin at a marker");
    check_mode = CHECK_STRICT;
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
    if (pipe_power_down != power_before || pipe_rate != rate_before || sts_width != 2 || sts_rate != 0)
      fail($sformatf("pclk reset: width %0d rate %0b power 0x%08x after the reset", sts_width, sts_rate, pipe_power_down));
    wait_ns(400.0);

    // ring reset alone
    reg_write(REG_CONFIG, 16'h1E5F);
    reg_write(REG_THR_IDLE, 16'h0777);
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
    reg_expect(REG_SNAPSHOT, 16'h0001, 16'h0000, "ring reset clears the snapshot handshake");
    if (sts_width != 2 || sts_rate != 0 || pipe_rate != 0 || !sts_link_up)
      fail("ring reset changed the live configuration");
    wait_ns(600.0);
    if (check_mode != CHECK_STRICT)
      fail("ring reset: checking left strict mode");

    // core reset alone
    reg_write(REG_CONFIG, 16'h1E5F);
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
      pulse_ring_reset(16 * ring_period);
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
    finish_bench();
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

    // one word in flight when the quiesce starts, with lane 7 late by 50 ns
    // The lane is within the FIFO but far beyond the skew budget, so traffic is held to single words
    // before and after the change. The drain must wait for the late lane, although no read can be
    // issued for longer than 64 core cycles.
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
    reg_expect(REG_SNAPSHOT, 16'h0001, 16'h0000, "SNAPSHOT idle");
    reg_expect(REG_STATUS, 16'hFFFF, 16'h0000, "STATUS before any snapshot");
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
      for (int a = 9; a <= 13; a++) begin
        reg_write(8'(a), patterns[n]);
        reg_expect(8'(a), 16'hFFFF, patterns[n], "map or retrain shadow");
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

    // unlisted addresses
    for (int n = 0; n < 7; n++) begin
      logic [7:0] address;
      bit done;
      bit busy;
      address = (n == 0) ? 8'h0E : (n == 1) ? 8'h0F : (n == 2) ? 8'h17 : (n == 3) ? 8'h1F :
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
    for (int n = 0; n < 3; n++) begin
      ring_frames.delete();
      ring_send_q.push_back({1'b1, ring_header(0, 1, REG_SNAPSHOT)});
      ring_send_q.push_back({1'b1, 16'h0000});
      ring_send_q.push_back({1'b1, ring_header(0, n == 1, (n == 0) ? REG_STATUS : REG_SNAPSHOT)});
      ring_send_q.push_back({1'b1, 16'h0000});
      ring_wait_frames(2, ok);
      if (!ok || !ring_frames[0].header[10])
        fail("snapshot not done");
      else if (n == 0 && !ring_frames[1].header[9])
        fail("STATUS read during a snapshot not refused");
      else if (n == 1 && !ring_frames[1].header[9])
        fail("SNAPSHOT write during a snapshot not refused");
      else if (n == 2 && (!ring_frames[1].header[10] || !ring_frames[1].data[0]))
        fail($sformatf("SNAPSHOT read right after the write gives 0x%04x 0x%04x", ring_frames[1].header, ring_frames[1].data));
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

    // x16 requested from x2 and x4 granted: the late lanes 4, 9 and 13 are awake outside the new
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
      rises = req_rises;
      value = config_live;
      value[11:9] = 3'd4;
      write_config(value);
      woken = $realtime;
      wait_ns(10240.0 + 400.0);
      if (req_rises != rises)
        fail("width request raised with lane 9 still in electrical idle");
      // the policy may wake the lanes again 16 ticks after the time-out, so the P1 entry is timed
      for (int p = 4; p < LANES; p++)
        if (p1_since[p] < woken + 10240.0 - 100.0 || p1_since[p] > woken + 10240.0 + 400.0)
          fail($sformatf("lane %0d last entered P1 %0.1f ns after the wake, want about 1,024 ticks", p, p1_since[p] - woken));
      for (int p = 4; p < LANES; p++)
        if (p0_length[p] < 10230.0 || p0_length[p] > 10250.0)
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

  task automatic tick_readings(int count, bit half);
    int reading;
    int first;
    for (int i = 0; i < count; i++) begin
      snapshot(0);
      estimate_read(REG_EST_TXQ, 0, half ? "tick in HALF" : "tick in FULL", reading);
      if (i == 0)
        first = reading;
      else begin
        int difference;
        difference = ((reading - first) % 65536 + 65536) % 65536 % 15;
        if (!half && difference != 0)
          fail($sformatf("ticks %0d core cycles apart, not a multiple of 15", (reading - first + 65536) % 65536));
        if (half && difference != 0 && difference != 7 && difference != 8)
          fail($sformatf("HALF ticks %0d core cycles apart, not in the 8-7 pattern", (reading - first + 65536) % 65536));
      end
      wait_ns(130.0 + 37.0 * i);
    end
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
    if (p1_length[5] < 150.0 || p1_length[5] > 200.0)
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
    wait_ns(10240.0 + 600.0);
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
    finish_bench();
  endtask

  // top

  initial begin
    real limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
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
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
