-- HCU message model

const
  QUOTA: 2;
  QUEUES: 4;
  ENTRIES: 8;
  FLITS: 2;
  FIFO_DEPTH: 1;

  -- same shape as the 7-entry queue with its VC 0 cap of 6
  COMPLETION_DEPTH: 3;
  COMPLETION_VC_CAP: 2;

  -- units, sources and ports
  UNITS: 2;
  SOURCES: 3;
  UPSTREAM: 0;
  NODE_1: 1;
  NODE_2: 2;
  LINK: 0;
  NODE: 1;
  TO_ROUTER: 0;
  TO_NODE: 1;
  NO_ENTRY: ENTRIES;

  -- blocks in the common order
  BLOCKS: 7;
  Z: 0;
  N: 1;
  X: 2;
  M1: 3;
  M2: 4;
  M3: 5;
  V: 6;

  -- injection rule
  WINDOW_NONE: 0;
  WINDOW_OWN_UNIT: 1;
  WINDOW_NEXT_UNIT: 2;
  WINDOW: WINDOW_NEXT_UNIT;
  COMMON_ORDER: true;
  PER_VC: true;
  QUOTA_CHECK: true;

  -- completion room rule
  VC_CAP: true;

  -- The quota case sends Z, N, X and M1 to M3 on VC 0. The VC case sends
  -- Z and N on VC 0 and V on VC 1, without contributions from node 2, and
  -- adds a start state in which the router holds back VC 0 credits.
  VC_CASE: false;

type
  unit_t: 1..UNITS;
  source_t: 0..SOURCES-1;
  block_t: 0..BLOCKS-1;
  flit_index_t: 0..FLITS-1;
  vc_t: 0..1;
  queue_t: 0..QUEUES-1;
  dest_t: 0..1;
  entry_index_t: 0..ENTRIES-1;
  entry_search_t: 0..ENTRIES;
  count_t: 0..3;
  value_t: 0..7;
  stamp_t: 0..3;

  flit_t: record
    block: block_t;
    flit: flit_index_t;
    vc: vc_t;
    expected: count_t;
    onward: count_t;
    value: value_t;
  end;

  fifo_t: record
    count: 0..FIFO_DEPTH;
    slot: array [0..FIFO_DEPTH-1] of flit_t;
  end;

  waiting_t: record
    flit: flit_t;
    arrival_vc: vc_t;
    stamp: stamp_t;
  end;

  completion_t: record
    count: 0..COMPLETION_DEPTH;
    slot: array [0..COMPLETION_DEPTH-1] of waiting_t;
    next_stamp: array [vc_t] of stamp_t;
    next_leave: array [vc_t] of stamp_t;
  end;

  slot_t: record
    count: count_t;
    vc: vc_t;
    drained: boolean;
    sum: value_t;
  end;

  entry_t: record
    valid: boolean;
    tag: block_t;
    opener: queue_t;
    dest: dest_t;
    expected: count_t;
    onward: count_t;
    slot: array [flit_index_t] of slot_t;
  end;

  unit_state_t: record
    fifo: array [queue_t] of fifo_t;
    entry: array [entry_index_t] of entry_t;
    freed: array [block_t] of boolean;
    completion: array [dest_t] of completion_t;
    router_credit: array [vc_t] of 0..FIFO_DEPTH;
  end;

var
  unit: array [unit_t] of unit_state_t;
  sent: array [source_t] of array [block_t] of 0..FLITS;
  source_credit: array [source_t] of array [vc_t] of 0..FIFO_DEPTH;
  delivered: array [block_t] of array [flit_index_t] of boolean;
  hold: boolean;

-- workload

function present(b: block_t): boolean;
begin
  if VC_CASE then
    return b = Z | b = N | b = V;
  endif;
  return b != V;
end;

function contributes(s: source_t; b: block_t): boolean;
begin
  if !present(b) then
    return false;
  endif;
  switch s
  case UPSTREAM:
    return b = Z | b = N | b = V;
  case NODE_1:
    return b != X;
  else
    return !VC_CASE;
  endswitch;
end;

function block_vc(b: block_t): vc_t;
begin
  if b = V then
    return 1;
  endif;
  return 0;
end;

function weight(s: source_t): value_t;
begin
  switch s
  case UPSTREAM:
    return 1;
  case NODE_1:
    return 2;
  else
    return 4;
  endswitch;
end;

