const
  DEPTH: 4;
  PTRS: 8;
  TAGS: 8;
  WIRE: 1;
  RECORDS: 2;

  -- false: one flag per lane, unread > E + F
  -- true: unread > 0, 1, 2 registered and selected by E + E of the previous cycle
  SELECTED_FLAGS: true;

type
  lane_t: 0..1;
  ptr_t: 0..PTRS-1;
  tag_t: 0..TAGS-1;
  count_t: 0..PTRS-1;
  width_t: enum { HALF, FULL };
  kind_t: enum { WORD, MARKER };

  item_t: record
    kind: kind_t;
    tag: tag_t;
    is_switch: boolean;
    width: width_t;
  end;

  record_t: record
    addr: ptr_t;
    is_switch: boolean;
    width: width_t;
  end;

var
  -- lane wires, skew up to WIRE words
  wire: array [lane_t] of array [0..WIRE-1] of item_t;
  wire_count: array [lane_t] of 0..WIRE;

  -- fifo and marker records
  mem: array [lane_t] of array [0..DEPTH-1] of tag_t;
  wp: array [lane_t] of ptr_t;
  recs: array [lane_t] of array [0..RECORDS-1] of record_t;
  rec_count: array [lane_t] of 0..RECORDS;

  -- read control
  rd: array [lane_t] of ptr_t;
  flag: array [lane_t] of boolean;
  above: array [lane_t] of array [0..2] of boolean;
  enable: boolean;
  enable_prev: boolean;
  width: width_t;

  -- transmitter
  tx_width: width_t;
  tx_n: tag_t;

  -- checks
  starve: 0..3;
  switch_wait: 0..3;

function active(l: lane_t): boolean;
begin
  return l = 0 | width = FULL;
end;

function diff(a: ptr_t; b: ptr_t): count_t;
begin
  return (a + PTRS - b) % PTRS;
end;

function unread(l: lane_t): count_t;
begin
  return diff(wp[l], rd[l]);
end;

-- the first switch record bounds what the old width may read
function has_switch(l: lane_t): boolean;
begin
  for i: 0..RECORDS-1 do
    if i < rec_count[l] & recs[l][i].is_switch then
      return true;
    end;
  end;
  return false;
end;

function limit(l: lane_t): ptr_t;
begin
  for i: 0..RECORDS-1 do
    if i < rec_count[l] & recs[l][i].is_switch then
      return recs[l][i].addr;
    end;
  end;
  return wp[l];
end;

function available(l: lane_t): count_t;
begin
  if !active(l) then
    return 0;
  end;
  return diff(limit(l), rd[l]);
end;

function markers_out(l: lane_t): 0..RECORDS+WIRE;
var n: 0..RECORDS+WIRE;
begin
  n := rec_count[l];
  for i: 0..WIRE-1 do
    if i < wire_count[l] & wire[l][i].kind = MARKER then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure pop_record(l: lane_t);
begin
  for i: 0..RECORDS-2 do
    recs[l][i] := recs[l][i+1];
  end;
  undefine recs[l][RECORDS-1];
  rec_count[l] := rec_count[l] - 1;
end;

procedure push_wire(l: lane_t; kind: kind_t; tag: tag_t; is_switch: boolean; w: width_t);
begin
  wire[l][wire_count[l]].kind := kind;
  if kind = WORD then
    wire[l][wire_count[l]].tag := tag;
  else
    wire[l][wire_count[l]].is_switch := is_switch;
    wire[l][wire_count[l]].width := w;
  end;
  wire_count[l] := wire_count[l] + 1;
end;

-- front end: one word or one marker per lane per cycle
function can_write(l: lane_t): boolean;
begin
  if wire_count[l] = 0 then
    return false;
  end;
  if wire[l][0].kind = WORD then
    return unread(l) < DEPTH;
  end;
  return rec_count[l] < RECORDS;
end;

