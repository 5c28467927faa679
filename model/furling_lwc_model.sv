package furling_lwc_model;

  localparam int LANES = 16;
  localparam logic [22:0] LFSR_TAPS = 23'h210125;
  localparam logic [63:0] SKP_WORD = {8{8'hAA}};
  localparam logic [63:0] IDENTITY_MAP = 64'hFEDC_BA98_7654_3210;
  localparam int HISTORY = 8192;
  localparam int PHASES = 15;

  localparam int KIND_DATA = 0;
  localparam int KIND_SKP = 1;
  localparam int KIND_AM = 2;

  typedef struct {
    logic [1023:0] data;
    longint index;
    bit after_marker;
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

  // Every tick phase is run side by side, because the accumulator's phase is not
  // visible at the ports; a reading must match one surviving phase.
  class estimate_model;
    int k_util;
    int k_txq;
    int k_idle;
    longint util;
    longint txq[PHASES];
    longint idle[PHASES];
    bit txq_known[PHASES];
    bit idle_known[PHASES];
    int accumulator[PHASES];
    int run[PHASES];
    bit moved[PHASES];
    bit txq_alive[PHASES];
    bit idle_alive[PHASES];
    longint ticks[PHASES];
    int util_history[HISTORY];
    int txq_history[HISTORY][PHASES];
    int idle_history[HISTORY][PHASES];
    longint edges;

    function new();
      edges = 0;
      clear();
    endfunction

    function void clear();
      k_util = 4;
      k_txq = 4;
      k_idle = 4;
      util = 0;
      for (int f = 0; f < PHASES; f++) begin
        txq[f] = 0;
        idle[f] = 0;
        txq_known[f] = 1;
        idle_known[f] = 1;
        accumulator[f] = f;
        run[f] = 0;
        moved[f] = 0;
        txq_alive[f] = 1;
        idle_alive[f] = 1;
        ticks[f] = 0;
      end
    endfunction

    function void set_k(logic [15:0] est_k);
      k_util = int'(est_k[3:0]);
      k_txq = int'(est_k[7:4]);
      k_idle = int'(est_k[11:8]);
    endfunction

    // the accumulator's state after a rate change is not stated
    function void reopen_phases();
      for (int f = 0; f < PHASES; f++) begin
        accumulator[f] = f;
        txq_alive[f] = 1;
        idle_alive[f] = 1;
        txq_known[f] = 0;
        idle_known[f] = 0;
        run[f] = 0;
        moved[f] = 0;
      end
    endfunction

    function void clock_edge(longint index, bit half, bit moved_now, int depth);
      int slot;
      edges = index;
      util = smooth(util, moved_now ? 1 : 0, k_util);
      for (int f = 0; f < PHASES; f++) begin
        moved[f] |= moved_now;
        accumulator[f] += half ? 2 : 1;
        if (accumulator[f] >= 15) begin
          accumulator[f] -= 15;
          ticks[f]++;
          txq[f] = smooth(txq[f], depth, k_txq);
          if (k_txq == 0)
            txq_known[f] = 1;
          if (moved[f]) begin
            if (run[f] > 0) begin
              idle[f] = smooth(idle[f], run[f], k_idle);
              if (k_idle == 0)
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
      for (int f = 0; f < PHASES; f++) begin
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
      for (int f = 0; f < PHASES; f++) begin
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
        for (int f = 0; f < PHASES; f++)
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
      for (int f = 0; f < PHASES; f++)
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
      for (int f = 0; f < PHASES; f++)
        n += (which == 0 ? txq_alive[f] : idle_alive[f]) ? 1 : 0;
      return n;
    endfunction

    function int idle_value(int f);
      return int'(idle[f] >>> 16);
    endfunction
  endclass

endpackage