function total(b: block_t): value_t;
var sum: 0..7;
begin
  sum := 0;
  for s: source_t do
    if contributes(s, b) then
      sum := sum + weight(s);
    endif;
  endfor;
  return sum;
end;

function expected_at(u: unit_t; b: block_t): count_t;
begin
  if u = 1 then
    switch b
    case Z, N, V:
      return 2;
    case X:
      return 0;
    else
      return 1;
    endswitch;
  endif;
  if b = X | VC_CASE then
    return 1;
  endif;
  return 2;
end;

-- Block X belongs to a node beyond unit 2, every other block to node 2.
function owner(b: block_t): 1..3;
begin
  if b = X then
    return 3;
  endif;
  return 2;
end;

function target_unit(s: source_t): unit_t;
begin
  if s = NODE_2 then
    return 2;
  endif;
  return 1;
end;

function target_queue(s: source_t; b: block_t): queue_t;
begin
  if s = UPSTREAM then
    return LINK * 2 + block_vc(b);
  endif;
  return NODE * 2 + block_vc(b);
end;

function onward_of(s: source_t; b: block_t): count_t;
begin
  switch s
  case UPSTREAM:
    return 0;
  case NODE_1:
    return expected_at(2, b);
  else
    if b = X then
      return 2;
    endif;
    return 0;
  endswitch;
end;

function queue_sender(u: unit_t; q: queue_t): source_t;
begin
  if q / 2 = NODE then
    if u = 1 then
      return NODE_1;
    endif;
    return NODE_2;
  endif;
  return UPSTREAM;
end;

-- injection rules

function all_delivered(b: block_t): boolean;
begin
  return !present(b) | forall f: flit_index_t do delivered[b][f] endforall;
end;

function released(s: source_t; b: block_t): boolean;
begin
  if WINDOW = WINDOW_OWN_UNIT | s = UPSTREAM then
    return unit[target_unit(s)].freed[b];
  endif;
  if s = NODE_1 then
    return unit[2].freed[b];
  endif;
  if owner(b) = 2 then
    return unit[2].freed[b];
  endif;
  return all_delivered(b);
end;

function open_blocks(s: source_t; v: vc_t): 0..BLOCKS;
var count: 0..BLOCKS;
begin
  count := 0;
  for b: block_t do
    if contributes(s, b) & (block_vc(b) = v | !PER_VC) & sent[s][b] > 0 & !released(s, b) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Without the common order, node 1 sends M1 to M3 ahead of Z and N.
function rank(s: source_t; b: block_t): 0..BLOCKS-1;
begin
  if COMMON_ORDER | s != NODE_1 then
    return b;
  endif;
  switch b
  case M1, M2, M3:
    return b - M1;
  case Z, N:
    return b + 3;
  else
    return b;
  endswitch;
end;

function order_kept(s: source_t; b: block_t): boolean;
begin
  return forall older: block_t do
    rank(s, older) >= rank(s, b) | !contributes(s, older)
    | (PER_VC & block_vc(older) != block_vc(b)) | sent[s][older] = FLITS
  endforall;
end;

function may_send(s: source_t; b: block_t): boolean;
begin
  if !contributes(s, b) | sent[s][b] = FLITS then
    return false;
  endif;
  if source_credit[s][block_vc(b)] = 0 | !order_kept(s, b) then
    return false;
  endif;
  if sent[s][b] > 0 | WINDOW = WINDOW_NONE then
    return true;
  endif;
  return open_blocks(s, block_vc(b)) < QUOTA;
end;

-- table

function find_entry(u: unit_t; b: block_t): entry_search_t;
begin
  for e: entry_index_t do
    if unit[u].entry[e].valid then
      if unit[u].entry[e].tag = b then
        return e;
      endif;
    endif;
  endfor;
  return NO_ENTRY;
end;

function free_entry(u: unit_t): entry_search_t;
begin
  for e: entry_index_t do
    if !unit[u].entry[e].valid then
      return e;
    endif;
  endfor;
  return NO_ENTRY;
end;

function opened_by(u: unit_t; q: queue_t): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_index_t do
    if unit[u].entry[e].valid then
      if unit[u].entry[e].opener = q then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function destination(u: unit_t; b: block_t): dest_t;
begin
  if owner(b) = u then
    return TO_NODE;
  endif;
  return TO_ROUTER;
end;

-- completion room