procedure lane_write(l: lane_t);
begin
  if wire[l][0].kind = WORD then
    mem[l][wp[l] % DEPTH] := wire[l][0].tag;
    wp[l] := (wp[l] + 1) % PTRS;
  else
    recs[l][rec_count[l]].addr := wp[l];
    recs[l][rec_count[l]].is_switch := wire[l][0].is_switch;
    recs[l][rec_count[l]].width := wire[l][0].width;
    rec_count[l] := rec_count[l] + 1;
  end;
  for i: 0..WIRE-1 do
    if i + 1 < wire_count[l] then
      wire[l][i] := wire[l][(i + 1) % WIRE];
    end;
  end;
  wire_count[l] := wire_count[l] - 1;
  undefine wire[l][wire_count[l]];
end;

-- transmitter choices
--   0 nothing, 1 data row, 2 marker, 3 switch to the other width, 4 switch refused
function other(w: width_t): width_t;
begin
  if w = FULL then
    return HALF;
  end;
  return FULL;
end;

function can_emit(choice: 0..4): boolean;
begin
  switch choice
  case 0:
    return true;
  case 1:
    return wire_count[0] < WIRE & (tx_width = HALF | wire_count[1] < WIRE);
  else
    -- markers sit at bus word boundaries, on every lane of the wider width
    if tx_n % 2 != 0 then
      return false;
    end;
    if choice = 2 | (choice = 4 & tx_width = HALF) then
      return wire_count[0] < WIRE & markers_out(0) < RECORDS
           & (tx_width = HALF | (wire_count[1] < WIRE & markers_out(1) < RECORDS));
    end;
    return wire_count[0] < WIRE & markers_out(0) < RECORDS
         & wire_count[1] < WIRE & markers_out(1) < RECORDS;
  endswitch;
end;

procedure emit(choice: 0..4);
var w: width_t;
begin
  switch choice
  case 0:
  case 1:
    push_wire(0, WORD, tx_n, false, tx_width);
    tx_n := (tx_n + 1) % TAGS;
    if tx_width = FULL then
      push_wire(1, WORD, tx_n, false, tx_width);
      tx_n := (tx_n + 1) % TAGS;
    end;
  case 2:
    push_wire(0, MARKER, 0, false, tx_width);
    if tx_width = FULL then
      push_wire(1, MARKER, 0, false, tx_width);
    end;
  else
    if choice = 3 then
      w := other(tx_width);
    else
      w := tx_width;
    end;
    push_wire(0, MARKER, 0, true, w);
    if tx_width = FULL | w = FULL then
      push_wire(1, MARKER, 0, true, w);
    end;
    tx_width := w;
  endswitch;
end;

-- switch point
-- every lane of the old width has read up to its switch record, and every
-- lane of the new width has the record at its head
function at_switch(): boolean;
var w: width_t;
begin
  if rec_count[0] = 0 | !recs[0][0].is_switch then
    return false;
  end;
  w := recs[0][0].width;
  for l: lane_t do
    if active(l) | (l = 1 & w = FULL) then
      if rec_count[l] = 0 | !recs[l][0].is_switch then
        return false;
      end;
      if active(l) & rd[l] != recs[l][0].addr then
        return false;
      end;
    end;
  end;
  return true;
end;

function switch_ready(): boolean;
begin
  return !enable & !enable_prev & at_switch();
end;

procedure take_switch();
var w: width_t;
begin
  w := recs[0][0].width;
  for l: lane_t do
    if active(l) | (l = 1 & w = FULL) then
      if !active(l) then
        rd[l] := recs[l][0].addr;
      end;
      pop_record(l);
    end;
  end;
  width := w;
  for l: lane_t do
    if SELECTED_FLAGS then
      for k: 0..2 do
        above[l][k] := false;
      end;
    else
      flag[l] := false;
    end;
  end;
  enable := false;
  enable_prev := false;
  starve := 0;
  switch_wait := 0;
end;

