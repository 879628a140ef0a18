const
  SCENARIO: 1;
  SEQ: 16;
  HALF: 8;
  DEPTH: 2;
  FEED: 3;
  QUEUE: 2;
  DRAINS: 3;
  COMMANDS: 6;
  TAGS: 1;
  CREDITS: 1;
  OVERLOAD_MAX: 1;
  MARK_MAX: 3;

type
  seq_t: 0..SEQ-1;
  line_t: 0..1;
  chan_t: 0..1;
  pos_t: 0..FEED;
  offset_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  tag_t: 0..TAGS-1;
  mark_t: 0..MARK_MAX;
  distance_t: 0..SEQ;
  op_t: enum {RELEASE, HOLD, DRAIN};
  status_t: enum {NONE, GOOD, BAD, GAPPED, WITHDRAWN, REPLACED};

  record_t: record
    chan: chan_t;
    num: seq_t;
    bad: boolean;
    tag: tag_t;
  end;

  entry_t: record
    report: boolean;
    rec: record_t;
    ok: boolean;
    first: seq_t;
    count: 0..2;
  end;

  command_t: record
    op: op_t;
    tag: tag_t;
    chan: chan_t;
    num: seq_t;
  end;

  window_t: record
    valid: boolean;
    rec: record_t;
  end;

  channel_t: record
    sync: boolean;
    expected: seq_t;
    held: array[line_t] of array[offset_t] of boolean;
    mark: array[line_t] of mark_t;
    issued: array[offset_t] of boolean;
    overload: 0..OVERLOAD_MAX;
    silent: array[line_t] of boolean;
  end;

  frame_t: record
    active: boolean;
    chan: chan_t;
    committed: boolean;
    low: seq_t;
    high: seq_t;
    saved_valid: boolean;
    saved: seq_t;
    synced: boolean;
    gapped: boolean;
    beyond: boolean;
  end;

  replace_t: record
    valid: boolean;
    chan: chan_t;
    low: seq_t;
    high: seq_t;
  end;

  source_t: record
    active: boolean;
    chan: chan_t;
    bad: boolean;
    count: 0..2;
    first: seq_t;
  end;

var
  state: array[chan_t] of channel_t;
  frame: array[line_t] of frame_t;
  replace: array[line_t] of replace_t;
  up: array[line_t] of boolean;
  credits: 0..CREDITS;

  next: array[line_t] of array[chan_t] of pos_t;
  source: array[line_t] of source_t;
  pending: array[line_t] of array[tag_t] of window_t;
  window: array[line_t] of array[chan_t] of array[slot_t] of window_t;
  commands: array[line_t] of array[0..COMMANDS-1] of command_t;
  command_count: array[line_t] of 0..COMMANDS;
  queue: array[line_t] of array[0..QUEUE-1] of entry_t;
  queue_count: array[line_t] of 0..QUEUE;
  drained: array[line_t] of array[0..DRAINS-1] of record_t;
  drained_count: array[line_t] of 0..DRAINS;

  status: array[chan_t] of array[seq_t] of status_t;
  status_line: array[chan_t] of array[seq_t] of line_t;
  out_sync: array[chan_t] of boolean;
  out_next: array[chan_t] of seq_t;
  delivered: array[chan_t] of pos_t;
  failures_left: 0..1;
  corrupt_left: 0..1;
  downs_left: 0..1;

function feed(c: chan_t): pos_t;
begin
  if c = 0 then return FEED; else return 1; end;
end;

function start(c: chan_t): seq_t;
begin
  if c = 0 then return 14; else return 3; end;
end;

function number(c: chan_t; p: pos_t): seq_t;
begin
  return (start(c) + p) % SEQ;
end;

function distance(a: seq_t; b: seq_t): distance_t;
begin
  return (b - a + SEQ) % SEQ;
end;

function before(a: seq_t; b: seq_t): boolean;
begin
  return distance(a, b) > 0 & distance(a, b) < HALF;
end;

function other(l: line_t): line_t;
begin
  return 1 - l;
end;

function gone(c: chan_t; l: line_t): boolean;
begin
  return !up[l] | state[c].silent[l];
end;

function held_any(c: chan_t; k: offset_t): boolean;
begin
  return state[c].held[0][k] | state[c].held[1][k];
