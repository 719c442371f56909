-- Queue protocol messages

const
  CELLS : 4;
  QUEUES : 2;
  MAX_PACKET : 2;
  DEPTH : 1;
  OUT_DEPTH : 2;
  TRACKER_SLOTS : 4;

  -- Set to false to let a dequeue leave before its head return.
  HOLD_FOR_RETURN : true;

type
  Ptr : scalarset(CELLS);
  Queue : 0..QUEUES-1;
  Count : 0..CELLS;
  Slots : 0..DEPTH;
  Length : 1..MAX_PACKET;

  Kind : enum { ALLOC, ENQUEUE, LINK_WRITE, LINK_READ, HEAD_RETURN, FREE, DROP };

  Meta : record
    sop : boolean;
    eop : boolean;
  end;

  Cell : record
    p : Ptr;
    meta : Meta;
  end;

  -- Fields a kind does not use stay undefined.
  Message : record
    kind : Kind;
    q : Queue;
    p : Ptr;
    meta : Meta;
    cells : Length;
    next : Ptr;
    known : boolean;
  end;

  Channel : record
    count : Slots;
    slot : array [0..DEPTH-1] of Message;
  end;

  QueueState : enum { EMPTY, READY, WAIT_HEAD, WAIT_DISCARD };

  TrackerEntry : record
    valid : boolean;
    addr : Ptr;
    next : Ptr;
    meta : Meta;
    applied : boolean;
    reads_before : 0..DEPTH;
  end;

var
  -- channels
  to_source : Channel;
  to_scheduler : Channel;
  from_scheduler : Channel;
  from_port : Channel;
  to_tracker : Channel;

  -- buffer manager
  free_list : array [0..CELLS-1] of Ptr;
  free_count : Count;
  link : array [Ptr] of record next : Ptr; meta : Meta; end;

  -- packet buffer
  remaining : array [Queue] of 0..MAX_PACKET-1;

  -- hazard tracker
  tracker : array [0..TRACKER_SLOTS-1] of TrackerEntry;

  -- scheduler
  state : array [Queue] of QueueState;
  depth : array [Queue] of Count;
  head : array [Queue] of Cell;
  tail : array [Queue] of Ptr;
  dropping : array [Queue] of boolean;
  locked : boolean;
  lock_queue : Queue;

  -- port
  out_fifo : array [0..OUT_DEPTH-1] of record q : Queue; cell : Cell; returned : boolean; end;
  out_count : 0..OUT_DEPTH;

  -- scoreboard
  expected : array [Queue] of array [0..CELLS-1] of Cell;
  expected_count : array [Queue] of Count;
  port_open : boolean;
  port_queue : Queue;

-- Channels
procedure Send(var c : Channel; m : Message);
begin
  assert c.count < DEPTH "channel overflow";
  c.slot[c.count] := m;
  c.count := c.count + 1;
end;

procedure Drop(var c : Channel);
begin
  for i : 0..DEPTH-1 do
    if i + 1 < c.count then
      c.slot[i] := c.slot[i + 1];
    endif;
  endfor;
  c.count := c.count - 1;
  undefine c.slot[c.count];
end;

procedure ClearChannel(var c : Channel);
begin
  undefine c;
  c.count := 0;
end;

function Pending(p : Ptr) : boolean;
begin
  return exists i : 0..DEPTH-1 do
    i < from_scheduler.count
    & from_scheduler.slot[i].kind = LINK_WRITE
    & from_scheduler.slot[i].p = p
  endexists;
end;

-- Scoreboard
procedure ExpectPush(q : Queue; c : Cell);
begin
  expected[q][expected_count[q]] := c;
  expected_count[q] := expected_count[q] + 1;
end;

procedure ExpectCheck(q : Queue; c : Cell);
begin
  assert expected_count[q] > 0 "cell for an empty queue";
  assert expected[q][0] = c "cell is not the one enqueued (FIFO order or metadata)";
end;

procedure ExpectPop(q : Queue);
begin
  for i : 0..CELLS-2 do
    if i + 1 < expected_count[q] then
      expected[q][i] := expected[q][i + 1];
    endif;
  endfor;
  expected_count[q] := expected_count[q] - 1;
  undefine expected[q][expected_count[q]];
end;

