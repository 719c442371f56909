-- Queue pipeline, cycle by cycle

const
  CELLS : 4;
  QUEUES : 2;
  MAX_PACKET : 2;
  DELAY_STAGES : 4;
  OUT_DEPTH : 2;
  TRACKER_SLOTS : 4;

  -- Set to false to drop the hazard tracker and see the stale-head trace.
  TRACKER_ON : true;

type
  Ptr : scalarset(CELLS);
  Queue : 0..QUEUES-1;
  QueueChoice : 0..QUEUES;
  Count : 0..CELLS;
  Length : 1..MAX_PACKET;

  Meta : record
    sop : boolean;
    eop : boolean;
  end;

  Cell : record
    p : Ptr;
    meta : Meta;
  end;

  LinkData : record
    next : Ptr;
    meta : Meta;
  end;

  EnqueueStage : record
    valid : boolean;
    q : Queue;
    cell : Cell;
    cells : Length;
    tail_known : boolean;
    tail : Ptr;
  end;

  LinkWrite : record
    valid : boolean;
    addr : Ptr;
    data : LinkData;
  end;

  ReadStage : record
    valid : boolean;
    q : Queue;
    p : Ptr;
    known : boolean;
    pending : boolean;
    collision : boolean;
    uncorrectable : boolean;
    data : LinkData;
  end;

  Granted : record
    valid : boolean;
    q : Queue;
    cell : Cell;
  end;

  Candidate : record
    valid : boolean;
    q : Queue;
    cell : Cell;
    returning : boolean;
  end;

var
  -- buffer manager
  free_list : array [0..CELLS-1] of Ptr;
  free_count : Count;
  alloc : record valid : boolean; p : Ptr; end;
  link : array [Ptr] of LinkData;
  read_pipe : array [2..4] of ReadStage;

  -- packet buffer
  remaining : array [Queue] of 0..MAX_PACKET-1;

  -- enqueue pipeline
  enq_in : EnqueueStage;
  enq_read : EnqueueStage;
  tail : array [Queue] of Ptr;
  tail_forward : record valid : boolean; q : Queue; p : Ptr; end;
  link_write : LinkWrite;
  tracker : array [0..TRACKER_SLOTS-1] of LinkWrite;

  -- queue state
  depth : array [Queue] of Count;
  dropping : array [Queue] of boolean;
  head_valid : array [Queue] of boolean;
  head : array [Queue] of Cell;
  in_flight : array [Queue] of boolean;
  expect_next : array [Queue] of boolean;
  locked : boolean;
  lock_queue : Queue;

  -- port
  candidate : Candidate;
  grant : Granted;
  delay_line : array [1..DELAY_STAGES] of Granted;
  out_fifo : array [0..OUT_DEPTH-1] of Granted;
  out_count : 0..OUT_DEPTH;

  -- scoreboard
  expected : array [Queue] of array [0..CELLS-1] of Cell;
  expected_count : array [Queue] of Count;
  port_open : boolean;
  port_queue : Queue;

-- Free list
procedure FreePush(p : Ptr);
begin
  assert free_count < CELLS "free list overflow";
  free_list[free_count] := p;
  free_count := free_count + 1;
  undefine link[p];
end;

-- Scoreboard
procedure ExpectPush(q : Queue; c : Cell);
begin
  assert expected_count[q] < CELLS "scoreboard overflow";
  expected[q][expected_count[q]] := c;
  expected_count[q] := expected_count[q] + 1;
end;

procedure ExpectCheck(q : Queue; c : Cell);
begin
  assert expected_count[q] > 0 "cell for an empty queue";
  assert expected[q][0].p = c.p "cell is not the one enqueued (FIFO order)";
  assert expected[q][0].meta = c.meta "cell metadata differs from the enqueue";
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