end;

-- link checker

procedure take_credit();
begin
  assert credits > 0 "record leaves without a credit";
  credits := credits - 1;
end;

procedure check_in_order(c: chan_t; n: seq_t);
begin
  if out_sync[c] then
    assert n = out_next[c] "committed numbers out of order";
  end;
  assert status[c][n] = NONE | status[c][n] = WITHDRAWN "number leaves twice";
end;

procedure emit_message(c: chan_t; l: line_t; r: record_t);
begin
  take_credit();
  check_in_order(c, r.num);
  if r.bad then status[c][r.num] := BAD; else status[c][r.num] := GOOD; end;
  status_line[c][r.num] := l;
  out_sync[c] := true;
  out_next[c] := (r.num + 1) % SEQ;
end;

procedure emit_gap(c: chan_t; first: seq_t; count: distance_t);
var n: seq_t;
begin
  take_credit();
  assert count > 0 "empty gap record";
  n := first;
  for i: 1..HALF do
    if i <= count then
      check_in_order(c, n);
      status[c][n] := GAPPED;
      out_sync[c] := true;
      out_next[c] := (n + 1) % SEQ;
      n := (n + 1) % SEQ;
    end;
  end;
end;

procedure emit_withdraw(c: chan_t; l: line_t; low: seq_t; high: seq_t; restored: boolean; unsynced: boolean; resume: seq_t);
var n: seq_t;
begin
  take_credit();
  n := low;
  for i: 1..HALF do
    if i <= distance(low, high) + 1 then
      if (status[c][n] = GOOD | status[c][n] = BAD) & status_line[c][n] = l then
        status[c][n] := WITHDRAWN;
      elsif status[c][n] = GAPPED & (restored | unsynced) then
        status[c][n] := WITHDRAWN;
      end;
      n := (n + 1) % SEQ;
    end;
  end;
  if restored then out_next[c] := resume; end;
  if unsynced then out_sync[c] := false; end;
end;

procedure emit_replacement(c: chan_t; r: record_t);
begin
  take_credit();
  assert status[c][r.num] = WITHDRAWN "replacement of a number that was not withdrawn";
  assert !r.bad "replacement carries bad data";
  status[c][r.num] := REPLACED;
end;

-- decoder side

procedure send_command(l: line_t; op: op_t; t: tag_t; c: chan_t; n: seq_t);
begin
  assert command_count[l] < COMMANDS "window command queue overflows";
  commands[l][command_count[l]].op := op;
  commands[l][command_count[l]].tag := t;
  commands[l][command_count[l]].chan := c;
  commands[l][command_count[l]].num := n;
  command_count[l] := command_count[l] + 1;
end;

-- arbiter channel state

procedure advance(c: chan_t; m: distance_t);
var k: offset_t;
begin
  for j: offset_t do
    if j + m <= DEPTH then
      k := j + m;
      state[c].held[0][j] := state[c].held[0][k];
      state[c].held[1][j] := state[c].held[1][k];
      state[c].issued[j] := state[c].issued[k];
    else
      state[c].held[0][j] := false;
      state[c].held[1][j] := false;
      state[c].issued[j] := false;
    end;
  end;
  for l: line_t do
    if state[c].mark[l] > m & state[c].mark[l] < MARK_MAX then
      state[c].mark[l] := state[c].mark[l] - m;
    else
      state[c].mark[l] := 0;
    end;
  end;
  state[c].expected := (state[c].expected + m) % SEQ;
end;

procedure issue_drains(c: chan_t; from: offset_t);
var run: boolean;
begin
  run := true;
  for j: offset_t do
    if j >= from then
      run := run & held_any(c, j);
      if run & !state[c].issued[j] then
        if state[c].held[0][j] then
          send_command(0, DRAIN, 0, c, (state[c].expected + j) % SEQ);
        else
          send_command(1, DRAIN, 0, c, (state[c].expected + j) % SEQ);
        end;
        state[c].issued[j] := true;
      end;
    end;
  end;
end;

procedure other_output(c: chan_t; l: line_t);
begin
  for x: line_t do
    if frame[x].active & frame[x].chan = c & x != l then
      frame[x].saved_valid := false;
      frame[x].synced := false;
    end;
  end;