procedure FreePush(p : Ptr);
begin
  for i : 0..CELLS-1 do
    if i < free_count then
      assert free_list[i] != p "pointer freed twice";
    endif;
  endfor;
  assert free_count < CELLS "free list overflow";
  free_list[free_count] := p;
  free_count := free_count + 1;
  undefine link[p];
end;

function Outstanding(p : Ptr) : 0..16;
var n : 0..16;
begin
  n := 0;
  for i : 0..CELLS-1 do
    if i < free_count & free_list[i] = p then
      n := n + 1;
    endif;
  endfor;
  for i : 0..DEPTH-1 do
    if i < to_source.count & to_source.slot[i].p = p then
      n := n + 1;
    endif;
    if i < to_scheduler.count & to_scheduler.slot[i].kind = ENQUEUE & to_scheduler.slot[i].p = p then
      n := n + 1;
    endif;
    if i < from_scheduler.count & from_scheduler.slot[i].kind = DROP & from_scheduler.slot[i].p = p then
      n := n + 1;
    endif;
    if i < from_port.count & from_port.slot[i].kind = FREE & from_port.slot[i].p = p then
      n := n + 1;
    endif;
  endfor;
  for q : Queue do
    for i : 0..CELLS-1 do
      if i < expected_count[q] & expected[q][i].p = p then
        n := n + 1;
      endif;
    endfor;
  endfor;
  for i : 0..OUT_DEPTH-1 do
    if i < out_count & out_fifo[i].cell.p = p then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Drop tracker entries no read can need
procedure TrackerRetire();
var j : 0..TRACKER_SLOTS;
begin
  j := 0;
  for i : 0..TRACKER_SLOTS-1 do
    if tracker[i].valid & !(tracker[i].applied & tracker[i].reads_before = 0) then
      tracker[j] := tracker[i];
      j := j + 1;
    endif;
  endfor;
  for i : 0..TRACKER_SLOTS-1 do
    if i >= j then
      undefine tracker[i];
      tracker[i].valid := false;
    endif;
  endfor;
end;

function FreeSeen() : 0..8;
begin
  return free_count + to_source.count;
end;

function Idle() : boolean;
begin
  return FreeSeen() = CELLS & out_count = 0
    & to_scheduler.count = 0 & from_scheduler.count = 0 & from_port.count = 0 & to_tracker.count = 0
    & forall q : Queue do state[q] = EMPTY & remaining[q] = 0 endforall;
end;

startstate
begin
  ClearChannel(to_source);
  ClearChannel(to_scheduler);
  ClearChannel(from_scheduler);
  ClearChannel(from_port);
  ClearChannel(to_tracker);
  undefine free_list;
  free_count := 0;
  for p : Ptr do
    FreePush(p);
  endfor;
  for i : 0..TRACKER_SLOTS-1 do
    undefine tracker[i];
    tracker[i].valid := false;
  endfor;
  for q : Queue do
    remaining[q] := 0;
    state[q] := EMPTY;
    depth[q] := 0;
    undefine head[q];
    undefine tail[q];
    dropping[q] := false;
    undefine expected[q];
    expected_count[q] := 0;
  endfor;
  locked := false;
  undefine lock_queue;
  undefine out_fifo;
  out_count := 0;
  port_open := false;
  undefine port_queue;
end;

-- Buffer manager hands out a pointer
rule "allocation"
  free_count > 0 & to_source.count < 1
==>
var m : Message;
begin
  undefine m;
  m.kind := ALLOC;
  m.p := free_list[0];
  for i : 0..CELLS-2 do
    if i + 1 < free_count then
      free_list[i] := free_list[i + 1];
    endif;
  endfor;
  free_count := free_count - 1;
  undefine free_list[free_count];
  Send(to_source, m);
endrule;

-- Packet buffer writes the cell and enqueues it
ruleset q : Queue; cells : Length do
  rule "enqueue"
    to_source.count > 0 & to_scheduler.count < 1
    & (remaining[q] = 0 | cells = 1)
  ==>
  var m : Message;
  begin
    m := to_source.slot[0];
    switch m.kind
      case ALLOC:
        m.kind := ENQUEUE;
        m.q := q;
        m.cells := cells;
        m.meta.sop := remaining[q] = 0;
        if remaining[q] = 0 then
          remaining[q] := cells - 1;
        else
          remaining[q] := remaining[q] - 1;
        endif;
        m.meta.eop := remaining[q] = 0;
        Drop(to_source);
        Send(to_scheduler, m);
      else
        error "packet buffer got an unexpected message";
    endswitch;
  endrule;
