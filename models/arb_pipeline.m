const
  DEPTH: 2;
  TOP: 3;
  NOTICE_LEAD: 3;
  RETURN_PATH: 6;
  QUEUE: 2;
  DRAINS: 3;
  VERDICTS: 2;

type
  num_t: 0..TOP;
  expected_t: 0..TOP+DEPTH+1;
  line_t: 0..1;
  chan_t: 0..1;
  offset_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  mark_t: 0..DEPTH+1;
  kind_t: enum {NONE, LIVE, DRAINED, NOTICE};
  verdict_t: enum {RELEASE, HOLD, DRAIN};

  op_t: record
    kind: kind_t;
    line: line_t;
    chan: chan_t;
    num: num_t;
  end;

  state_t: record
    expected: expected_t;
    held: array[line_t] of array[offset_t] of boolean;
    mark: array[line_t] of mark_t;
    issued: array[offset_t] of boolean;
  end;

  command_t: record
    valid: boolean;
    op: verdict_t;
    chan: chan_t;
    num: num_t;
  end;

  slot_content_t: record
    valid: boolean;
    num: num_t;
  end;

var
  memory: array[chan_t] of state_t;
  read_data: state_t;
  last_write_valid: boolean;
  last_write_chan: chan_t;
  last_write: state_t;

  deciding: op_t;
  replaying: boolean;
  drained_queue: array[0..QUEUE-1] of op_t;
  drained_count: 0..QUEUE;

  next: array[line_t] of array[chan_t] of expected_t;
  flight: array[line_t] of array[1..NOTICE_LEAD] of op_t;
  notice: array[line_t] of op_t;
  live_in: array[line_t] of op_t;
  queue: array[line_t] of array[0..QUEUE-1] of op_t;
  queue_count: array[line_t] of 0..QUEUE;
  drained_in: array[line_t] of op_t;

  drain_queue: array[0..DRAINS-1] of command_t;
  drain_line: array[0..DRAINS-1] of line_t;
  drain_count: 0..DRAINS;
  verdicts: array[line_t] of array[0..VERDICTS-1] of command_t;
  verdict_count: array[line_t] of 0..VERDICTS;
  command_out: array[line_t] of command_t;
  window: array[line_t] of array[chan_t] of array[slot_t] of slot_content_t;
  returning: array[line_t] of array[1..RETURN_PATH] of op_t;
  drains_in_flight: 0..DRAINS;

  run_next: boolean;
  run_chan: chan_t;
  run_num: expected_t;
  run_length: 0..TOP;
  previous_commit: boolean;

function no_op(): op_t;
var o: op_t;
begin
  o.kind := NONE;
  undefine o.line;
  undefine o.chan;
  undefine o.num;
  return o;
end;

function no_command(): command_t;
var x: command_t;
begin
  x.valid := false;
  undefine x.op;
  undefine x.chan;
  undefine x.num;
  return x;
end;

function in_flight(l: line_t): 0..NOTICE_LEAD+QUEUE+1;
var n: 0..NOTICE_LEAD+QUEUE+1;
begin
  n := queue_count[l];
  for i: 1..NOTICE_LEAD do
    if flight[l][i].kind != NONE then n := n + 1; end;
  end;
  if live_in[l].kind != NONE then n := n + 1; end;
  return n;
end;

function held_any(s: state_t; k: offset_t): boolean;
begin
  return s.held[0][k] | s.held[1][k];
end;

function advance(s: state_t; m: expected_t): state_t;
var r: state_t;
begin
  r := s;
  for j: offset_t do
    for l: line_t do
      if j + m <= DEPTH then r.held[l][j] := s.held[l][j + m]; else r.held[l][j] := false; end;
    end;
    if j + m <= DEPTH then r.issued[j] := s.issued[j + m]; else r.issued[j] := false; end;
  end;
  for l: line_t do
    if s.mark[l] > m & s.mark[l] <= DEPTH then r.mark[l] := s.mark[l] - m; else r.mark[l] := 0; end;
  end;
  r.expected := s.expected + m;
  return r;
end;

procedure queue_drains(var s: state_t; c: chan_t; from: offset_t);
var run: boolean;
begin
  run := true;
  for j: offset_t do
    if j >= from then
      run := run & held_any(s, j);
      if run & !s.issued[j] & s.expected + j <= TOP then
        assert drain_count < DRAINS "drain command queue overflows";
        drain_queue[drain_count].valid := true;
        drain_queue[drain_count].op := DRAIN;
        drain_queue[drain_count].chan := c;
        drain_queue[drain_count].num := s.expected + j;
        if s.held[0][j] then drain_line[drain_count] := 0; else drain_line[drain_count] := 1; end;
        drain_count := drain_count + 1;
        s.issued[j] := true;
      end;
    end;
  end;
end;