end;

procedure overload_output(c: chan_t);
begin
  for x: line_t do
    if frame[x].active & frame[x].chan = c then
      frame[x].saved_valid := false;
      frame[x].synced := false;
      frame[x].gapped := true;
    end;
  end;
end;

procedure track_commit(c: chan_t; l: line_t; n: seq_t);
begin
  if frame[l].active & frame[l].chan = c then
    if !frame[l].committed then
      frame[l].committed := true;
      frame[l].low := n;
    end;
    frame[l].high := n;
  end;
  other_output(c, l);
end;

function lowest_held(c: chan_t): distance_t;
begin
  for j: offset_t do
    if j > 0 & held_any(c, j) then return j; end;
  end;
  return SEQ;
end;

function gap_end(c: chan_t; limit: distance_t): distance_t;
var m: distance_t;
begin
  m := limit;
  if lowest_held(c) < m then m := lowest_held(c); end;
  for l: line_t do
    if state[c].mark[l] > 0 & state[c].mark[l] < m then m := state[c].mark[l]; end;
  end;
  return m;
end;

function flush_overload(c: chan_t): boolean;
begin
  if state[c].overload > 0 & credits > 0 then
    emit_gap(c, (state[c].expected - state[c].overload + SEQ) % SEQ, state[c].overload);
    state[c].overload := 0;
    return true;
  end;
  return false;
end;

-- an open frame that stood beyond expected saves it, any other open frame can no longer be undone
procedure gap_output(c: chan_t; x: line_t);
begin
  if frame[x].active & frame[x].chan = c then
    if frame[x].beyond & state[c].mark[x] > 0 then
      if !frame[x].saved_valid then
        frame[x].saved_valid := true;
        frame[x].saved := state[c].expected;
      end;
    else
      frame[x].saved_valid := false;
      frame[x].synced := false;
      frame[x].gapped := true;
    end;
  end;
end;

-- declare the gap [expected, expected + m); returns false if it must wait for a credit
function declare_gap(c: chan_t; m: distance_t; l: line_t; by_record: boolean): boolean;
begin
  if flush_overload(c) then
    overload_output(c);
    return false;
  end;
  if credits > 0 then
    emit_gap(c, state[c].expected, m);
    if by_record then
      if frame[l].active & frame[l].chan = c & !frame[l].saved_valid then
        frame[l].saved_valid := true;
        frame[l].saved := state[c].expected;
      end;
      gap_output(c, other(l));
    else
      for x: line_t do gap_output(c, x); end;
    end;
  elsif state[c].overload + m <= OVERLOAD_MAX then
    state[c].overload := state[c].overload + m;
    overload_output(c);
  else
    return false;
  end;
  advance(c, m);
  return true;
end;

-- commit r from line l at expected; false if the decision must be repeated
function commit(c: chan_t; l: line_t; r: record_t): boolean;
begin
  if flush_overload(c) then return false; end;
  if credits > 0 then
    emit_message(c, l, r);
    track_commit(c, l, r.num);
  elsif state[c].overload < OVERLOAD_MAX then
    state[c].overload := state[c].overload + 1;
    overload_output(c);
  else
    return false;
  end;
  advance(c, 1);
  issue_drains(c, 0);
  return true;
end;

procedure pop_queue(l: line_t);
begin
  for i: 0..QUEUE-2 do
    if i + 1 < queue_count[l] then queue[l][i] := queue[l][i + 1]; end;
  end;
  queue_count[l] := queue_count[l] - 1;
  undefine queue[l][queue_count[l]];
end;

procedure pop_drained(l: line_t);
begin
  for i: 0..DRAINS-2 do
    if i + 1 < drained_count[l] then drained[l][i] := drained[l][i + 1]; end;
  end;
  drained_count[l] := drained_count[l] - 1;
  undefine drained[l][drained_count[l]];
end;

-- one decision on a live record; false if it must be repeated
function decide_live(l: line_t; r: record_t): boolean;
var c: chan_t;
    k: distance_t;
    y: line_t;