function vc0_held(u: unit_t; d: dest_t): 0..COMPLETION_DEPTH;
var count: 0..COMPLETION_DEPTH;
begin
  count := 0;
  for i: 0..COMPLETION_DEPTH-1 do
    if i < unit[u].completion[d].count then
      if unit[u].completion[d].slot[i].arrival_vc = 0 then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- Every issued flit counts as possibly last, so a flit that will not
-- complete still needs room in its queue.
function room(u: unit_t; d: dest_t; v: vc_t): boolean;
begin
  if unit[u].completion[d].count = COMPLETION_DEPTH then
    return false;
  endif;
  if VC_CAP & v = 0 then
    return vc0_held(u, d) < COMPLETION_VC_CAP;
  endif;
  return true;
end;

function head_held_by_quota(u: unit_t; q: queue_t): boolean;
var head: flit_t;
begin
  if unit[u].fifo[q].count = 0 then
    return false;
  endif;
  head := unit[u].fifo[q].slot[0];
  if find_entry(u, head.block) != NO_ENTRY | unit[u].freed[head.block] then
    return false;
  endif;
  return opened_by(u, q) = QUOTA | free_entry(u) = NO_ENTRY;
end;

function may_issue(u: unit_t; q: queue_t): boolean;
var head: flit_t; e: entry_search_t;
begin
  if unit[u].fifo[q].count = 0 then
    return false;
  endif;
  head := unit[u].fifo[q].slot[0];
  e := find_entry(u, head.block);
  if e != NO_ENTRY then
    return room(u, unit[u].entry[e].dest, head.vc);
  endif;

  -- let a flit for a freed block through, so the rule reports it
  if unit[u].freed[head.block] then
    return true;
  endif;
  if head_held_by_quota(u, q) then
    return false;
  endif;
  return room(u, destination(u, head.block), head.vc);
end;

-- buffers

procedure push_fifo(u: unit_t; q: queue_t; f: flit_t);
begin
  if unit[u].fifo[q].count = FIFO_DEPTH then
    error "flit sent without a free buffer slot";
  endif;
  unit[u].fifo[q].slot[unit[u].fifo[q].count] := f;
  unit[u].fifo[q].count := unit[u].fifo[q].count + 1;
end;

procedure pop_fifo(u: unit_t; q: queue_t);
var last: 0..FIFO_DEPTH-1;
begin
  last := unit[u].fifo[q].count - 1;
  for i: 0..FIFO_DEPTH-1 do
    if i < last then
      unit[u].fifo[q].slot[i] := unit[u].fifo[q].slot[i + 1];
    endif;
  endfor;
  undefine unit[u].fifo[q].slot[last];
  unit[u].fifo[q].count := last;
end;

procedure return_credit(u: unit_t; q: queue_t);
var v: vc_t;
begin
  v := q % 2;

  -- link credits of unit 2 go back to the router egress of unit 1
  if u = 2 & q / 2 = LINK then
    if !(hold & v = 0) then
      if unit[1].router_credit[v] = FIFO_DEPTH then
        error "router credit returned that was never used";
      endif;
      unit[1].router_credit[v] := unit[1].router_credit[v] + 1;
    endif;
    return;
  endif;

  if source_credit[queue_sender(u, q)][v] = FIFO_DEPTH then
    error "source credit returned that was never used";
  endif;
  source_credit[queue_sender(u, q)][v] := source_credit[queue_sender(u, q)][v] + 1;
end;

procedure push_completion(u: unit_t; d: dest_t; f: flit_t; arrival_vc: vc_t);
var c: 0..COMPLETION_DEPTH;
begin
  c := unit[u].completion[d].count;
  if c = COMPLETION_DEPTH then
    error "completion queue overflow";
  endif;
  unit[u].completion[d].slot[c].flit := f;
  unit[u].completion[d].slot[c].arrival_vc := arrival_vc;
  unit[u].completion[d].slot[c].stamp := unit[u].completion[d].next_stamp[f.vc];
  unit[u].completion[d].next_stamp[f.vc] := (unit[u].completion[d].next_stamp[f.vc] + 1) % 4;
  unit[u].completion[d].count := c + 1;
end;

-- sinks