endruleset;

-- Scheduler takes an enqueue
rule "scheduler enqueue"
  to_scheduler.count > 0 & from_scheduler.count < DEPTH
==>
var m : Message; out : Message; q : Queue; admit : boolean; c : Cell;
begin
  m := to_scheduler.slot[0];
  switch m.kind
    case ENQUEUE:
      q := m.q;
      if m.meta.sop then
        admit := depth[q] + m.cells <= FreeSeen();
        dropping[q] := !admit;
      else
        admit := !dropping[q];
      endif;
      if m.meta.eop then
        dropping[q] := false;
      endif;
      undefine out;
      c.p := m.p;
      c.meta := m.meta;
      if !admit then
        out.kind := DROP;
        out.p := m.p;
        Send(from_scheduler, out);
      else
        ExpectPush(q, c);
        if depth[q] = 0 then
          switch state[q]
            case EMPTY:
              state[q] := READY;
            case WAIT_DISCARD:
              cover "enqueue while a discarded return is due" true;
            else
              error "enqueue found an empty queue in a wrong state";
          endswitch;
          head[q] := c;
        else
          out.kind := LINK_WRITE;
          out.p := tail[q];
          out.next := m.p;
          out.meta := m.meta;
          Send(from_scheduler, out);
          -- Record the write in the tracker as it leaves the scheduler
          assert !tracker[TRACKER_SLOTS-1].valid "hazard tracker overflow";
          for i := TRACKER_SLOTS-1 to 1 by -1 do
            tracker[i] := tracker[i - 1];
          endfor;
          tracker[0].valid := true;
          tracker[0].addr := tail[q];
          tracker[0].next := m.p;
          tracker[0].meta := m.meta;
          tracker[0].applied := false;
          tracker[0].reads_before := 0;
        endif;
        depth[q] := depth[q] + 1;
        tail[q] := m.p;
      endif;
      Drop(to_scheduler);
    else
      error "scheduler got an unexpected message from the front end";
  endswitch;
endrule;

-- Port grants a queue, issues the link read and queues the dequeue
ruleset q : Queue do
  rule "grant"
    state[q] = READY & (!locked | lock_queue = q)
    & out_count < OUT_DEPTH & from_port.count < DEPTH
  ==>
  var m : Message;
  begin
    ExpectCheck(q, head[q]);
    ExpectPop(q);
    undefine m;
    m.kind := LINK_READ;
    m.q := q;
    m.p := head[q].p;
    Send(from_port, m);
    out_fifo[out_count].q := q;
    out_fifo[out_count].cell := head[q];
    out_fifo[out_count].returned := !HOLD_FOR_RETURN;
    out_count := out_count + 1;
    if head[q].meta.eop then
      locked := false;
      undefine lock_queue;
    else
      locked := true;
      lock_queue := q;
    endif;
    depth[q] := depth[q] - 1;
    if depth[q] = 0 then
      state[q] := WAIT_DISCARD;
      undefine tail[q];
    else
      state[q] := WAIT_HEAD;
    endif;
    undefine head[q];
  endrule;
endruleset;

-- Dequeue transfer frees the pointer
rule "dequeue transfer"
  out_count > 0 & out_fifo[0].returned & from_port.count < DEPTH
==>
var m : Message; c : Cell; q : Queue;
begin
  c := out_fifo[0].cell;
  q := out_fifo[0].q;
  if port_open then
    assert q = port_queue "packets interleaved on the port";
    assert !c.meta.sop "start of packet inside an open packet";
  else
    assert c.meta.sop "packet does not start with sop";
  endif;
  port_open := !c.meta.eop;
  if port_open then
    port_queue := q;
  else
    undefine port_queue;
  endif;
  for i : 0..OUT_DEPTH-2 do
    if i + 1 < out_count then
      out_fifo[i] := out_fifo[i + 1];
    endif;
  endfor;
  out_count := out_count - 1;
  undefine out_fifo[out_count];
  undefine m;
  m.kind := FREE;
  m.p := c.p;
  Send(from_port, m);
endrule;

-- Buffer manager serves the scheduler side
rule "buffer manager, scheduler side"
  from_scheduler.count > 0