begin
  c := r.chan;
  y := other(l);
  state[c].silent[l] := false;
  if !frame[l].active then
    frame[l].active := true;
    frame[l].chan := c;
    frame[l].beyond := false;
  end;

  if !state[c].sync then
    if flush_overload(c) then return false; end;
    state[c].sync := true;
    state[c].expected := r.num;
    if frame[l].active & frame[l].chan = c then frame[l].synced := true; end;
    if !commit(c, l, r) then return false; end;
    send_command(l, RELEASE, r.tag, c, r.num);
    return true;
  end;

  if before(r.num, state[c].expected) then
    if replace[y].valid & replace[y].chan = c & !before(r.num, replace[y].low) & !before(replace[y].high, r.num) & credits > 0 then
      emit_replacement(c, r);
      other_output(c, l);
    end;
    send_command(l, RELEASE, r.tag, c, r.num);
    return true;
  end;

  if r.num = state[c].expected then
    if !commit(c, l, r) then return false; end;
    send_command(l, RELEASE, r.tag, c, r.num);
    return true;
  end;

  k := distance(state[c].expected, r.num);
  if frame[l].chan = c then frame[l].beyond := true; end;
  if !held_any(c, 0) & (state[c].mark[y] > 0 | gone(c, y)) then
    if declare_gap(c, gap_end(c, k), l, true) then
      issue_drains(c, 0);
    end;
    return false;
  end;

  if k <= DEPTH & !state[c].held[l][k] & !(k = DEPTH & state[c].held[l][0]) then
    state[c].held[l][k] := true;
    send_command(l, HOLD, r.tag, c, r.num);
    if state[c].issued[k - 1] then issue_drains(c, k); end;
  else
    send_command(l, RELEASE, r.tag, c, r.num);
  end;
  if state[c].mark[l] = 0 then
    if k < MARK_MAX then state[c].mark[l] := k; else state[c].mark[l] := MARK_MAX; end;
  end;
  return true;
end;

startstate
begin
  for c: chan_t do
    state[c].sync := false;
    state[c].expected := 0;
    for l: line_t do
      for j: offset_t do state[c].held[l][j] := false; end;
      state[c].mark[l] := 0;
      state[c].silent[l] := false;
    end;
    for j: offset_t do state[c].issued[j] := false; end;
    state[c].overload := 0;
    for n: seq_t do status[c][n] := NONE; undefine status_line[c][n]; end;
    out_sync[c] := false;
    out_next[c] := 0;
    delivered[c] := 0;
  end;
  for l: line_t do
    frame[l].active := false;
    undefine frame[l].chan;
    frame[l].committed := false;
    undefine frame[l].low;
    undefine frame[l].high;
    frame[l].saved_valid := false;
    undefine frame[l].saved;
    frame[l].synced := false;
    frame[l].gapped := false;
    frame[l].beyond := false;
    replace[l].valid := false;
    undefine replace[l].chan;
    undefine replace[l].low;
    undefine replace[l].high;
    up[l] := true;
    for c: chan_t do
      next[l][c] := 0;
      for s: slot_t do window[l][c][s].valid := false; undefine window[l][c][s].rec; end;
    end;
    source[l].active := false;
    undefine source[l].chan;
    source[l].bad := false;
    source[l].count := 0;
    undefine source[l].first;
    for t: tag_t do pending[l][t].valid := false; undefine pending[l][t].rec; end;
    undefine commands[l];
    command_count[l] := 0;
    undefine queue[l];
    queue_count[l] := 0;
    undefine drained[l];
    drained_count[l] := 0;
  end;
  credits := 0;
  if SCENARIO = 1 then
    failures_left := 1;
    corrupt_left := 1;
    downs_left := 0;
  else
    failures_left := 0;
    corrupt_left := 0;
    downs_left := 1;
  end;
end;

-- environment