procedure deliver(u: unit_t; d: dest_t; f: flit_t);
begin
  if u = 1 then
    if d = TO_NODE then
      error "unit 1 drained a block to its node";
    endif;
    push_fifo(2, LINK * 2 + f.vc, f);
    return;
  endif;

  if d = TO_NODE & owner(f.block) != 2 then
    error "foreign block drained to node 2";
  endif;
  if d = TO_ROUTER & owner(f.block) = 2 then
    error "local block of node 2 sent to the router";
  endif;
  if delivered[f.block][f.flit] then
    error "combined flit delivered twice";
  endif;
  if f.value != total(f.block) then
    error "combined sum differs from the contributions";
  endif;
  if f.vc != block_vc(f.block) then
    error "combined flit on the wrong VC";
  endif;
  if d = TO_ROUTER & f.expected != onward_of(NODE_2, f.block) then
    error "combined flit carries the wrong expected count";
  endif;
  delivered[f.block][f.flit] := true;
end;

-- end states

function everything_delivered(): boolean;
begin
  return forall b: block_t do all_delivered(b) endforall;
end;

function vc1_delivered(): boolean;
begin
  return forall b: block_t do block_vc(b) = 0 | all_delivered(b) endforall;
end;

function quiet(): boolean;
begin
  return forall u: unit_t do
      (forall q: queue_t do unit[u].fifo[q].count = 0 endforall)
    & (forall e: entry_index_t do !unit[u].entry[e].valid endforall)
    & (forall d: dest_t do unit[u].completion[d].count = 0 endforall)
  endforall
  & (forall v: vc_t do unit[1].router_credit[v] = FIFO_DEPTH endforall)
  & (forall s: source_t do forall v: vc_t do source_credit[s][v] = FIFO_DEPTH endforall endforall);
end;

-- start

ruleset held: boolean do
  startstate "reset"
  begin
    hold := held & VC_CASE;
    for u: unit_t do
      for q: queue_t do
        unit[u].fifo[q].count := 0;
        undefine unit[u].fifo[q].slot;
      endfor;
      for e: entry_index_t do
        undefine unit[u].entry[e];
        unit[u].entry[e].valid := false;
      endfor;
      for b: block_t do
        unit[u].freed[b] := false;
      endfor;
      for d: dest_t do
        unit[u].completion[d].count := 0;
        undefine unit[u].completion[d].slot;
        for v: vc_t do
          unit[u].completion[d].next_stamp[v] := 0;
          unit[u].completion[d].next_leave[v] := 0;
        endfor;
      endfor;
      for v: vc_t do
        unit[u].router_credit[v] := FIFO_DEPTH;
      endfor;
    endfor;
    for s: source_t do
      for b: block_t do
        sent[s][b] := 0;
      endfor;
      for v: vc_t do
        source_credit[s][v] := FIFO_DEPTH;
      endfor;
    endfor;
    for b: block_t do
      for f: flit_index_t do
        delivered[b][f] := false;
      endfor;
    endfor;
  endstartstate;
endruleset;

-- senders

ruleset s: source_t; b: block_t do
  rule "send contribution"
    may_send(s, b)
  ==>
  var f: flit_t;
  begin
    f.block := b;
    f.flit := sent[s][b];
    f.vc := block_vc(b);
    f.expected := expected_at(target_unit(s), b);
    f.onward := onward_of(s, b);
    f.value := weight(s);
    source_credit[s][f.vc] := source_credit[s][f.vc] - 1;
    sent[s][b] := sent[s][b] + 1;
    push_fifo(target_unit(s), target_queue(s, b), f);
  endrule;
endruleset;

-- stage A to W as one step