procedure verdict(l: line_t; v: verdict_t; c: chan_t; n: num_t);
begin
  assert verdict_count[l] < VERDICTS "verdict queue overflows";
  verdicts[l][verdict_count[l]].valid := true;
  verdicts[l][verdict_count[l]].op := v;
  verdicts[l][verdict_count[l]].chan := c;
  verdicts[l][verdict_count[l]].num := n;
  verdict_count[l] := verdict_count[l] + 1;
end;

function still_held(l: line_t; c: chan_t; n: num_t): boolean;
begin
  return n >= memory[c].expected & n <= memory[c].expected + DEPTH
         & memory[c].held[l][n - memory[c].expected];
end;

startstate
begin
  for c: chan_t do
    memory[c].expected := 0;
    for l: line_t do
      for j: offset_t do memory[c].held[l][j] := false; end;
      memory[c].mark[l] := 0;
    end;
    for j: offset_t do memory[c].issued[j] := false; end;
  end;
  undefine read_data;
  last_write_valid := false;
  undefine last_write_chan;
  undefine last_write;
  deciding := no_op();
  for i: 0..QUEUE-1 do drained_queue[i] := no_op(); end;
  drained_count := 0;
  replaying := false;
  for l: line_t do
    for c: chan_t do
      next[l][c] := 0;
      for s: slot_t do window[l][c][s].valid := false; undefine window[l][c][s].num; end;
    end;
    for i: 1..NOTICE_LEAD do flight[l][i] := no_op(); end;
    notice[l] := no_op();
    live_in[l] := no_op();
    for i: 0..QUEUE-1 do queue[l][i] := no_op(); end;
    queue_count[l] := 0;
    drained_in[l] := no_op();
    for i: 0..VERDICTS-1 do verdicts[l][i] := no_command(); end;
    verdict_count[l] := 0;
    command_out[l] := no_command();
    for i: 1..RETURN_PATH do returning[l][i] := no_op(); end;
  end;
  for i: 0..DRAINS-1 do drain_queue[i] := no_command(); undefine drain_line[i]; end;
  drain_count := 0;
  drains_in_flight := 0;
  run_next := false;
  undefine run_chan;
  undefine run_num;
  run_length := 0;
  previous_commit := false;
end;

ruleset send_a: boolean; chan_a: chan_t; num_a: num_t; send_b: boolean; chan_b: chan_t; num_b: num_t do
rule "clock"
  (!send_a | (num_a >= next[0][chan_a] & chan_a = 0 & in_flight(0) < QUEUE))
  & (!send_b | (num_b >= next[1][chan_b] & (chan_b = 0 | num_b = 0) & in_flight(1) < QUEUE))
  & (send_a | (chan_a = 0 & num_a = 0))
  & (send_b | (chan_b = 0 & num_b = 0))
==>
var view: state_t;
    s: state_t;
    write: boolean;
    replay: boolean;
    k: expected_t;
    m: expected_t;
    y: line_t;
    pick: op_t;
    from_queue: array[line_t] of boolean;
    from_drained_queue: boolean;
    from_notice: array[line_t] of boolean;
    new_read: state_t;
    committed: boolean;
    new_command: array[line_t] of command_t;
    sent_drain: boolean;
    written: chan_t;