ruleset l: line_t; c: chan_t; p: 0..FEED-1; t: tag_t; bad: boolean; corrupt: boolean do
  rule "line delivers a record"
    p >= next[l][c] & p < feed(c) & (c = 0 | (SCENARIO = 2 & l = 0)) & !pending[l][t].valid & queue_count[l] < QUEUE
    & (!source[l].active | p = next[l][c])
    & (!corrupt | !source[l].active)
    & (!source[l].active | (source[l].chan = c & source[l].count < 2 & source[l].bad & bad))
    & (!bad | source[l].active | failures_left > 0)
    & (!corrupt | (bad & corrupt_left > 0))
  ==>
  var r: record_t;
  begin
    if !source[l].active then
      source[l].active := true;
      source[l].chan := c;
      source[l].bad := bad;
      source[l].count := 0;
      if bad then failures_left := 0; end;
    end;
    r.chan := c;
    r.num := number(c, p);
    if source[l].count > 0 then r.num := (source[l].first + source[l].count) % SEQ; end;
    if corrupt then
      r.num := (r.num + 2) % SEQ;
      corrupt_left := 0;
    end;
    r.bad := bad;
    r.tag := t;
    if source[l].count = 0 then source[l].first := r.num; end;
    source[l].count := source[l].count + 1;
    next[l][c] := p + 1;
    if delivered[c] < p + 1 then delivered[c] := p + 1; end;
    pending[l][t].valid := true;
    pending[l][t].rec := r;
    queue[l][queue_count[l]].report := false;
    queue[l][queue_count[l]].rec := r;
    undefine queue[l][queue_count[l]].ok;
    undefine queue[l][queue_count[l]].first;
    undefine queue[l][queue_count[l]].count;
    queue_count[l] := queue_count[l] + 1;
  end;
endruleset;

ruleset l: line_t do
  rule "line reports its frame"
    source[l].active & queue_count[l] < QUEUE
  ==>
  begin
    queue[l][queue_count[l]].report := true;
    undefine queue[l][queue_count[l]].rec;
    queue[l][queue_count[l]].ok := !source[l].bad;
    queue[l][queue_count[l]].rec.chan := source[l].chan;
    queue[l][queue_count[l]].first := source[l].first;
    queue[l][queue_count[l]].count := source[l].count;
    queue_count[l] := queue_count[l] + 1;
    source[l].active := false;
    undefine source[l].chan;
    source[l].bad := false;
    source[l].count := 0;
    undefine source[l].first;
  end;

  rule "line goes down"
    downs_left > 0
  ==>
  begin
    downs_left := 0;
    up[l] := false;
  end;

  rule "decoder executes a window command"
    command_count[l] > 0 & (commands[l][0].op != DRAIN | drained_count[l] < DRAINS)
  ==>
  var cmd: command_t;
      s: slot_t;
      k: distance_t;
  begin
    cmd := commands[l][0];
    for i: 0..COMMANDS-2 do
      if i + 1 < command_count[l] then commands[l][i] := commands[l][i + 1]; end;
    end;
    command_count[l] := command_count[l] - 1;
    undefine commands[l][command_count[l]];
    s := cmd.num % DEPTH;
    switch cmd.op
    case RELEASE:
      assert pending[l][cmd.tag].valid "release of a free pending entry";
      pending[l][cmd.tag].valid := false;
      undefine pending[l][cmd.tag].rec;
    case HOLD:
      assert pending[l][cmd.tag].valid "hold of a free pending entry";
      if window[l][cmd.chan][s].valid & state[cmd.chan].sync & window[l][cmd.chan][s].rec.num != cmd.num then
        k := distance(state[cmd.chan].expected, window[l][cmd.chan][s].rec.num);
        assert !(k <= DEPTH & state[cmd.chan].held[l][k]) "hold overwrites a record still held";
      end;
      window[l][cmd.chan][s].valid := true;
      window[l][cmd.chan][s].rec := pending[l][cmd.tag].rec;
      undefine window[l][cmd.chan][s].rec.tag;
      pending[l][cmd.tag].valid := false;
      undefine pending[l][cmd.tag].rec;
    case DRAIN:
      assert window[l][cmd.chan][s].valid "drain of an empty slot";
      assert window[l][cmd.chan][s].rec.num = cmd.num "drain reads another number";
      drained[l][drained_count[l]] := window[l][cmd.chan][s].rec;
      drained_count[l] := drained_count[l] + 1;
    end;
  end;
endruleset;

rule "trigger engine returns a credit"
  credits < CREDITS
==>
begin
  credits := credits + 1;
end;

-- arbiter decisions