ruleset u: unit_t; q: queue_t do
  rule "issue head flit"
    may_issue(u, q)
  ==>
  var head: flit_t; e: entry_search_t; out: flit_t; sum: 0..15;
  begin
    head := unit[u].fifo[q].slot[0];

    -- check the header
    if head.expected = 0 then
      error "charge flit with expected count 0";
    endif;
    if unit[u].freed[head.block] then
      error "contribution for a block whose entry was already freed";
    endif;

    -- hit or open the lowest free entry
    e := find_entry(u, head.block);
    if e = NO_ENTRY then
      e := free_entry(u);
      undefine unit[u].entry[e];
      unit[u].entry[e].valid := true;
      unit[u].entry[e].tag := head.block;
      unit[u].entry[e].opener := q;
      unit[u].entry[e].dest := destination(u, head.block);
      unit[u].entry[e].expected := head.expected;
      unit[u].entry[e].onward := 0;
      for f: flit_index_t do
        unit[u].entry[e].slot[f].count := 0;
        unit[u].entry[e].slot[f].drained := false;
      endfor;
    endif;

    alias entry: unit[u].entry[e] do
    alias slot: unit[u].entry[e].slot[head.flit] do
      if head.expected != entry.expected then
        error "expected count differs from the entry";
      endif;
      if slot.drained then
        error "contribution to a completed flit slot";
      endif;
      if q / 2 = NODE then
        entry.onward := head.onward;
      endif;

      -- accumulate
      if slot.count = 0 then
        slot.sum := head.value;
        slot.vc := head.vc;
      else
        sum := slot.sum + head.value;
        slot.sum := sum % 8;
        if head.vc = 1 then
          slot.vc := 1;
        endif;
      endif;
      slot.count := slot.count + 1;

      -- drain a completed slot
      if slot.count = entry.expected then
        if entry.dest = TO_ROUTER & entry.onward = 0 then
          error "combined flit for the router with expected count 0";
        endif;
        out.block := head.block;
        out.flit := head.flit;
        out.vc := slot.vc;
        out.expected := entry.onward;
        out.onward := 0;
        out.value := slot.sum;
        if u = 1 then
          push_completion(u, entry.dest, out, head.vc);
        else
          deliver(u, entry.dest, out);
        endif;
        undefine slot;
        slot.drained := true;
      endif;

      -- free the entry once every slot drained
      if forall f: flit_index_t do entry.slot[f].drained endforall then
        undefine entry;
        entry.valid := false;
        unit[u].freed[head.block] := true;
      endif;
    endalias;
    endalias;

    pop_fifo(u, q);
    return_credit(u, q);
  endrule;
endruleset;

-- egress

function egress_credit(u: unit_t; d: dest_t; v: vc_t): boolean;
begin
  if u = 1 & d = TO_ROUTER then
    return unit[1].router_credit[v] > 0;
  endif;
  return true;
end;

function oldest_ready(u: unit_t; d: dest_t): 0..COMPLETION_DEPTH;
begin
  for i: 0..COMPLETION_DEPTH-1 do
    if i < unit[u].completion[d].count then
      if egress_credit(u, d, unit[u].completion[d].slot[i].flit.vc) then
        return i;
      endif;
    endif;
  endfor;
  return COMPLETION_DEPTH;
end;

ruleset u: unit_t; d: dest_t do
  rule "send combined flit"
    oldest_ready(u, d) < COMPLETION_DEPTH
  ==>
  var i: 0..COMPLETION_DEPTH-1; last: 0..COMPLETION_DEPTH-1; f: flit_t; v: vc_t;
  begin
    i := oldest_ready(u, d);
    f := unit[u].completion[d].slot[i].flit;
    v := f.vc;

    -- check completion order per VC
    if unit[u].completion[d].slot[i].stamp != unit[u].completion[d].next_leave[v] then
      error "combined flit left ahead of an older flit of its VC";
    endif;
    unit[u].completion[d].next_leave[v] := (unit[u].completion[d].next_leave[v] + 1) % 4;

    -- remove from the queue
    last := unit[u].completion[d].count - 1;
    for k: 0..COMPLETION_DEPTH-2 do
      if k >= i & k < last then
        unit[u].completion[d].slot[k] := unit[u].completion[d].slot[k + 1];
      endif;
    endfor;
    undefine unit[u].completion[d].slot[last];
    unit[u].completion[d].count := last;

    if u = 1 & d = TO_ROUTER then
      unit[1].router_credit[v] := unit[1].router_credit[v] - 1;
    endif;
    deliver(u, d, f);
  endrule;
endruleset;

-- Keep finished states from counting as deadlocks. With the router
-- holding VC 0, only VC 1 must get through.
rule "finished"
  everything_delivered() | (hold & vc1_delivered())
==>
begin
endrule;

-- properties

invariant "one entry per tag"
  forall u: unit_t do
    forall e1: entry_index_t do
      forall e2: entry_index_t do
        e1 = e2 | !unit[u].entry[e1].valid | !unit[u].entry[e2].valid
        | unit[u].entry[e1].tag != unit[u].entry[e2].tag
      endforall
    endforall
  endforall;

invariant "freed blocks stay closed"
  forall u: unit_t do
    forall e: entry_index_t do
      !unit[u].entry[e].valid | !unit[u].freed[unit[u].entry[e].tag]
    endforall
  endforall;

invariant "quota never holds a head"
  !QUOTA_CHECK
  | forall u: unit_t do forall q: queue_t do !head_held_by_quota(u, q) endforall endforall;

invariant "nothing left behind"
  hold | !everything_delivered() | quiet();
