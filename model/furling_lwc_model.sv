package furling_lwc_model;

  localparam int LANES = 16;
  localparam logic [22:0] LFSR_TAPS = 23'h210125;
  localparam logic [63:0] SKP_WORD = {8{8'hAA}};
  localparam logic [63:0] IDENTITY_MAP = 64'hFEDC_BA98_7654_3210;
  localparam int HISTORY = 8192;
  localparam int PHASES = 64;
  localparam int RESTART_DELAYS = 12;

  localparam int KIND_DATA = 0;
  localparam int KIND_SKP = 1;
  localparam int KIND_AM = 2;

  localparam int RECORDS = 4;
  localparam int LINK_WINDOW = 3;
  localparam int PUSH_CYCLES = 8;
  localparam int READ_AHEAD = 8;
  localparam int IDLE_PASS = 32;

  typedef struct {
    logic [1023:0] data;
    longint index;
    bit after_marker;
    longint marker;
  } bus_word_t;

  // lane words

  function automatic logic [22:0] lane_seed(int logical);
    case (logical % 8)
      0: return 23'h1DBFBC;
      1: return 23'h0607BB;
      2: return 23'h1EC760;
      3: return 23'h18C0DB;
      4: return 23'h010F12;
      5: return 23'h19CFC9;
      6: return 23'h0277CE;
      default: return 23'h1BB807;
    endcase
  endfunction

  function automatic logic [63:0] keystream(input logic [22:0] state, output logic [22:0] next);
    logic [63:0] bits;
    logic [22:0] s;
    s = state;
    for (int i = 0; i < 64; i++) begin
      bits[i] = s[22];
      s = {s[21:0], 1'b0} ^ (s[22] ? LFSR_TAPS : 23'h0);
    end
    next = s;
    return bits;
  endfunction

  function automatic logic [63:0] marker_word(logic [7:0] seq, logic [7:0] flags);
    return {~flags, ~seq, flags, seq, 8'h4B, 8'h3C, 8'h2D, 8'h1E};
  endfunction

  function automatic logic [7:0] switch_flags(int width_code);
    return {4'h0, width_code[2:0], 1'b1};
  endfunction

  function automatic int word_kind(logic [63:0] word);
    if (word == SKP_WORD)
      return KIND_SKP;
    if (word[31:0] == 32'h4B3C_2D1E && word[47:44] == 4'h0 &&
        word[55:48] == ~word[39:32] && word[63:56] == ~word[47:40])
      return KIND_AM;
    return KIND_DATA;
  endfunction

  function automatic logic [7:0] stream_byte(longint unsigned n, longint unsigned salt);
    longint unsigned x;
    x = n * 64'h9E37_79B9_7F4A_7C15 + salt;
    x = x ^ (x >> 31);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 29);
    return x[7:0];
  endfunction

  function automatic int map_entry(logic [63:0] map, int logical);
    return int'(map[4*logical +: 4]);
  endfunction

  function automatic int logical_of(logic [63:0] map, int physical);
    for (int l = 0; l < LANES; l++)
      if (map_entry(map, l) == physical)
        return l;
    return physical;
  endfunction

  // byte stream rebuilt from lane words in transmit order

  class stream_model;
    int width_code;
    logic [63:0] lane_map;
    logic [22:0] lfsr[LANES];
    bit aligned;
    bit after_marker;
    logic [7:0] pending[$];
    longint pending_pos;
    longint stream_pos;
    int last_seq;
    int faults;
    int mixed_columns;
    longint marker_now;
    longint marker_pos[longint];
    bus_word_t words[$];

    function new();
      width_code = 4;
      lane_map = IDENTITY_MAP;
      aligned = 0;
      after_marker = 0;
      stream_pos = 0;
      pending_pos = 0;
      last_seq = -1;
      faults = 0;
      mixed_columns = 0;
      marker_now = -1;
      for (int p = 0; p < LANES; p++)
        lfsr[p] = lane_seed(p);
    endfunction

    function void set_map(logic [63:0] map);
      lane_map = map;
    endfunction

    function void set_width(int code);
      width_code = code;
      pending.delete();
    endfunction

    function void push_bytes(logic [7:0] column[]);
      if (pending.size() == 0)
        pending_pos = stream_pos;
      foreach (column[i])
        pending.push_back(column[i]);
      while (pending.size() >= 128) begin
        bus_word_t word;
        for (int i = 0; i < 128; i++)
          word.data[8*i +: 8] = pending.pop_front();
        word.index = pending_pos / 128;
        word.after_marker = after_marker;
        word.marker = marker_now;
        after_marker = 0;
        words.push_back(word);
        pending_pos += 128;
      end
    endfunction

    function void put_column(logic [1023:0] raw, logic [15:0] valid);
      int width;
      int count_am;
      int count_skp;
      int count_data;
      int count_none;
      logic [63:0] word;
      logic [63:0] first_am;

      width = 1 << width_code;
      count_am = 0;
      count_skp = 0;
      count_data = 0;
      count_none = 0;
      first_am = '0;
      for (int l = 0; l < width; l++) begin
        int p;
        p = map_entry(lane_map, l);
        word = raw[64*p +: 64];
        if (!valid[p])
          count_none++;
        else if (word_kind(word) == KIND_AM) begin
          if (count_am == 0)
            first_am = word;
          else if (word != first_am)
            count_none++;
          count_am++;
        end else if (word_kind(word) == KIND_SKP)
          count_skp++;
        else
          count_data++;
      end

      // markers reseed every lane that carries one
      for (int p = 0; p < LANES; p++)
        if (valid[p] && word_kind(raw[64*p +: 64]) == KIND_AM)
          lfsr[p] = lane_seed(logical_of(lane_map, p));

      if (count_none == width)
        return;

      if (count_am == width) begin
        int seq;
        seq = int'(first_am[39:32]);
        if (last_seq >= 0 && seq != ((last_seq + 1) % 256))
          faults++;
        last_seq = seq;
        if (pending.size() != 0) begin
          faults++;
          pending.delete();
        end
        if (first_am[40])
          width_code = int'(first_am[43:41]);
        marker_pos[marker_now] = (stream_pos + 127) / 128;
        aligned = 1;
        after_marker = 1;
        return;
      end

      if (count_skp == width)
        return;

      if (count_data == width) begin
        logic [7:0] column[];
        logic [63:0] plain[LANES];
        bit done[LANES];
        column = new[8 * width];
        for (int p = 0; p < LANES; p++)
          done[p] = 0;
        // a physical lane named twice is descrambled once and fills both positions
        for (int l = 0; l < width; l++) begin
          int p;
          p = map_entry(lane_map, l);
          if (!done[p]) begin
            plain[p] = raw[64*p +: 64] ^ keystream(lfsr[p], lfsr[p]);
            done[p] = 1;
          end
          for (int j = 0; j < 8; j++)
            column[j * width + l] = plain[p][8*j +: 8];
        end
        if (aligned)
          push_bytes(column);
        stream_pos += 8 * width;
        return;
      end

      // lanes disagree on the kind of word: the stream is lost until a common marker
      mixed_columns++;
      if (count_am > 0)
        last_seq = int'(first_am[39:32]);
      for (int p = 0; p < LANES; p++)
        if (valid[p] && word_kind(raw[64*p +: 64]) == KIND_DATA)
          for (int l = 0; l < width; l++)
            if (map_entry(lane_map, l) == p) begin
              void'(keystream(lfsr[p], lfsr[p]));
              break;
            end
      aligned = 0;
      pending.delete();
    endfunction
  endclass

  // estimators

  function automatic longint smooth(longint estimate, longint sample, int k);
    longint delta;
    int shift;
    shift = (k > 8) ? 8 : k;
    delta = (sample <<< 16) - estimate + ((shift > 0) ? (longint'(1) <<< (shift - 1)) : 0);
    return estimate + (delta >>> shift);
  endfunction

  // tick lengths are in 1/256 core_pll cycles, as TICK_LEN holds them
  localparam int TICK_LEN_RESET = 3840;
  localparam int TICK_LEN_FLOOR = 1024;

  function automatic int tick_floor(int value);
    return (value < TICK_LEN_FLOOR) ? TICK_LEN_FLOOR : value;
  endfunction

  // accumulator values that a length allows, multiples of its largest power-of-two factor up to 256
  function automatic int tick_phases(int length);
    int unit;
    unit = 256;
    while (length % unit != 0)
      unit = unit / 2;
    return length / unit;
  endfunction

  // The accumulator is not visible at the ports, so each phase is one guess of it, run side by side.
  // After a core reset, guess h clears the accumulator h core edges after the first edge out of reset,
  // with no tick before, since the synchronizer and the delay from the tick to the sample that the
  // estimate takes are not stated. After a commit that changes the length, every surviving guess is
  // paired with every delay that still fits and restarts that many core edges after cycle 0, and the
  // delays that fit are kept from one such commit to the next. After a rate change every value that
  // the length allows is a guess. A reading must match a surviving phase.
  class estimate_model;
    int k_util;
    int k_txq;
    int k_idle;
    longint util;
    int length;
    int phases;
    bit tracked;
    longint txq[PHASES];
    longint idle[PHASES];
    bit txq_known[PHASES];
    bit idle_known[PHASES];
    int accumulator[PHASES];
    int phase_length[PHASES];
    longint restart_at[PHASES];
    int run[PHASES];
    bit moved[PHASES];
    bit txq_alive[PHASES];
    bit idle_alive[PHASES];
    longint ticks[PHASES];
    int util_history[HISTORY];
    int txq_history[HISTORY][PHASES];
    int idle_history[HISTORY][PHASES];
    longint edges;
    bit delays_open;
    bit delay_ok[RESTART_DELAYS];
    int delay_of[PHASES];
    bit release_pending;
    longint saved_txq[PHASES];
    longint saved_idle[PHASES];
    bit saved_txq_known[PHASES];
    bit saved_idle_known[PHASES];
    bit saved_idle_alive[PHASES];
    int saved_accumulator[PHASES];
    int saved_length[PHASES];
    int saved_run[PHASES];
    bit saved_moved[PHASES];
    int saved_txq_history[256][PHASES];
    int saved_idle_history[256][PHASES];

    function new();
      edges = 0;
      delays_open = 0;
      for (int h = 0; h < RESTART_DELAYS; h++)
        delay_ok[h] = 1;
      clear();
    endfunction

    // a core reset: estimates zero, EST_K and the length at their reset values, and no tick until each
    // guess's own restart edge, which the first edge out of reset fixes
    function void clear();
      k_util = 4;
      k_txq = 4;
      k_idle = 4;
      util = 0;
      length = TICK_LEN_RESET;
      open_phases();
      phases = RESTART_DELAYS;
      release_pending = 1;
      for (int f = 0; f < PHASES; f++) begin
        txq[f] = 0;
        idle[f] = 0;
        txq_known[f] = 1;
        idle_known[f] = 1;
        ticks[f] = 0;
        accumulator[f] = -(1 << 30);
      end
    endfunction

    function void set_k(logic [15:0] est_k);
      k_util = int'(est_k[3:0]);
      k_txq = int'(est_k[7:4]);
      k_idle = int'(est_k[11:8]);
    endfunction

    // the restart delays that the readings since the last restart left
    function void fold_delays();
      bit seen[RESTART_DELAYS];
      if (delays_open) begin
        for (int h = 0; h < RESTART_DELAYS; h++)
          seen[h] = 0;
        for (int f = 0; f < phases; f++)
          if (txq_alive[f])
            seen[delay_of[f]] = 1;
        for (int h = 0; h < RESTART_DELAYS; h++)
          delay_ok[h] &= seen[h];
      end
      delays_open = 0;
    endfunction

    // every accumulator value of the live length, each phase keeping its estimates
    // A length with more values than PHASES is followed by one phase whose readings are not judged.
    function void open_phases();
      int unit;
      fold_delays();
      phases = tick_phases(length);
      tracked = phases <= PHASES;
      if (!tracked)
        phases = 1;
      unit = length / tick_phases(length);
      release_pending = 0;
      for (int f = 0; f < PHASES; f++) begin
        accumulator[f] = tracked ? f * unit : 0;
        phase_length[f] = length;
        restart_at[f] = -1;
        run[f] = 0;
        moved[f] = 0;
        txq_alive[f] = 1;
        idle_alive[f] = 1;
      end
    endfunction

    // the core cycle in which the live rate changes is not visible at the ports
    function void reopen_phases();
      open_phases();
      for (int f = 0; f < PHASES; f++) begin
        txq_known[f] = 0;
        idle_known[f] = 0;
      end
    endfunction

    function void save_phase(int from, int to);
      saved_txq[to] = txq[from];
      saved_idle[to] = idle[from];
      saved_txq_known[to] = txq_known[from];
      saved_idle_known[to] = idle_known[from];
      saved_idle_alive[to] = idle_alive[from];
      saved_accumulator[to] = accumulator[from];
      saved_length[to] = phase_length[from];
      saved_run[to] = run[from];
      saved_moved[to] = moved[from];
      for (int back = 0; back < 256; back++)
        if (edges - 1 - back >= 0) begin
          saved_txq_history[back][to] = txq_history[int'((edges - 1 - back) % HISTORY)][from];
          saved_idle_history[back][to] = idle_history[int'((edges - 1 - back) % HISTORY)][from];
        end
    endfunction

    function void load_phase(int from, int to);
      txq[to] = saved_txq[from];
      idle[to] = saved_idle[from];
      txq_known[to] = saved_txq_known[from];
      idle_known[to] = saved_idle_known[from];
      idle_alive[to] = saved_idle_alive[from];
      accumulator[to] = saved_accumulator[from];
      phase_length[to] = saved_length[from];
      run[to] = saved_run[from];
      moved[to] = saved_moved[from];
      for (int back = 0; back < 256; back++)
        if (edges - 1 - back >= 0) begin
          txq_history[int'((edges - 1 - back) % HISTORY)][to] = saved_txq_history[back][from];
          idle_history[int'((edges - 1 - back) % HISTORY)][to] = saved_idle_history[back][from];
        end
    endfunction

    // a commit that changes the live length, cycle 0 being core edge first_edge
    // Each surviving phase carries on unchanged until its restart edge. Where the pairs of surviving
    // phases and delays are more than PHASES, the first phase stands for all of them with its estimates
    // unknown. Returns 0 when no delay fits every restart so far.
    function bit restart(longint first_edge, int new_length);
      int old[$];
      int delays[$];
      int slot;
      bit fits;
      fold_delays();
      for (int f = 0; f < phases; f++)
        if (txq_alive[f])
          old.push_back(f);
      if (old.size() == 0)
        old.push_back(0);
      for (int h = 0; h < RESTART_DELAYS; h++)
        if (delay_ok[h])
          delays.push_back(h);
      fits = delays.size() > 0;
      if (!fits)
        for (int h = 0; h < RESTART_DELAYS; h++) begin
          delays.push_back(h);
          delay_ok[h] = 1;
        end
      foreach (old[i])
        save_phase(old[i], i);
      slot = 0;
      if (old.size() * delays.size() <= PHASES) begin
        foreach (old[i])
          foreach (delays[j]) begin
            load_phase(i, slot);
            restart_at[slot] = first_edge + delays[j];
            delay_of[slot] = delays[j];
            txq_alive[slot] = 1;
            if (!tracked) begin
              txq_known[slot] = 0;
              idle_known[slot] = 0;
            end
            slot++;
          end
      end else
        foreach (delays[j]) begin
          load_phase(0, slot);
          restart_at[slot] = first_edge + delays[j];
          delay_of[slot] = delays[j];
          txq_alive[slot] = 1;
          idle_alive[slot] = 1;
          txq_known[slot] = 0;
          idle_known[slot] = 0;
          slot++;
        end
      phases = slot;
      length = new_length;
      tracked = 1;
      release_pending = 0;
      delays_open = 1;
      return fits;
    endfunction

    function void clock_edge(longint index, bit half, bit moved_now, int depth);
      int slot;
      edges = index;
      if (release_pending)
        for (int h = 0; h < RESTART_DELAYS; h++)
          restart_at[h] = index + h;
      release_pending = 0;
      util = smooth(util, moved_now ? 1 : 0, k_util);
      for (int f = 0; f < phases; f++) begin
        bit tick;
        moved[f] |= moved_now;
        // in cycle 0 of a length change the accumulator clears and that cycle's tick is dropped
        if (restart_at[f] >= 0 && restart_at[f] <= index) begin
          accumulator[f] = 0;
          phase_length[f] = length;
          restart_at[f] = -1;
          tick = 0;
        end else begin
          accumulator[f] += half ? 512 : 256;
          tick = accumulator[f] >= phase_length[f];
          if (tick)
            accumulator[f] -= phase_length[f];
        end
        if (tick) begin
          ticks[f]++;
          txq[f] = smooth(txq[f], depth, k_txq);
          if (k_txq == 0 && tracked)
            txq_known[f] = 1;
          if (moved[f]) begin
            if (run[f] > 0) begin
              idle[f] = smooth(idle[f], run[f], k_idle);
              if (k_idle == 0 && tracked)
                idle_known[f] = 1;
            end
            run[f] = 0;
          end else if (run[f] < 65535)
            run[f]++;
          moved[f] = 0;
        end
      end
      slot = int'(edges % HISTORY);
      util_history[slot] = int'(util >>> 8);
      for (int f = 0; f < phases; f++) begin
        txq_history[slot][f] = txq_known[f] ? int'(txq[f] >>> 16) : -1;
        idle_history[slot][f] = idle_known[f] ? int'(idle[f] >>> 16) : -1;
      end
      edges++;
    endfunction

    function bit match_util(int reading, longint first, longint last);
      for (longint e = first; e <= last; e++)
        if (e >= 0 && e > edges - HISTORY && e < edges && util_history[int'(e % HISTORY)] == reading)
          return 1;
      return 0;
    endfunction

    // which = 0 queue depth, 1 idle gap; drops the phases that cannot give the reading
    function bit match_tick(int which, int reading, longint first, longint last);
      bit alive[PHASES];
      bit any;
      any = 0;
      for (int f = 0; f < phases; f++) begin
        alive[f] = 0;
        if (which == 0 ? txq_alive[f] : idle_alive[f])
          for (longint e = first; e <= last; e++)
            if (e >= 0 && e > edges - HISTORY && e < edges) begin
              int value;
              value = (which == 0) ? txq_history[int'(e % HISTORY)][f] : idle_history[int'(e % HISTORY)][f];
              if (value < 0 || value == reading)
                alive[f] = 1;
            end
        any |= alive[f];
      end
      if (any)
        for (int f = 0; f < phases; f++)
          if (which == 0)
            txq_alive[f] = alive[f];
          else
            idle_alive[f] = alive[f];
      return any;
    endfunction

    function string window_values(int which, longint first, longint last);
      string text;
      int seen[$];
      text = "";
      for (int f = 0; f < phases; f++)
        if (which < 0 ? f == 0 : (which == 0 ? txq_alive[f] : idle_alive[f]))
          for (longint e = first; e <= last; e++)
            if (e >= 0 && e > edges - HISTORY && e < edges) begin
              int value;
              int slot;
              slot = int'(e % HISTORY);
              value = (which < 0) ? util_history[slot] : (which == 0) ? txq_history[slot][f] : idle_history[slot][f];
              if (seen.size() < 12 && !(value inside {seen})) begin
                seen.push_back(value);
                text = {text, $sformatf(" %0d", value)};
              end
            end
      return text;
    endfunction

    function int phases_alive(int which);
      int n;
      n = 0;
      for (int f = 0; f < phases; f++)
        n += (which == 0 ? txq_alive[f] : idle_alive[f]) ? 1 : 0;
      return n;
    endfunction

    // restart delays that fit every restart so far
    function string delays_left();
      string text;
      bit seen[RESTART_DELAYS];
      text = "";
      for (int h = 0; h < RESTART_DELAYS; h++)
        seen[h] = !delays_open;
      for (int f = 0; f < phases && delays_open; f++)
        if (txq_alive[f])
          seen[delay_of[f]] = 1;
      for (int h = 0; h < RESTART_DELAYS; h++)
        if (delay_ok[h] && seen[h])
          text = {text, $sformatf(" %0d", h)};
      return text;
    endfunction

    function int idle_value(int f);
      return int'(idle[f] >>> 16);
    endfunction
  endclass

  // retrain commits
  // Cycles are core clock cycles from the commit's cycle 0. A commit with a non-zero RETRAIN mask has
  // sts_link_up low from RETRAIN_DOWN_CYCLE on. While a width request stands, the commit leaves the restart
  // to the sequencer: low from RETRAIN_REQUEST_DOWN_CYCLE if a masked lane is awake and the controller is
  // idle, otherwise no bound. The words read before the restart still leave in order, at most
  // RETRAIN_IN_FLIGHT of them after the fall, and bus_valid is low from RETRAIN_BUS_QUIET cycles after the
  // last cycle from cycle 0 on with bus_ready low until the link is up again. The first word taken after that
  // may skip the lost words, and must then be the first word after a marker.

  localparam int RETRAIN_DOWN_CYCLE = 3;
  localparam int RETRAIN_REQUEST_DOWN_CYCLE = 4;
  localparam int RETRAIN_IN_FLIGHT = 8;
  localparam int RETRAIN_BUS_QUIET = 9;

  class retrain_model;
    bit following;
    longint take_cycle;
    int down_cycle;
    int late;
    bit fell;
    bit rose;
    bit link_before;
    bit up_unused;
    bit skip_earlier;
    longint last_low;
    longint fall_cycle;
    int taken_down;
    int commits;
    int errors;
    string messages[$];

    function new();
      following = 0;
      link_before = 0;
      up_unused = 0;
      commits = 0;
      errors = 0;
    endfunction

    function void error(string message);
      errors++;
      messages.push_back(message);
    endfunction

    // the cycle from which sts_link_up must be low, -1 for none
    // request: sts_width_req_valid; awake_masked: a masked lane in P0; busy: sts_retrain or sts_quiesce_req
    function int deadline(bit request, bit awake_masked, bit busy);
      if (!request)
        return RETRAIN_DOWN_CYCLE;
      return (awake_masked && !busy) ? RETRAIN_REQUEST_DOWN_CYCLE : -1;
    endfunction

    // at the end of cycle 0; sync_cycles is 1 where cycle 0 is found from the ports, for the synchronizer, and
    // down is the cycle that deadline() gives
    function void commit(longint cycle, logic [15:0] mask, bit link_up, int sync_cycles = 0,
                         int down = RETRAIN_DOWN_CYCLE);
      if (mask == 16'h0000)
        return;
      following = 1;
      commits++;
      take_cycle = cycle;
      down_cycle = down;
      late = sync_cycles;
      fell = !link_up;
      rose = 0;
      skip_earlier = up_unused;
      last_low = cycle - 1;
      fall_cycle = fell ? cycle : -1;
      taken_down = 0;
    endfunction

    // at the end of every core cycle, with the values of that cycle
    function void clock(longint cycle, bit link_up, bit bus_valid, bit bus_ready);
      longint n;
      if (link_up && !link_before)
        up_unused = 1;
      link_before = link_up;
      if (!following)
        return;
      n = cycle - take_cycle;
      if (!bus_ready)
        last_low = cycle;
      if (!fell && !link_up) begin
        fell = 1;
        fall_cycle = cycle;
      end
      if (!fell && down_cycle >= 0 && n == down_cycle + late)
        error($sformatf("sts_link_up high in cycle %0d after a retrain commit, want low from cycle %0d", n,
                        down_cycle));
      if (!fell && down_cycle < 0 && n > RETRAIN_REQUEST_DOWN_CYCLE + late)
        following = 0;
      if (fell && !rose && !link_up && bus_valid) begin
        if (cycle >= last_low + RETRAIN_BUS_QUIET + late)
          error($sformatf("bus_valid high with the link down in cycle %0d after a retrain commit, bus_ready last low in cycle %0d",
                          n, last_low - take_cycle));
        if (bus_ready)
          taken_down++;
        if (bus_ready && taken_down > RETRAIN_IN_FLIGHT)
          error($sformatf("%0d words taken with the link down after a retrain commit, want at most %0d", taken_down,
                          RETRAIN_IN_FLIGHT));
      end
      if (fell && link_up)
        rose = 1;
    endfunction

    // each word taken; skipped: words of the stream were passed over to reach it
    // A skip on the first word after a link-up that came before cycle 0 belongs to the earlier restart.
    function void word_taken(bit skipped, bit after_marker);
      if (following) begin
        if (skipped && !rose && !skip_earlier)
          error("words lost before the link came up again after a retrain commit");
        else if (skipped && !after_marker)
          error("a word after a retrain commit skips to a word that does not follow a marker");
        skip_earlier = 0;
        if (rose)
          following = 0;
      end
      up_unused = 0;
    endfunction

    // cycles from cycle 0 to the first with sts_link_up low, -1 while it has not fallen
    function longint fall_after();
      return fall_cycle < 0 ? -1 : fall_cycle - take_cycle;
    endfunction
  endclass

  // MARKER_ERR
  // Each AM that a lane takes is judged PUSH_CYCLES pclk cycles after it arrived. The lane's queue is
  // bounded from above by the markers whose next bus word was already delivered, and from below by the
  // markers that the read side cannot have passed yet, because an active lane still lacks the marker or
  // its first word lies more than READ_AHEAD words (three read stages, the output register and the
  // skid) past the last word delivered. A drop is certain when the lower bound reaches four records and
  // possible when the upper bound does.

  localparam int DROP_NONE = 0;
  localparam int DROP_MAYBE = 1;
  localparam int DROP_SURE = 2;

  typedef struct {
    longint marker;
    longint prev;
    longint cycle;
    bit active;
    bit switch_marker;
    int verdict;
  } arrival_t;

  typedef struct {
    int lane;
    longint cycle;
    bit certain;
    string reason;
  } drop_t;

  class marker_model;
    arrival_t queue[LANES][$];
    longint arrived_at[LANES][longint];
    bit lane_active[LANES];
    bit link_history[HISTORY];
    bit core_history[HISTORY];
    longint delivered_history[HISTORY];
    longint passed_history[HISTORY];
    longint delivered;
    longint passed;
    longint newest[LANES];
    bit debug;
    longint cycle;
    longint down_since;
    drop_t drops[$];
    longint clear_first[$];
    longint clear_last[$];
    bit clear_sure[$];
    longint snap_first;
    longint snap_last;
    bit snap_taken;
    longint reset_cycle;
    int sure_drops;
    int maybe_drops;
    int masked_drops;

    function new();
      delivered = -1;
      passed = -1;
      debug = 0;
      cycle = 0;
      down_since = 0;
      snap_taken = 0;
      reset_cycle = 0;
      sure_drops = 0;
      maybe_drops = 0;
      masked_drops = 0;
      for (int p = 0; p < LANES; p++) begin
        lane_active[p] = 1;
        newest[p] = -1;
      end
      for (int i = 0; i < HISTORY; i++) begin
        link_history[i] = 0;
        core_history[i] = 0;
        delivered_history[i] = -1;
        passed_history[i] = -1;
      end
    endfunction

    // the bits, the snapshot copies and the queues start again
    function void pclk_reset(longint at);
      drops.delete();
      for (int p = 0; p < LANES; p++) begin
        queue[p].delete();
        arrived_at[p].delete();
        newest[p] = -1;
      end
      clear_first.delete();
      clear_last.delete();
      clear_sure.delete();
      snap_taken = 0;
      reset_cycle = at;
    endfunction

    function void word_delivered(longint index);
      if (index > delivered)
        delivered = index;
    endfunction

    // a lane that joins the width starts at the switch record it was parked on
    function void set_active(logic [15:0] mask);
      for (int p = 0; p < LANES; p++) begin
        if (mask[p] && !lane_active[p])
          while (queue[p].size() > 1)
            void'(queue[p].pop_front());
        lane_active[p] = mask[p];
      end
    endfunction

    function bit all_have(longint marker, longint at);
      for (int p = 0; p < LANES; p++)
        if (lane_active[p] && newest[p] <= marker && !(arrived_at[p].exists(marker) && arrived_at[p][marker] <= at))
          return 0;
      return 1;
    endfunction

    function bit link_at(longint at);
      if (at < 1 || at > cycle || at <= cycle - HISTORY)
        return 0;
      return link_history[int'(at % HISTORY)];
    endfunction

    function bit core_at(longint at);
      if (at < 1 || at > cycle || at <= cycle - HISTORY)
        return 0;
      return core_history[int'(at % HISTORY)];
    endfunction

    function longint delivered_at(longint at);
      if (at < 1 || at <= cycle - HISTORY)
        return -1;
      if (at > cycle)
        at = cycle;
      return delivered_history[int'(at % HISTORY)];
    endfunction

    // newest marker whose first word had been delivered by then
    function longint passed_at(longint at);
      if (at < 1 || at <= cycle - HISTORY)
        return -1;
      if (at > cycle)
        at = cycle;
      return passed_history[int'(at % HISTORY)];
    endfunction

    // a lane that has not yet seen the marker holds the read; one that slept through it does not
    function bit passed_maybe(stream_model stream, longint marker, longint at);
      for (int p = 0; p < LANES; p++)
        if (lane_active[p] && newest[p] < marker)
          return 0;
      if (!stream.marker_pos.exists(marker))
        return 1;
      return stream.marker_pos[marker] <= delivered_at(at) + READ_AHEAD + 1;
    endfunction

    // an AM sampled at the port of an awake lane
    function void arrival(int lane, longint marker, longint at, bit switch_marker);
      arrival_t entry;
      entry.switch_marker = switch_marker;
      entry.marker = marker;
      entry.prev = newest[lane];
      entry.cycle = at;
      entry.active = lane_active[lane];
      entry.verdict = -1;
      queue[lane].push_back(entry);
      arrived_at[lane][marker] = at;
      newest[lane] = marker;
    endfunction

    // once a pclk cycle, after the arrivals of that cycle
    function void clock(stream_model stream, longint at, bit link_up, bit core_up);
      int slot;
      cycle = at;
      slot = int'(at % HISTORY);
      link_history[slot] = link_up;
      core_history[slot] = core_up;
      delivered_history[slot] = delivered;
      begin
        longint best;
        best = passed;
        // a marker with no data after it is passed once the words before it are delivered and every
        // active lane has had it for IDLE_PASS cycles
        for (longint m = passed + 1; m <= stream.marker_now && m <= passed + 256; m++)
          if (stream.marker_pos.exists(m)) begin
            if (stream.marker_pos[m] <= delivered ||
                (stream.marker_pos[m] == delivered + 1 && all_have(m, at - IDLE_PASS)))
              best = m;
            else
              break;
          end
        passed = best;
      end
      passed_history[slot] = passed;
      if (link_up)
        down_since = -1;
      else if (down_since < 0)
        down_since = at;

      for (int p = 0; p < LANES; p++) begin
        // a lane on a link that is down keeps only its newest record
        if (down_since >= 0 && at - down_since > LINK_WINDOW + PUSH_CYCLES)
          while (queue[p].size() > 1 && queue[p][0].cycle < at - PUSH_CYCLES)
            void'(queue[p].pop_front());
        for (int i = 0; i < queue[p].size(); i++)
          if (queue[p][i].verdict < 0 && queue[p][i].cycle <= at - PUSH_CYCLES)
            judge(stream, p, i);
        while (queue[p].size() > 0 && queue[p][0].verdict >= 0 &&
               queue[p][0].prev <= passed_at(at - 2) &&
               queue[p][0].cycle < at - PUSH_CYCLES)
          void'(queue[p].pop_front());
      end
    endfunction

    function void judge(stream_model stream, int p, int i);
      longint at;
      longint marker;
      int high;
      int low;
      int link_ones;
      int core_ones;
      bit parked;
      drop_t drop;
      at = queue[p][i].cycle;
      marker = queue[p][i].marker;
      high = 0;
      low = 0;
      parked = 0;
      for (int j = 0; j < i; j++) begin
        arrival_t older;
        older = queue[p][j];
        if (older.verdict == DROP_SURE)
          continue;
        // an idle lane releases every record but a switch record, on which it parks
        parked |= older.switch_marker;
        if (!queue[p][i].active ? (parked || older.cycle > at - PUSH_CYCLES) :
            (!older.active || older.cycle > at - PUSH_CYCLES || older.prev > passed_at(at - 2)))
          high++;
        if (older.verdict == DROP_NONE && queue[p][i].active && older.prev >= 0 &&
            !passed_maybe(stream, older.prev, at + 2))
          low++;
      end
      if (low >= RECORDS && link_at(at))
        queue[p][i].verdict = DROP_SURE;
      else if (high >= RECORDS)
        queue[p][i].verdict = DROP_MAYBE;
      else
        queue[p][i].verdict = DROP_NONE;
      if (debug && queue[p][i].verdict != DROP_NONE)
        $display("MODEL lane %0d marker %0d cycle %0d low %0d high %0d passed %0d delivered %0d", p, marker, at, low, high,
                 passed_at(at - 2), delivered_at(at));
      if (queue[p][i].verdict == DROP_NONE)
        return;

      // reported only with the link up and the core out of reset, within the crossing's window
      link_ones = 0;
      core_ones = 0;
      for (int k = 0; k <= LINK_WINDOW; k++) begin
        link_ones += link_at(at - k);
        core_ones += core_at(at + k);
      end
      drop.lane = p;
      drop.cycle = at;
      if (link_ones == 0 || core_ones == 0) begin
        masked_drops++;
        return;
      end
      drop.certain = queue[p][i].verdict == DROP_SURE && link_ones == LINK_WINDOW + 1 &&
                     core_ones == LINK_WINDOW + 1;
      if (queue[p][i].verdict != DROP_SURE)
        drop.reason = "queue bound";
      else if (link_ones != LINK_WINDOW + 1)
        drop.reason = "sts_link_up changed within 3 pclk cycles";
      else if (core_ones != LINK_WINDOW + 1)
        drop.reason = "core_rst_n asserted within 3 pclk cycles";
      else
        drop.reason = "";
      if (drop.certain)
        sure_drops++;
      else
        maybe_drops++;
      drops.push_back(drop);
    endfunction

    // first and last pclk cycle in which the capture may have happened; a clearing snapshot that a
    // ring reset may have cut short is given as not sure
    function void snapshot(bit clear, longint first, longint last, bit sure = 1);
      if (sure) begin
        snap_first = first;
        snap_last = last;
        snap_taken = 1;
      end
      if (clear) begin
        clear_first.push_back(first);
        clear_last.push_back(last);
        clear_sure.push_back(sure);
      end
    endfunction

    // bits that the last snapshot must hold, and bits that it may hold, with the reason for each bit
    // that it may hold but need not
    function void expected(output logic [15:0] must, output logic [15:0] may, output string why,
                           output bit undecided);
      bit noted[LANES];
      must = '0;
      may = '0;
      why = "";
      undecided = 0;
      if (!snap_taken)
        return;
      for (int p = 0; p < LANES; p++)
        noted[p] = 0;
      foreach (drops[i]) begin
        drop_t d;
        bit cleared_surely;
        bit cleared_maybe;
        bit taken_surely;
        bit taken_maybe;
        d = drops[i];
        if (d.cycle <= reset_cycle)
          continue;
        cleared_surely = 0;
        cleared_maybe = 0;
        // a clearing snapshot's own copy is taken before it clears
        foreach (clear_first[k])
          if (clear_first[k] != snap_first || !clear_sure[k]) begin
            if (clear_sure[k] && d.cycle + PUSH_CYCLES < clear_first[k])
              cleared_surely = 1;
            else if (d.cycle <= clear_last[k] + PUSH_CYCLES && clear_last[k] <= snap_last)
              cleared_maybe = 1;
          end
        taken_surely = d.cycle + PUSH_CYCLES < snap_first;
        taken_maybe = d.cycle <= snap_last;
        if (cleared_surely || !taken_maybe)
          continue;
        may[d.lane] = 1;
        undecided |= d.reason == "queue bound";
        if (d.certain && taken_surely && !cleared_maybe)
          must[d.lane] = 1;
        else if (!noted[d.lane]) begin
          noted[d.lane] = 1;
          why = {why, $sformatf(" lane %0d (%s)", d.lane,
                 d.reason != "" ? d.reason : (!taken_surely ? "drop during the snapshot" : "drop during a clearing snapshot"))};
        end
      end
    endfunction
  endclass

endpackage
