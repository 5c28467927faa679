const
  SEQS: 4;
  FIFO: 2;

  -- false: the read side takes the requested width at a switch marker
  MARKER_WIDTH: true;

  -- false: lanes are aligned only at deskew and at a switch
  -- true: a lane that is not at its marker when the others are takes the link down
  REALIGN: true;

type
  lane_t: 0..1;
  seq_t: 0..SEQS-1;
  beat_t: 0..1;
  width_t: enum { HALF, FULL };
  kind_t: enum { DATA, MARKER };
  power_t: enum { P0, P1 };
  read_t: enum { DOWN, UP };
  ctrl_t: enum { STEADY, WAKING, REQUEST };

  item_t: record
    kind: kind_t;
    seq: seq_t;
    beat: beat_t;
    is_switch: boolean;
    width: width_t;
    junk: boolean;
  end;

var
  -- partner transmitter and link layer
  tx_width: width_t;
  tx_seq: seq_t;
  tx_beat: 0..2;
  granted: boolean;
  grant_pending: boolean;
  grant_width: width_t;

  -- lane 1 phy, lane 0 never sleeps
  power1: power_t;
  idle1: boolean;

  -- wires and fifos
  wire: array [lane_t] of item_t;
  wire_full: array [lane_t] of boolean;
  fifo: array [lane_t] of array [0..FIFO-1] of item_t;
  fifo_count: array [lane_t] of 0..FIFO;
  am_seen1: boolean;

  -- resets
  core_reset: boolean;
  pclk_reset: boolean;
  pclk_reset_seen: boolean;
  core_resets_left: 0..1;
  pclk_resets_left: 0..1;
  errors_left: 0..1;
  junk_in_flight: boolean;

  -- read side
  read: read_t;
  width: width_t;
  exp_marker: boolean;
  exp_seq: seq_t;
  exp_beat: beat_t;

  -- controller
  ctrl: ctrl_t;
  req_valid: boolean;
  req_width: width_t;

function awake1(): boolean;
begin
  return power1 = P0 & !idle1;
end;

function upshift_on_lane1(): boolean;
begin
  for i: 0..FIFO-1 do
    if i < fifo_count[1] & fifo[1][i].kind = MARKER & !fifo[1][i].junk
       & fifo[1][i].is_switch & fifo[1][i].width = FULL then
      return true;
    end;
  end;
  return false;
end;

procedure pop(l: lane_t);
begin
  for i: 0..FIFO-1 do
    if i + 1 < fifo_count[l] then
      fifo[l][i] := fifo[l][(i + 1) % FIFO];
    end;
  end;
  fifo_count[l] := fifo_count[l] - 1;
  undefine fifo[l][fifo_count[l]];
end;

procedure flush(l: lane_t);
begin
  undefine fifo[l];
  fifo_count[l] := 0;
end;

procedure lane1_sleep();
begin
  power1 := P1;
  idle1 := true;
  am_seen1 := false;
  flush(1);
end;

-- a request or a wake does not outlive the link
procedure link_down();
begin
  ctrl := STEADY;
  req_valid := false;
  undefine req_width;
  read := DOWN;
  undefine exp_marker;
  undefine exp_seq;
  undefine exp_beat;
end;

procedure link_up(seq: seq_t; w: width_t);
begin
  read := UP;
  width := w;
  exp_marker := false;
  exp_seq := seq;
  exp_beat := 0;
end;

-- only a bit error may leave the lanes apart at a marker
procedure misaligned();
begin
  assert REALIGN "lanes aligned at every marker";
  assert junk_in_flight "link taken down without a bit error";
  junk_in_flight := false;
  link_down();
end;

-- a switch marker ends a request or a wake, whatever width it carries
procedure switch_taken();
begin
  ctrl := STEADY;
  req_valid := false;
  undefine req_width;
end;

procedure send(l: lane_t; kind: kind_t; seq: seq_t; beat: beat_t; is_switch: boolean; w: width_t);
begin
  wire[l].kind := kind;
  wire[l].seq := seq;
  wire[l].junk := false;
  if kind = DATA then
    wire[l].beat := beat;
  else
    wire[l].is_switch := is_switch;
  end;
  wire[l].width := w;
  wire_full[l] := true;
end;

startstate
begin
  tx_width := FULL;
  tx_seq := 0;
  tx_beat := 0;
  granted := false;
  grant_pending := false;
  undefine grant_width;
  power1 := P0;
  idle1 := false;
  undefine wire;
  wire_full[0] := false;
  wire_full[1] := false;
  undefine fifo;
  fifo_count[0] := 0;
  fifo_count[1] := 0;
  am_seen1 := false;
  core_reset := false;
  pclk_reset := false;
  pclk_reset_seen := false;
  core_resets_left := 1;
  pclk_resets_left := 1;
  errors_left := 1;
  junk_in_flight := false;
  width := FULL;
  ctrl := STEADY;
  req_valid := false;
  undefine req_width;
  link_down();