begin
  -- decision stage
  write := false;
  replay := false;
  committed := false;
  undefine s;
  if deciding.kind != NONE then
    if last_write_valid & last_write_chan = deciding.chan then
      view := last_write;
    else
      view := read_data;
    end;
    assert view = memory[deciding.chan] "decision reads a stale channel state";
    written := deciding.chan;
    s := view;
    y := 1 - deciding.line;

    switch deciding.kind
    case LIVE:
      if deciding.num < s.expected then
        verdict(deciding.line, RELEASE, deciding.chan, deciding.num);
      elsif deciding.num = s.expected then
        s := advance(s, 1);
        committed := true;
        verdict(deciding.line, RELEASE, deciding.chan, deciding.num);
        queue_drains(s, deciding.chan, 0);
        write := true;
      else
        k := deciding.num - s.expected;
        if !held_any(s, 0) & s.mark[y] > 0 then
          m := k;
          for j: offset_t do
            if j > 0 & held_any(s, j) & j < m then m := j; end;
          end;
          for l: line_t do
            if s.mark[l] > 0 & s.mark[l] < m then m := s.mark[l]; end;
          end;
          s := advance(s, m);
          queue_drains(s, deciding.chan, 0);
          write := true;
          replay := true;
        elsif k <= DEPTH & !s.held[deciding.line][k] & !(k = DEPTH & s.held[deciding.line][0]) then
          s.held[deciding.line][k] := true;
          if s.mark[deciding.line] = 0 then s.mark[deciding.line] := k; end;
          verdict(deciding.line, HOLD, deciding.chan, deciding.num);
          if s.issued[k - 1] then queue_drains(s, deciding.chan, k); end;
          write := true;
        else
          if s.mark[deciding.line] = 0 then
            if k <= DEPTH then s.mark[deciding.line] := k; else s.mark[deciding.line] := DEPTH + 1; end;
          end;
          verdict(deciding.line, RELEASE, deciding.chan, deciding.num);
          write := true;
        end;
      end;
    case DRAINED:
      if deciding.num = s.expected & s.held[deciding.line][0] then
        s := advance(s, 1);
        committed := true;
        queue_drains(s, deciding.chan, 0);
        write := true;
      elsif deciding.num > s.expected & deciding.num <= s.expected + DEPTH then
        s.issued[deciding.num - s.expected] := false;
        write := true;
      end;
    case NOTICE:
      if deciding.num = s.expected & !held_any(s, 0) & held_any(s, 1) & !s.issued[1] then
        queue_drains(s, deciding.chan, 1);
        write := true;
      end;
    end;

    if run_next & !replaying then
      assert deciding.kind = DRAINED & deciding.chan = run_chan & deciding.num = run_num
        "drain run has a bubble";
    end;
    if committed & deciding.kind = DRAINED then
      run_length := run_length + 1;
    elsif !replay then
      run_length := 0;
    end;
    -- the check covers drains that left in consecutive cycles
    run_next := committed & deciding.kind = DRAINED & held_any(s, 0) & s.issued[0]
      & ((drained_count > 0 & drained_queue[0].chan = deciding.chan & drained_queue[0].num = s.expected)
         | exists l: line_t do drained_in[l].kind = DRAINED & drained_in[l].chan = deciding.chan
                                & drained_in[l].num = s.expected endexists);
    if run_next then
      run_chan := deciding.chan;
      run_num := s.expected;
    else
      undefine run_chan;
      undefine run_num;
    end;
    if committed & deciding.kind = LIVE & previous_commit & last_write_valid & last_write_chan = deciding.chan then
      cover "back-to-back records on one channel commit" true;
    end;
    if run_length = DEPTH then
      cover "a full window drains one record per cycle" true;
    end;
    previous_commit := committed;
  else
    run_next := false;
    undefine run_chan;
    undefine run_num;
    run_length := 0;
    previous_commit := false;
  end;

  -- select stage, drained records first
  for l: line_t do from_queue[l] := false; from_notice[l] := false; end;
  from_drained_queue := false;
  pick := no_op();
  if !replay then
    if drained_count > 0 then pick := drained_queue[0]; from_drained_queue := true;
    elsif drained_in[0].kind != NONE then pick := drained_in[0];
    elsif drained_in[1].kind != NONE then pick := drained_in[1];
    elsif queue_count[0] > 0 then pick := queue[0][0]; from_queue[0] := true;
    elsif live_in[0].kind != NONE then pick := live_in[0];
    elsif queue_count[1] > 0 then pick := queue[1][0]; from_queue[1] := true;
    elsif live_in[1].kind != NONE then pick := live_in[1];
    elsif notice[0].kind != NONE then pick := notice[0]; from_notice[0] := true;
    elsif notice[1].kind != NONE then pick := notice[1]; from_notice[1] := true;
    end;
  end;
  if pick.kind != NONE then new_read := memory[pick.chan]; else undefine new_read; end;

  if from_drained_queue then
    for i: 0..QUEUE-2 do drained_queue[i] := drained_queue[i + 1]; end;
    drained_queue[QUEUE - 1] := no_op();
    drained_count := drained_count - 1;
  end;
  for l: line_t do
    if drained_in[l].kind != NONE & !(pick.kind = DRAINED & pick.line = l & !from_drained_queue) then
      assert drained_count < QUEUE "drained records overflow";
      drained_queue[drained_count] := drained_in[l];
      drained_count := drained_count + 1;
    end;
  end;

  -- window commands: drains first, one per decoder per cycle
  for l: line_t do new_command[l] := no_command(); end;
  sent_drain := false;
  -- a drain never overtakes the hold verdict that fills its slot
  if drain_count > 0 then
    sent_drain := true;
    for i: 0..VERDICTS-1 do
      if i < verdict_count[drain_line[0]] & verdicts[drain_line[0]][i].op = HOLD
         & verdicts[drain_line[0]][i].chan = drain_queue[0].chan
         & verdicts[drain_line[0]][i].num % DEPTH = drain_queue[0].num % DEPTH then
        sent_drain := false;
      end;
    end;
    if sent_drain then new_command[drain_line[0]] := drain_queue[0]; end;
  end;
  for l: line_t do
    if !new_command[l].valid & verdict_count[l] > 0 then
      new_command[l] := verdicts[l][0];
      for i: 0..VERDICTS-2 do verdicts[l][i] := verdicts[l][i + 1]; end;
      verdicts[l][VERDICTS - 1] := no_command();
      verdict_count[l] := verdict_count[l] - 1;
    end;
  end;
  if sent_drain then
    for i: 0..DRAINS-2 do
      if i + 1 < drain_count then drain_queue[i] := drain_queue[i + 1]; drain_line[i] := drain_line[i + 1]; end;
    end;
    undefine drain_line[drain_count - 1];
    drain_queue[drain_count - 1] := no_command();
    drain_count := drain_count - 1;
  end;

  -- decoders: window port, drain return path, records behind their notices
  for l: line_t do
    if command_out[l].valid then
      switch command_out[l].op
      case HOLD:
        if window[l][command_out[l].chan][command_out[l].num % DEPTH].valid then
          assert !still_held(l, command_out[l].chan, window[l][command_out[l].chan][command_out[l].num % DEPTH].num)
                 | window[l][command_out[l].chan][command_out[l].num % DEPTH].num = command_out[l].num
            "held number lands on a slot still held";
        end;
        for i: 0..DRAINS-1 do
          if i < drain_count & drain_line[i] = l & drain_queue[i].chan = command_out[l].chan
             & drain_queue[i].num % DEPTH = command_out[l].num % DEPTH & drain_queue[i].num != command_out[l].num then
            assert !still_held(l, drain_queue[i].chan, drain_queue[i].num)
              "held number lands on a slot still to be drained";
          end;
        end;
        window[l][command_out[l].chan][command_out[l].num % DEPTH].valid := true;
        window[l][command_out[l].chan][command_out[l].num % DEPTH].num := command_out[l].num;
      case DRAIN:
        assert window[l][command_out[l].chan][command_out[l].num % DEPTH].valid "drain of an empty slot";
        returning[l][1].kind := DRAINED;
        returning[l][1].line := l;
        returning[l][1].chan := command_out[l].chan;
        returning[l][1].num := window[l][command_out[l].chan][command_out[l].num % DEPTH].num;
      else
      end;
    end;
  end;

  for l: line_t do
    drained_in[l] := returning[l][RETURN_PATH];
    for i: 0..RETURN_PATH-2 do returning[l][RETURN_PATH - i] := returning[l][RETURN_PATH - i - 1]; end;
    returning[l][1] := no_op();
    if drained_in[l].kind != NONE then
      assert drains_in_flight > 0 "drained record without a drain";
      drains_in_flight := drains_in_flight - 1;
    end;
    command_out[l] := new_command[l];
    if command_out[l].valid & command_out[l].op = DRAIN then drains_in_flight := drains_in_flight + 1; end;
  end;

  -- live records: the input register feeds the queue unless it was picked
  for l: line_t do
    if from_queue[l] then
      for i: 0..QUEUE-2 do queue[l][i] := queue[l][i + 1]; end;
      queue[l][QUEUE - 1] := no_op();
      queue_count[l] := queue_count[l] - 1;
    end;
    if live_in[l].kind != NONE & !(pick.kind = LIVE & pick.line = l & !from_queue[l]) then
      assert queue_count[l] < QUEUE "live queue overflows";
      queue[l][queue_count[l]] := live_in[l];
      queue_count[l] := queue_count[l] + 1;
    end;
    live_in[l] := flight[l][NOTICE_LEAD];
    for i: 0..NOTICE_LEAD-2 do flight[l][NOTICE_LEAD - i] := flight[l][NOTICE_LEAD - i - 1]; end;
    flight[l][1] := no_op();
  end;
  if send_a then
    flight[0][1].kind := LIVE; flight[0][1].line := 0; flight[0][1].chan := chan_a; flight[0][1].num := num_a;
    next[0][chan_a] := num_a + 1;
  end;
  if send_b then
    flight[1][1].kind := LIVE; flight[1][1].line := 1; flight[1][1].chan := chan_b; flight[1][1].num := num_b;
    next[1][chan_b] := num_b + 1;
  end;
  -- a notice is kept until it is picked or a newer one of its line arrives
  for l: line_t do
    if flight[l][1].kind = LIVE then
      notice[l] := flight[l][1];
      notice[l].kind := NOTICE;
    elsif from_notice[l] then
      notice[l] := no_op();
    end;
  end;

  -- pipeline registers, then the table write and its bypass register
  if replay then
    read_data := memory[deciding.chan];
  else
    deciding := pick;
    read_data := new_read;
  end;
  if write then
    memory[written] := s;
    last_write_valid := true;
    last_write_chan := written;
    last_write := s;
  else
    last_write_valid := false;
    undefine last_write_chan;
    undefine last_write;
  end;
  replaying := replay;
end;
endruleset;

invariant "drains in flight fit the drained record path"
  drain_count + drains_in_flight + drained_count <= DRAINS + QUEUE;