ruleset l: line_t do
  rule "arbiter decides a live record"
    queue_count[l] > 0 & !queue[l][0].report
  ==>
  begin
    if decide_live(l, queue[l][0].rec) then pop_queue(l); end;
  end;

  rule "arbiter decides a drained record"
    drained_count[l] > 0
  ==>
  var r: record_t;
      c: chan_t;
      k: distance_t;
      done: boolean;
  begin
    r := drained[l][0];
    c := r.chan;
    done := true;
    if state[c].sync & r.num = state[c].expected & state[c].held[l][0] then
      done := commit(c, l, r);
    elsif state[c].sync & before(state[c].expected, r.num) then
      k := distance(state[c].expected, r.num);
      if k <= DEPTH then state[c].issued[k] := false; end;
    end;
    if done then pop_drained(l); end;
  end;

  rule "arbiter takes a frame report"
    queue_count[l] > 0 & queue[l][0].report
    & (queue[l][0].ok | credits > 0 | !frame[l].active)
  ==>
  var c: chan_t;
      e: seq_t;
      f: seq_t;
      low: seq_t;
      high: seq_t;
      shift: distance_t;
      withdraw: boolean;
      restored: boolean;
      unsynced: boolean;
      replaceable: boolean;
      replace_high: seq_t;
      k: distance_t;
      held: array[line_t] of array[offset_t] of boolean;
      failed: boolean;
  begin
    c := queue[l][0].rec.chan;
    failed := !queue[l][0].ok & frame[l].active & frame[l].chan = c & state[c].sync;
    if failed & state[c].overload > 0 then
      if flush_overload(c) then overload_output(c); end;
    elsif failed then
      e := state[c].expected;
      f := queue[l][0].first;

      -- held records of the frame and its first-beyond mark
      for j: offset_t do
        k := distance(f, (e + j) % SEQ);
        if k < queue[l][0].count then
          state[c].held[l][j] := false;
        end;
        state[c].issued[j] := false;
      end;
      state[c].mark[l] := 0;

      withdraw := false;
      replaceable := !frame[l].gapped;
      restored := false;
      unsynced := false;
      if frame[l].synced then
        unsynced := true;
        withdraw := frame[l].committed;
        low := frame[l].low;
        high := (e + SEQ - 1) % SEQ;
        state[c].sync := false;
        for x: line_t do
          for j: offset_t do state[c].held[x][j] := false; end;
          state[c].mark[x] := 0;
        end;
      elsif frame[l].saved_valid then
        withdraw := true;
        restored := true;
        low := frame[l].saved;
        if frame[l].committed then
          if before(frame[l].low, low) then low := frame[l].low; end;
        end;
        high := (e - 1 + SEQ) % SEQ;
        replaceable := replaceable & before(low, frame[l].saved);
        replace_high := (frame[l].saved + SEQ - 1) % SEQ;
        shift := distance(frame[l].saved, e);
        state[c].expected := frame[l].saved;
        held := state[c].held;
        for x: line_t do
          for j: offset_t do
            if j >= shift then
              state[c].held[x][j] := held[x][j - shift];
            else
              state[c].held[x][j] := false;
            end;
          end;
          if state[c].mark[x] > 0 then
            if state[c].mark[x] + shift < MARK_MAX then
              state[c].mark[x] := state[c].mark[x] + shift;
            else
              state[c].mark[x] := MARK_MAX;
            end;
          end;
          for j0: offset_t do
            if state[c].mark[x] = 0 & state[c].held[x][DEPTH - j0] then
              state[c].mark[x] := DEPTH - j0;
            end;
          end;
        end;
      elsif frame[l].committed then
        low := frame[l].low;
        high := frame[l].high;
        if before(low, f) then low := f; end;
        if before((f + queue[l][0].count - 1) % SEQ, high) then high := (f + queue[l][0].count - 1) % SEQ; end;
        withdraw := !before(high, low);
      end;

      if withdraw then
        emit_withdraw(c, l, low, high, restored, unsynced, state[c].expected);
        replace[l].valid := !unsynced & replaceable;
        replace[l].chan := c;
        replace[l].low := low;
        replace[l].high := high;
        if restored then replace[l].high := replace_high; end;
      end;
      if state[c].sync then issue_drains(c, 0); end;
    end;
    if !(failed & state[c].overload > 0) then
      frame[l].active := false;
      undefine frame[l].chan;
      frame[l].committed := false;
      undefine frame[l].low;
      undefine frame[l].high;
      frame[l].saved_valid := false;
      undefine frame[l].saved;
      frame[l].synced := false;
      frame[l].gapped := false;
      frame[l].beyond := false;
      pop_queue(l);
    end;
  end;