end;

-- link layer

ruleset choice: width_t do
  rule "partner grants a width"
    req_valid & !granted
  ==>
  begin
    granted := true;
    grant_pending := true;
    -- the grant is the request or the width in use
    if choice = req_width | choice = tx_width then
      grant_width := choice;
    else
      grant_width := tx_width;
    end;
  end;
end;

rule "partner sees the request fall"
  !req_valid & granted
==>
begin
  granted := false;
  if grant_pending then
    grant_pending := false;
    undefine grant_width;
  end;
end;

-- transmitter: a marker and then one bus word
rule "partner sends a marker"
  tx_beat = 0 & !wire_full[0] & !wire_full[1]
==>
var
  sw: boolean;
  w: width_t;
begin
  sw := false;
  w := tx_width;
  if grant_pending & req_valid & (grant_width = HALF | awake1()) then
    sw := true;
    w := grant_width;
  end;
  send(0, MARKER, tx_seq, 0, sw, w);
  if tx_width = FULL | awake1() then
    send(1, MARKER, tx_seq, 0, sw, w);
  end;
  if sw then
    grant_pending := false;
    undefine grant_width;
  end;
  tx_width := w;
  tx_beat := 1;
end;

rule "partner sends data"
  tx_beat > 0 & !wire_full[0] & !wire_full[1]
==>
begin
  send(0, DATA, tx_seq, tx_beat - 1, false, tx_width);
  if tx_width = FULL then
    send(1, DATA, tx_seq, 0, false, tx_width);
  end;
  if tx_width = HALF & tx_beat = 1 then
    tx_beat := 2;
  else
    tx_beat := 0;
    tx_seq := (tx_seq + 1) % SEQS;
  end;
end;

-- phy

rule "lane 1 leaves electrical idle"
  power1 = P0 & idle1
==>
begin
  idle1 := false;
end;

-- front end

ruleset l: lane_t; bit_error: boolean do
  rule "lane receives a word"
    wire_full[l] & (fifo_count[l] < FIFO | pclk_reset | (l = 1 & !awake1()))
    & (!bit_error | (errors_left > 0 & wire[l].kind = MARKER))
  ==>
  begin
    if !pclk_reset & (l = 0 | awake1()) then
      fifo[l][fifo_count[l]] := wire[l];
      -- a bit error makes the marker a data word
      if bit_error then
        fifo[l][fifo_count[l]].kind := DATA;
        fifo[l][fifo_count[l]].junk := true;
        undefine fifo[l][fifo_count[l]].is_switch;
        errors_left := errors_left - 1;
        junk_in_flight := true;
      elsif wire[l].kind = MARKER & l = 1 then
        am_seen1 := true;
      end;
      fifo_count[l] := fifo_count[l] + 1;
    end;
    undefine wire[l];
    wire_full[l] := false;
  end;
end;

-- resets

rule "core reset asserted"
  core_resets_left > 0 & !core_reset
==>
begin
  core_resets_left := 0;
  core_reset := true;
  link_down();
  width := FULL;
  flush(0);
  flush(1);
  power1 := P0;
  am_seen1 := false;
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

rule "pclk reset asserted"
  pclk_resets_left > 0 & !pclk_reset
==>
begin
  pclk_resets_left := 0;
  pclk_reset := true;
  pclk_reset_seen := false;
  flush(0);
  flush(1);
  am_seen1 := false;
end;

rule "core sees the pclk reset"
  pclk_reset & !pclk_reset_seen
==>
begin
  pclk_reset_seen := true;
  link_down();
end;

-- the minimum length covers the notice to the core
rule "pclk reset released"
  pclk_reset & pclk_reset_seen
==>
begin
  pclk_reset := false;
end;

-- controller

rule "controller asks for half width"
  !core_reset & read = UP & ctrl = STEADY & width = FULL
==>
begin
  ctrl := REQUEST;
  req_valid := true;
  req_width := HALF;
end;

rule "controller wakes lane 1"
  !core_reset & read = UP & ctrl = STEADY & width = HALF & power1 = P1
==>
begin
  power1 := P0;
  flush(1);
  am_seen1 := false;
  ctrl := WAKING;
end;

rule "controller asks for full width"
  !core_reset & read = UP & ctrl = WAKING & awake1() & am_seen1
==>
begin
  ctrl := REQUEST;
  req_valid := true;
  req_width := FULL;
end;

rule "wake times out"
  !core_reset & ctrl = WAKING
==>
begin
  lane1_sleep();
  ctrl := STEADY;
end;

-- a switch to full width already on lane 1 keeps it awake
rule "controller puts lane 1 to sleep"
  !core_reset & read = UP & ctrl = STEADY & width = HALF & power1 = P0
  & !upshift_on_lane1()