-- tags count stream words ahead of the read, so every read moves them down
procedure advance_tags(n: 0..2);
begin
  if n = 0 then
    return;
  end;
  tx_n := (tx_n + TAGS - n) % TAGS;
  for l: lane_t do
    for i: 0..DEPTH-1 do
      if !isundefined(mem[l][i]) then
        mem[l][i] := (mem[l][i] + TAGS - n) % TAGS;
      end;
    end;
    for i: 0..WIRE-1 do
      if i < wire_count[l] & wire[l][i].kind = WORD then
        wire[l][i].tag := (wire[l][i].tag + TAGS - n) % TAGS;
      end;
    end;
  end;
end;

procedure read_cycle();
var
  issue: boolean;
  all_set: boolean;
  select: 0..2;
  e: 0..1;
  f: 0..1;
  u: count_t;
  t: tag_t;
  n: 0..2;
begin
  if switch_ready() then
    take_switch();
    return;
  end;

  -- switch point reached but not taken
  if at_switch() then
    if switch_wait < 3 then
      switch_wait := switch_wait + 1;
    end;
  else
    switch_wait := 0;
  end;

  -- lockstep starvation
  issue := enable;
  all_set := true;
  for l: lane_t do
    if active(l) & available(l) = 0 then
      all_set := false;
    end;
  end;
  if !issue & all_set then
    if starve < 3 then
      starve := starve + 1;
    end;
  else
    starve := 0;
  end;

  -- ordinary records passed by the read
  for l: lane_t do
    if active(l) & rec_count[l] > 0 & !recs[l][0].is_switch & recs[l][0].addr = rd[l] then
      pop_record(l);
    end;
  end;

  -- enable register from the flags
  all_set := true;
  if enable then e := 1; else e := 0; end;
  select := e;
  if enable_prev then
    select := select + 1;
  end;
  for l: lane_t do
    if active(l) then
      if SELECTED_FLAGS then
        if !above[l][select] then
          all_set := false;
        end;
      else
        if !flag[l] then
          all_set := false;
        end;
      end;
    end;
  end;

  -- next flags
  for l: lane_t do
    u := available(l);
    if SELECTED_FLAGS then
      for k: 0..2 do
        above[l][k] := active(l) & u > k;
      end;
    else
      if flag[l] then f := 1; else f := 0; end;
      flag[l] := active(l) & u > e + f;
    end;
  end;

  -- read issue
  n := 0;
  if issue then
    for l: lane_t do
      if active(l) then
        assert rd[l] != wp[l] "read beyond the writer";
        assert rd[l] != limit(l) "read past the switch point";
        assert !isundefined(mem[l][rd[l] % DEPTH]) "stale word";
        t := mem[l][rd[l] % DEPTH];
        assert t = n "stream order";
        undefine mem[l][rd[l] % DEPTH];
        n := n + 1;
        rd[l] := (rd[l] + 1) % PTRS;
      end;
    end;
  end;
  advance_tags(n);

  enable_prev := enable;
  enable := all_set;
end;

startstate
begin
  undefine wire;
  undefine mem;
  undefine recs;
  for l: lane_t do
    wire_count[l] := 0;
    wp[l] := 0;
    rd[l] := 0;
    rec_count[l] := 0;
    if SELECTED_FLAGS then
      for k: 0..2 do
        above[l][k] := false;
      end;
      undefine flag[l];
    else
      flag[l] := false;
      undefine above[l];
    end;
  end;
  enable := false;
  enable_prev := false;
  width := FULL;
  tx_width := FULL;
  tx_n := 0;
  starve := 0;
  switch_wait := 0;
end;

-- one core cycle
-- hold is the pipeline hold from the bus, which freezes the read control
-- and every bank, while the writers and the transmitter go on
ruleset write0: boolean; write1: boolean; hold: boolean; choice: 0..4 do
  rule "core cycle"
    (!write0 | can_write(0)) & (!write1 | can_write(1)) & can_emit(choice)
  ==>
  begin
    if !hold then
      read_cycle();
    end;
    if write0 then
      lane_write(0);
    end;
    if write1 then
      lane_write(1);
    end;
    emit(choice);
  end;
end;

invariant "lockstep read starved"
  starve < 3;

invariant "unread within depth"
  forall l: lane_t do unread(l) <= DEPTH end;

invariant "switch point taken"
  switch_wait < 3;