function DelayCount() : 0..DELAY_STAGES;
var n : 0..DELAY_STAGES;
begin
  n := 0;
  for i : 1..DELAY_STAGES do
    if delay_line[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Returned next head, after the hazard tracker
function TrackerHit(p : Ptr) : boolean;
begin
  return TRACKER_ON & exists i : 0..TRACKER_SLOTS-1 do tracker[i].valid & tracker[i].addr = p endexists;
end;

function TrackerData(p : Ptr) : LinkData;
begin
  for i : 0..TRACKER_SLOTS-1 do
    if tracker[i].valid & tracker[i].addr = p then
      return tracker[i].data;
    endif;
  endfor;
  error "tracker has no entry";
end;

function Idle() : boolean;
begin
  return free_count + (alloc.valid ? 1 : 0) = CELLS
    & forall q : Queue do depth[q] = 0 & !in_flight[q] & remaining[q] = 0 endforall
    & !enq_in.valid & !enq_read.valid & !link_write.valid & !grant.valid & out_count = 0
    & forall i : 2..4 do !read_pipe[i].valid endforall;
end;

startstate
begin
  free_count := 0;
  for p : Ptr do
    FreePush(p);
  endfor;
  alloc.valid := false;
  undefine alloc.p;
  for p : Ptr do
    undefine link[p];
  endfor;
  for i : 2..4 do
    undefine read_pipe[i];
    read_pipe[i].valid := false;
  endfor;

  undefine enq_in;
  enq_in.valid := false;
  undefine enq_read;
  enq_read.valid := false;
  undefine tail_forward;
  tail_forward.valid := false;
  undefine link_write;
  link_write.valid := false;
  for i : 0..TRACKER_SLOTS-1 do
    undefine tracker[i];
    tracker[i].valid := false;
  endfor;

  for q : Queue do
    remaining[q] := 0;
    undefine tail[q];
    depth[q] := 0;
    dropping[q] := false;
    head_valid[q] := false;
    undefine head[q];
    in_flight[q] := false;
    expect_next[q] := false;
    undefine expected[q];
    expected_count[q] := 0;
  endfor;
  locked := false;
  undefine lock_queue;

  undefine candidate;
  candidate.valid := false;
  undefine grant;
  grant.valid := false;
  for i : 1..DELAY_STAGES do
    undefine delay_line[i];
    delay_line[i].valid := false;
  endfor;
  undefine out_fifo;
  out_count := 0;
  port_open := false;
  undefine port_queue;
end;

-- Unknown link data takes any value
ruleset n : Ptr; sop : boolean; eop : boolean; uncorrectable : boolean do
  rule "unknown link data"
    read_pipe[2].valid & read_pipe[2].pending & (read_pipe[2].collision | !uncorrectable)
  ==>
  begin
    read_pipe[2].data.next := n;
    read_pipe[2].data.meta.sop := sop;
    read_pipe[2].data.meta.eop := eop;
    read_pipe[2].uncorrectable := uncorrectable;
    read_pipe[2].pending := false;
  endrule;
endruleset;

-- One clock edge
-- Choice QUEUES means no enqueue, or no candidate.
ruleset enq_choice : QueueChoice; cells : Length; pick_choice : QueueChoice; deq_ready : boolean do
  rule "clock"
    !(read_pipe[2].valid & read_pipe[2].pending)
    & (enq_choice = QUEUES
       ? cells = 1
       : alloc.valid & (remaining[enq_choice] = 0 | cells = 1))
  ==>
  var
    g : Granted;
    c : Candidate;
    r : ReadStage;
    slot : LinkWrite;
    write_old : LinkWrite;
    e1 : EnqueueStage;
    e2 : EnqueueStage;
    forward : boolean;
    forward_q : Queue;
    forward_p : Ptr;
    free_seen : Count;
    next_cand : Candidate;
    next_grant : Granted;
    next_head : Cell;
    data : LinkData;
    eligible : boolean;
    room : boolean;
    admit : boolean;
    d : Count;
    old_tail : Ptr;
    sample : ReadStage;
    tail_written : boolean;
    new_cell : Cell;
    popped : Ptr;
    have_pop : boolean;
    out : Granted;
    enq_go : boolean;
    enq_q : Queue;
    pick_go : boolean;
    pick_q : Queue;
  begin
    enq_go := enq_choice != QUEUES;
    if enq_go then
      enq_q := enq_choice;
    endif;
    pick_go := pick_choice != QUEUES;
    if pick_go then
      pick_q := pick_choice;
    endif;

    g := grant;
    c := candidate;
    r := read_pipe[4];
    slot := tracker[0];
    write_old := link_write;
    e1 := enq_in;
    e2 := enq_read;
    forward := tail_forward.valid;
    if forward then
      forward_q := tail_forward.q;
      forward_p := tail_forward.p;
    endif;
    free_seen := free_count;
    if alloc.valid then
      free_seen := free_seen + 1;
    endif;
    room := out_count + DelayCount() + 1 <= OUT_DEPTH;

    -- Take the next free pointer off the list
    have_pop := false;
    if (!alloc.valid | enq_go) & free_count > 0 then
      have_pop := true;
      popped := free_list[0];
      for i : 0..CELLS-2 do
        if i + 1 < free_count then
          free_list[i] := free_list[i + 1];
        endif;
      endfor;
      free_count := free_count - 1;
      undefine free_list[free_count];
    endif;

    -- Resolve the returning head (edge 5)
    if r.valid then
      assert in_flight[r.q] "return for a queue that is not in flight";
      if expect_next[r.q] then
        if TrackerHit(r.p) then
          data := TrackerData(r.p);
          cover "tracker forwards a next head" true;
        else
          assert r.known "stale link word used as next head";
          assert !r.uncorrectable "uncorrectable link word used as next head";
          data := r.data;
        endif;
        next_head.p := data.next;
        next_head.meta := data.meta;
      else
        cover "return discarded" true;
      endif;
    endif;

    -- Select the candidate for the next edge
    undefine next_cand;
    next_cand.valid := false;
    if pick_go & !g.valid & (!locked | lock_queue = pick_q) then
      if r.valid & r.q = pick_q then
        if expect_next[pick_q] then
          next_cand.valid := true;
          next_cand.q := pick_q;
          next_cand.cell := next_head;
          next_cand.returning := true;
        elsif head_valid[pick_q] then
          next_cand.valid := true;
          next_cand.q := pick_q;
          next_cand.cell := head[pick_q];
          next_cand.returning := false;
        endif;
      elsif head_valid[pick_q] & !in_flight[pick_q] then
        next_cand.valid := true;
        next_cand.q := pick_q;
        next_cand.cell := head[pick_q];
        next_cand.returning := false;
      endif;
    endif;

    -- Grant the candidate
    undefine next_grant;
    next_grant.valid := false;
    if c.valid & !g.valid & room then
      assert !in_flight[c.q] "grant of a queue whose head is in flight";
      next_grant.valid := true;
      next_grant.q := c.q;
      next_grant.cell := c.cell;
      if c.returning then
        cover "returning head granted at once" true;
      endif;
    endif;
    if c.valid & !g.valid & !room then
      cover "grant held for output room" true;
    endif;

    -- Complete the dequeue transfer and free its pointer
    if out_count > 0 & deq_ready then
      out := out_fifo[0];
      if port_open then
        assert out.q = port_queue "packets interleaved on the port";
        assert !out.cell.meta.sop "start of packet inside an open packet";
      else
        assert out.cell.meta.sop "packet does not start with sop";
      endif;
      port_open := !out.cell.meta.eop;
      if port_open then
        port_queue := out.q;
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
      FreePush(out.cell.p);
    endif;

    -- Shift the delay line into the output FIFO
    if delay_line[DELAY_STAGES].valid then
      assert out_count < OUT_DEPTH "output FIFO overflow";
      out_fifo[out_count] := delay_line[DELAY_STAGES];
      out_count := out_count + 1;
    endif;
    for i := DELAY_STAGES to 2 by -1 do
      delay_line[i] := delay_line[i - 1];
    endfor;
    delay_line[1] := g;

    -- Load the head flops from the return
    if r.valid then
      if expect_next[r.q] then
        assert !head_valid[r.q] "head flops loaded twice";
        ExpectCheck(r.q, next_head);
        head[r.q] := next_head;
        head_valid[r.q] := true;
      endif;
      in_flight[r.q] := false;
      expect_next[r.q] := false;
    endif;

    -- Sample the link read (edge 2)
    read_pipe[4] := read_pipe[3];
    read_pipe[3] := read_pipe[2];
    undefine sample;
    sample.valid := false;
    if g.valid then
      sample.valid := true;
      sample.q := g.q;
      sample.p := g.cell.p;
      sample.collision := slot.valid & slot.addr = g.cell.p;
      sample.uncorrectable := false;
      sample.pending := false;
      if sample.collision then
        cover "link read meets link write on one edge" true;
        sample.known := false;
      elsif isundefined(link[g.cell.p].next) then
        sample.known := false;
      else
        sample.known := true;
        sample.data := link[g.cell.p];
      endif;
      -- Keep the value only for a next head the queue expects.
      if depth[g.q] > 1 then
        sample.pending := !sample.known;
      else
        sample.known := false;
        undefine sample.data;
      endif;
    endif;
    read_pipe[2] := sample;

    -- Write the link macro and age the tracker
    if slot.valid then
      link[slot.addr] := slot.data;
    endif;
    for i := TRACKER_SLOTS-1 to 1 by -1 do
      tracker[i] := tracker[i - 1];
    endfor;
    tracker[0] := write_old;

    -- Apply the grant (edge 2)
    if g.valid then
      assert !in_flight[g.q] "grant applied to a queue in flight";
      assert head_valid[g.q] "grant without a known head";
      ExpectCheck(g.q, g.cell);
      ExpectPop(g.q);
      assert depth[g.q] > 0 "grant of an empty queue";
      expect_next[g.q] := depth[g.q] > 1;
      depth[g.q] := depth[g.q] - 1;
      in_flight[g.q] := true;
      head_valid[g.q] := false;
      undefine link[g.cell.p];
      undefine head[g.q];
      if depth[g.q] = 0 then
        undefine tail[g.q];
      endif;
      if g.cell.meta.eop then
        locked := false;
        undefine lock_queue;
      else
        locked := true;
        lock_queue := g.q;
      endif;
    endif;

    -- Sample the tail word for the stage behind
    undefine link_write;
    link_write.valid := false;
    tail_written := false;
    if e1.valid then
      e1.tail_known := !isundefined(tail[e1.q]);
      if e1.tail_known then
        e1.tail := tail[e1.q];
      endif;
    endif;

    -- Admit and link the enqueue (update stage)
    undefine tail_forward;
    tail_forward.valid := false;
    if e2.valid then
      d := depth[e2.q];
      if e2.cell.meta.sop then
        admit := d + e2.cells <= free_seen;
        dropping[e2.q] := !admit;
      else
        admit := !dropping[e2.q];
      endif;
      if g.valid & g.q = e2.q then
        cover "grant and enqueue on one queue in one cycle" true;
      endif;

      if admit then
        ExpectPush(e2.q, e2.cell);
        if d = 0 then
          assert !expect_next[e2.q] "empty queue expects a next head";
          head[e2.q] := e2.cell;
          head_valid[e2.q] := true;
          if in_flight[e2.q] then
            cover "enqueue while a discarded return is due" true;
          endif;
        else
          if forward & forward_q = e2.q then
            old_tail := forward_p;
            cover "tail forwarded to a back-to-back enqueue" true;
          else
            assert e2.tail_known "stale tail word used";
            old_tail := e2.tail;
          endif;
          link_write.valid := true;
          link_write.addr := old_tail;
          link_write.data.next := e2.cell.p;
          link_write.data.meta := e2.cell.meta;
        endif;
        depth[e2.q] := d + 1;
        tail[e2.q] := e2.cell.p;
        tail_written := true;
        tail_forward.valid := true;
        tail_forward.q := e2.q;
        tail_forward.p := e2.cell.p;
      else
        cover "cell dropped" true;
        FreePush(e2.cell.p);
      endif;
      if e2.cell.meta.eop then
        dropping[e2.q] := false;
      endif;
    endif;

    -- A tail read on the write edge returns unknown bits
    if e1.valid & tail_written then
      if e1.q = e2.q then
        e1.tail_known := false;
        undefine e1.tail;
      endif;
    endif;
    if e1.valid & !e1.tail_known then
      undefine e1.tail;
    endif;
    enq_read := e1;

    -- Register the new enqueue
    undefine enq_in;
    enq_in.valid := false;
    if enq_go then
      new_cell.p := alloc.p;
      new_cell.meta.sop := remaining[enq_q] = 0;
      if remaining[enq_q] = 0 then
        remaining[enq_q] := cells - 1;
      else
        remaining[enq_q] := remaining[enq_q] - 1;
      endif;
      new_cell.meta.eop := remaining[enq_q] = 0;
      enq_in.valid := true;
      enq_in.q := enq_q;
      enq_in.cell := new_cell;
      enq_in.cells := cells;
      alloc.valid := false;
      undefine alloc.p;
    endif;

    -- Present the next allocation
    if have_pop then
      alloc.valid := true;
      alloc.p := popped;
    endif;

    candidate := next_cand;
    grant := next_grant;
  endrule;
endruleset;

-- Pointer ownership
function Owners(p : Ptr) : 0..16;
var n : 0..16;
begin
  n := 0;
  for i : 0..CELLS-1 do
    if i < free_count then
      if free_list[i] = p then
        n := n + 1;
      endif;
    endif;
  endfor;
  if alloc.valid then
    if alloc.p = p then
      n := n + 1;
    endif;
  endif;
  if enq_in.valid then
    if enq_in.cell.p = p then
      n := n + 1;
    endif;
  endif;
  if enq_read.valid then
    if enq_read.cell.p = p then
      n := n + 1;
    endif;
  endif;
  for q : Queue do
    for i : 0..CELLS-1 do
      if i < expected_count[q] then
        if expected[q][i].p = p then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  for i : 1..DELAY_STAGES do
    if delay_line[i].valid then
      if delay_line[i].cell.p = p then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i : 0..OUT_DEPTH-1 do
    if i < out_count then
      if out_fifo[i].cell.p = p then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function Outstanding() : 0..16;
var n : 0..16;
begin
  n := out_count + DelayCount();
  for q : Queue do
    n := n + expected_count[q];
  endfor;
  if enq_in.valid then
    n := n + 1;
  endif;
  if enq_read.valid then
    n := n + 1;
  endif;
  return n;
end;

invariant "every pointer has exactly one owner"
  forall p : Ptr do Owners(p) = 1 endforall;

invariant "free count matches the pointers not handed out"
  free_count + (alloc.valid ? 1 : 0) + Outstanding() = CELLS;

invariant "depth matches the cells enqueued and not granted"
  forall q : Queue do depth[q] = expected_count[q] endforall;

invariant "head flops hold the oldest cell"
  forall q : Queue do
    head_valid[q] -> (expected_count[q] > 0 & head[q] = expected[q][0])
  endforall;

invariant "no queue is in flight twice on the port"
  forall q : Queue do
    in_flight[q] -> !(grant.valid & grant.q = q)
  endforall;

liveness "the slice can always drain to idle"
  Idle();