==>
begin
  lane1_sleep();
end;

-- read side, deskew
-- the width comes from the marker that deskew starts at

-- while the link is down a lane keeps only its newest marker
ruleset l: lane_t do
  rule "deskew drops a word"
    !core_reset & !pclk_reset & read = DOWN & fifo_count[l] > 0
    & (fifo[l][0].kind = DATA | fifo_count[l] = FIFO)
  ==>
  begin
    pop(l);
  end;
end;

rule "deskew starts at half width"
  !core_reset & !pclk_reset & read = DOWN
  & fifo_count[0] > 0 & fifo[0][0].kind = MARKER & fifo[0][0].width = HALF
==>
var seq: seq_t;
begin
  seq := fifo[0][0].seq;
  if fifo[0][0].is_switch then
    switch_taken();
  end;
  pop(0);
  link_up(seq, HALF);
end;

rule "deskew aligns lane 1"
  !core_reset & !pclk_reset & read = DOWN
  & fifo_count[0] > 0 & fifo[0][0].kind = MARKER & fifo[0][0].width = FULL
  & fifo_count[1] > 0
==>
var seq: seq_t;
begin
  seq := fifo[0][0].seq;
  if fifo[1][0].kind = DATA then
    pop(1);
  elsif fifo[1][0].seq = seq then
    if fifo[0][0].is_switch then
      switch_taken();
    end;
    pop(0);
    pop(1);
    link_up(seq, FULL);
  elsif (fifo[1][0].seq + SEQS - seq) % SEQS < SEQS / 2 then
    -- the older marker gives way
    pop(0);
  else
    pop(1);
  end;
end;

-- read side, running

rule "lane 1 out of the width drops a record"
  !core_reset & !pclk_reset & fifo_count[1] > 0
  & ((read = UP & width = HALF)
     | (read = DOWN & fifo_count[0] > 0 & fifo[0][0].kind = MARKER & fifo[0][0].width = HALF))
  & !(read = UP & fifo[1][0].kind = MARKER & fifo[1][0].is_switch & fifo[1][0].width = FULL)
==>
begin
  pop(1);
end;

rule "read a bus word"
  !core_reset & !pclk_reset & read = UP & !exp_marker
  & fifo_count[0] > 0 & (width = HALF | fifo_count[1] > 0)
==>
var aligned: boolean;
begin
  aligned := true;
  for l: lane_t do
    if l = 0 | width = FULL then
      if fifo[l][0].kind = MARKER then
        aligned := false;
      else
        assert !fifo[l][0].junk "lanes aligned at every marker";
        assert fifo[l][0].width = width "lanes read match the width sent";
        assert fifo[l][0].seq = exp_seq & fifo[l][0].beat = exp_beat "stream order";
      end;
    end;
  end;
  if !aligned then
    misaligned();
    return;
  end;

  pop(0);
  if width = FULL then
    pop(1);
  end;
  if width = HALF & exp_beat = 0 then
    exp_beat := 1;
  else
    exp_marker := true;
    exp_seq := (exp_seq + 1) % SEQS;
    undefine exp_beat;
  end;
end;

rule "read a marker"
  !core_reset & !pclk_reset & read = UP & exp_marker
  & fifo_count[0] > 0 & (width = HALF | fifo_count[1] > 0)
==>
var
  aligned: boolean;
  w: width_t;
  seq: seq_t;
begin
  aligned := fifo[0][0].kind = MARKER & !fifo[0][0].junk;
  if width = FULL then
    aligned := aligned & fifo[1][0].kind = MARKER & !fifo[1][0].junk & fifo[1][0].seq = fifo[0][0].seq;
  end;

  if !aligned then
    misaligned();
  else
    assert fifo[0][0].seq = exp_seq "stream order";
    seq := fifo[0][0].seq;
    if !fifo[0][0].is_switch then
      pop(0);
      if width = FULL then
        pop(1);
      end;
      exp_marker := false;
      exp_beat := 0;
    else
      if MARKER_WIDTH | !req_valid then
        w := fifo[0][0].width;
      else
        w := req_width;
      end;

      -- an upshift waits for the record on the woken lane
      if width = HALF & w = FULL then
        if fifo_count[1] > 0 & fifo[1][0].kind = MARKER & fifo[1][0].is_switch & fifo[1][0].seq = seq then
          pop(0);
          pop(1);
          switch_taken();
          link_up(seq, FULL);
        end;
      else
        pop(0);
        if width = FULL then
          pop(1);
        end;
        switch_taken();
        link_up(seq, w);
      end;
    end;
  end;
end;

invariant "lane 1 read only while awake"
  read = UP & width = FULL -> power1 = P0;

liveness "link comes up"
  read = UP;