==>
var m : Message; e : 0..TRACKER_SLOTS;
begin
  m := from_scheduler.slot[0];
  Drop(from_scheduler);
  switch m.kind
    case LINK_WRITE:
      link[m.p].next := m.next;
      link[m.p].meta := m.meta;
      -- Mark the oldest open tracker entry for this address
      e := TRACKER_SLOTS;
      for i : 0..TRACKER_SLOTS-1 do
        if tracker[i].valid & !tracker[i].applied & tracker[i].addr = m.p then
          e := i;
        endif;
      endfor;
      assert e < TRACKER_SLOTS "link write the tracker never saw";
      tracker[e].applied := true;
      tracker[e].reads_before := to_tracker.count;
      TrackerRetire();
    case DROP:
      FreePush(m.p);
    else
      error "buffer manager got an unexpected message from the scheduler";
  endswitch;
endrule;

-- Buffer manager serves the port side
ruleset n : Ptr; sop : boolean; eop : boolean; garbled : boolean do
  rule "buffer manager, port side"
    from_port.count > 0
    & (from_port.slot[0].kind != LINK_READ | to_tracker.count < DEPTH)
    & (garbled | (!sop & !eop))
    & (!garbled | (from_port.slot[0].kind = LINK_READ & Pending(from_port.slot[0].p)))
  ==>
  var m : Message; r : Message;
  begin
    m := from_port.slot[0];
    switch m.kind
      case LINK_READ:
        r := m;
        r.kind := HEAD_RETURN;
        -- A write still in flight to the word makes the read unknown.
        if Pending(m.p) & garbled then
          cover "link read meets a link write in flight" true;
          r.known := true;
          r.next := n;
          r.meta.sop := sop;
          r.meta.eop := eop;
        elsif isundefined(link[m.p].next) then
          r.known := false;
        else
          r.known := true;
          r.next := link[m.p].next;
          r.meta := link[m.p].meta;
        endif;
        Drop(from_port);
        Send(to_tracker, r);
      case FREE:
        Drop(from_port);
        FreePush(m.p);
      else
        error "buffer manager got an unexpected message from the port";
    endswitch;
  endrule;
endruleset;

-- Hazard tracker forwards the return to the scheduler
rule "head return"
  to_tracker.count > 0
==>
var m : Message; q : Queue; hit : boolean; c : Cell;
begin
  m := to_tracker.slot[0];
  Drop(to_tracker);
  switch m.kind
    case HEAD_RETURN:
      hit := false;
      for i := TRACKER_SLOTS-1 to 0 by -1 do
        if tracker[i].valid & tracker[i].addr = m.p then
          hit := true;
          m.next := tracker[i].next;
          m.meta := tracker[i].meta;
          m.known := true;
        endif;
      endfor;
      if hit then
        cover "tracker forwards a next head" true;
      endif;

      -- Retire entries every earlier read has now passed
      for i : 0..TRACKER_SLOTS-1 do
        if tracker[i].valid & tracker[i].applied & tracker[i].reads_before > 0 then
          tracker[i].reads_before := tracker[i].reads_before - 1;
        endif;
      endfor;
      TrackerRetire();

      -- Release the dequeue held for this return
      for i : 0..OUT_DEPTH-1 do
        if i < out_count then
          if out_fifo[i].cell.p = m.p then
            out_fifo[i].returned := true;
          endif;
        endif;
      endfor;

      q := m.q;
      switch state[q]
        case WAIT_HEAD:
          assert m.known "unknown link data used as next head";
          c.p := m.next;
          c.meta := m.meta;
          ExpectCheck(q, c);
          head[q] := c;
          state[q] := READY;
        case WAIT_DISCARD:
          cover "return discarded" true;
          if depth[q] > 0 then
            state[q] := READY;
          else
            state[q] := EMPTY;
          endif;
        else
          error "head return that no queue expects";
      endswitch;
    else
      error "scheduler got an unexpected message from the tracker";
  endswitch;
endrule;

invariant "every pointer has exactly one owner"
  forall p : Ptr do Outstanding(p) = 1 endforall;

invariant "depth matches the cells enqueued and not granted"
  forall q : Queue do depth[q] = expected_count[q] endforall;

invariant "a ready queue holds its oldest cell"
  forall q : Queue do
    state[q] = READY -> (expected_count[q] > 0 & head[q] = expected[q][0])
  endforall;

liveness "the slice can always drain to idle"
  Idle();