endruleset;

ruleset c: chan_t do
  rule "arbiter reports an overload gap"
    state[c].overload > 0 & credits > 0
  ==>
  begin
    if flush_overload(c) then overload_output(c); end;
  end;

  rule "channel wait expires"
    SCENARIO = 2 & state[c].sync & (state[c].mark[0] > 0) != (state[c].mark[1] > 0)
    & !(state[c].mark[0] = 0 & state[c].silent[0]) & !(state[c].mark[1] = 0 & state[c].silent[1])
  ==>
  begin
    for l: line_t do
      if state[c].mark[l] = 0 then state[c].silent[l] := true; end;
    end;
  end;

  rule "arbiter declares a gap without a record"
    state[c].sync & !held_any(c, 0)
    & ((state[c].mark[0] > 0 & (state[c].mark[1] > 0 | gone(c, 1)))
       | (state[c].mark[1] > 0 & gone(c, 0)))
  ==>
  begin
    if declare_gap(c, gap_end(c, MARK_MAX), 0, false) then
      issue_drains(c, 0);
    end;
  end;

  rule "arbiter drains ahead of a filler"
    state[c].sync & !held_any(c, 0) & held_any(c, 1) & !state[c].issued[1]
    & exists x: line_t do exists i: 0..QUEUE-1 do
        i < queue_count[x] & !queue[x][i].report & queue[x][i].rec.chan = c
        & queue[x][i].rec.num = state[c].expected
      endexists endexists
  ==>
  begin
    issue_drains(c, 1);
  end;
endruleset;

invariant "a window slot holds one record of its own number"
  forall l: line_t do forall c: chan_t do forall j: offset_t do
    (state[c].sync & state[c].held[l][j]) ->
      (exists s: slot_t do window[l][c][s].valid & window[l][c][s].rec.num = (state[c].expected + j) % SEQ endexists
       | exists t: tag_t do pending[l][t].valid & pending[l][t].rec.chan = c & pending[l][t].rec.num = (state[c].expected + j) % SEQ endexists)
  endforall endforall endforall;

invariant "held records lie in the window of one line"
  forall c: chan_t do forall j: offset_t do
    (state[c].held[0][j] | state[c].held[1][j]) -> (state[c].sync & (j > 0 | state[c].issued[0]))
  endforall endforall;

invariant "link and channel state agree"
  forall c: chan_t do
    (state[c].sync & out_sync[c] & state[c].overload = 0) -> state[c].expected = out_next[c]
  endforall;

invariant "a held record never waits without a first-beyond mark"
  forall c: chan_t do forall l: line_t do forall j: offset_t do
    (state[c].sync & j > 0 & state[c].held[l][j]) -> (state[c].mark[l] > 0 | held_any(c, 0))
  endforall endforall endforall;

invariant "a held expected number always has its drain issued"
  forall c: chan_t do
    (state[c].sync & held_any(c, 0)) -> state[c].issued[0]
  endforall;

cover "a held record drains"
  exists l: line_t do drained_count[l] > 0 endexists;

cover "a gap record leaves"
  exists c: chan_t do exists n: seq_t do status[c][n] = GAPPED endexists endexists;

cover "numbers wait in an overload gap"
  exists c: chan_t do state[c].overload > 0 endexists;

cover "a line is marked silent"
  SCENARIO = 1 | exists c: chan_t do exists l: line_t do state[c].silent[l] endexists endexists;

cover "a failed frame is withdrawn"
  SCENARIO = 2 | exists c: chan_t do exists n: seq_t do status[c][n] = WITHDRAWN endexists endexists;

cover "a twin copy replaces a withdrawn number"
  SCENARIO = 2 | exists c: chan_t do exists n: seq_t do status[c][n] = REPLACED endexists endexists;

cover "a failed frame restores the expected number"
  SCENARIO = 2 | exists c: chan_t do exists n: seq_t do status[c][n] = WITHDRAWN & out_sync[c] & before(out_next[c], n) endexists endexists;
