-- HCU accumulate pipeline model

const
  ENTRIES: 2;
  TAGS: 3;
  FLITS: 2;
  NO_ENTRY: ENTRIES;

  -- Tag 0 blocks take 1 to 3 contributions per slot, the others 1, to
  -- keep the run short.
  EXPECT_MAX: 3;
  OTHER_EXPECT_MAX: 1;

  -- One-bit values are enough, because a wrong operand differs from the
  -- right one by at least one contribution, and that contribution can be 1.
  VALUE_MOD: 2;

  -- Only flit 0 of tag 0 carries numbers. Every other contribution is an
  -- undefined value, so the adder of an observed flit that takes a sum of
  -- any other word reads an undefined value and fails. Tags and flit slots
  -- are symmetric in the design, so one observed slot covers them all.
  OBSERVED_TAG: 0;
  OBSERVED_FLIT: 0;

  -- 16 lanes take a flit in one pass, 8 lanes in two
  LANES: 16;

  -- plan features, switched off only to reproduce counterexamples
  ALLOCATION_BYPASS: true;
  DISTANCE_2: true;
  FIRST_RULE: true;
  HALF_COMPARE: true;

  -- sender rule for tag reuse, relaxed only to reproduce a counterexample
  EARLY_REUSE: false;

type
  entry_t: 0..ENTRIES-1;
  entry_search_t: 0..ENTRIES;
  tag_t: 0..TAGS-1;
  flit_t: 0..FLITS-1;
  half_t: 0..1;
  count_t: 0..EXPECT_MAX;
  value_t: 0..VALUE_MOD-1;

  stage_t: record
    valid: boolean;
    tag: tag_t;
    entry: entry_t;
    flit: flit_t;
    half: half_t;
    allocate: boolean;
    expected: count_t;
    observed: boolean;
    value: value_t;
    check: value_t;
    final: boolean;
    first: boolean;
    last: boolean;
    select_1: boolean;
    select_2: boolean;
    sum: value_t;
  end;

  slot_t: record
    count: count_t;
    drained: boolean;
  end;

  table_entry_t: record
    valid: boolean;
    tag: tag_t;
    expected: count_t;
    slot: array [flit_t] of slot_t;
  end;

  block_t: record
    active: boolean;
    expected: count_t;
    remaining: array [flit_t] of count_t;
  end;

var
  table: array [entry_t] of table_entry_t;
  memory: array [half_t] of array [entry_t] of array [flit_t] of value_t;
  read_data: value_t;
  m: stage_t;
  r: stage_t;
  x: stage_t;
  w: stage_t;
  d2: stage_t;
  second_pass: stage_t;
  block: array [tag_t] of block_t;
  observed_sum: array [half_t] of value_t;

-- common functions

function same_word(a: stage_t; b: stage_t): boolean;
begin
  if !a.valid | !b.valid then
    return false;
  endif;
  return a.entry = b.entry & a.flit = b.flit & (a.half = b.half | !HALF_COMPARE);
end;

function find_entry(t: tag_t): entry_search_t;
begin
  for e: entry_t do
    if table[e].valid then
      if table[e].tag = t then
        return e;
      endif;
    endif;
  endfor;
  return NO_ENTRY;
end;

function free_entry(): entry_search_t;
begin
  for e: entry_t do
    if !table[e].valid then
      return e;
    endif;
  endfor;
  return NO_ENTRY;
end;

function block_done(t: tag_t): boolean;
begin
  return forall f: flit_t do block[t].remaining[f] = 0 endforall;
end;

-- A sender opens a block of a tag only after the entry of the previous
-- block with that tag has left the table.
function may_offer(t: tag_t; f: flit_t; expected: count_t): boolean;
begin
  if second_pass.valid then
    return false;
  endif;
  if block[t].active then
    if expected != 1 then
      return false;
    endif;
    if block[t].remaining[f] = 0 then
      return false;
    endif;
    return find_entry(t) != NO_ENTRY | free_entry() != NO_ENTRY;
  endif;
  if expected = 0 | (t != OBSERVED_TAG & expected > OTHER_EXPECT_MAX) then
    return false;
  endif;
  if !EARLY_REUSE & exists e: entry_t do table[e].valid & table[e].tag = t endexists then
    return false;
  endif;
  return free_entry() != NO_ENTRY;
end;

-- one clock edge

procedure clock(offer: stage_t);
var
  next_m: stage_t;
  next_r: stage_t;
  next_x: stage_t;
  next_w: stage_t;
  next_d2: stage_t;
  next_table: array [entry_t] of table_entry_t;
  next_memory: array [half_t] of array [entry_t] of array [flit_t] of value_t;
  next_read: value_t;
  old: value_t;
  e: entry_search_t;
  count: count_t;
begin
  next_table := table;
  next_memory := memory;

  -- stage W: write back or drain
  if w.valid then
    if w.last != w.final then
      error "flit slot completed on the wrong contribution";
    endif;
    if w.observed then
      if w.sum != w.check then
        error "partial sum differs from the contributions";
      endif;
    endif;
    if !w.last then
      if isundefined(w.sum) then
        undefine next_memory[w.half][w.entry][w.flit];
      else
        next_memory[w.half][w.entry][w.flit] := w.sum;
      endif;
    endif;
  endif;

  -- keep only the sum for the distance-2 forward
  undefine next_d2;
  next_d2.valid := w.valid;
  if w.valid & !isundefined(w.sum) then
    next_d2.sum := w.sum;
  endif;

  -- stage X: choose the old value and add
  next_w := x;
  if x.valid then
    undefine next_w.sum;
    if x.observed then
      if x.first & FIRST_RULE then
        old := 0;
      elsif x.select_1 then
        if isundefined(w.sum) then
          error "distance-1 forward gave an unrelated sum";
        endif;
        old := w.sum;
      elsif x.select_2 & DISTANCE_2 then
        if isundefined(d2.sum) then
          error "distance-2 forward gave an unrelated sum";
        endif;
        old := d2.sum;
      else
        if isundefined(read_data) then
          error "undefined SRAM data reached the adder";
        endif;
        old := read_data;
      endif;
      next_w.sum := (old + x.value) % VALUE_MOD;
    endif;
    undefine next_w.value;
    undefine next_w.first;
    undefine next_w.select_1;
    undefine next_w.select_2;
  endif;

  -- stage R: SRAM read, undefined when the same word is written on this edge
  next_x := r;
  undefine next_read;
  if r.valid then
    if !(w.valid & !w.last & w.half = r.half & w.entry = r.entry & w.flit = r.flit) then
      if !isundefined(memory[r.half][r.entry][r.flit]) then
        next_read := memory[r.half][r.entry][r.flit];
      endif;
    endif;
  endif;

  -- stage M: arrival count, flags and forward selects
  next_r := m;
  if m.valid then
    if !ALLOCATION_BYPASS & m.allocate & m.half = 0 then
      next_table[m.entry].valid := true;
      next_table[m.entry].tag := m.tag;
      next_table[m.entry].expected := m.expected;
      for f: flit_t do
        next_table[m.entry].slot[f].count := 0;
        next_table[m.entry].slot[f].drained := false;
      endfor;
    endif;

    -- count arrivals once per flit
    if m.half = 0 then
      if !next_table[m.entry].valid | next_table[m.entry].tag != m.tag then
        error "flit reached stage M after its entry was freed";
      endif;
      alias slot: next_table[m.entry].slot[m.flit] do
        if slot.drained then
          error "contribution to a drained flit slot";
        endif;
        count := slot.count + 1;
        next_r.first := slot.count = 0;
        next_r.last := count = next_table[m.entry].expected;
        if next_r.last then
          undefine slot;
          slot.drained := true;
        else
          slot.count := count;
        endif;
      endalias;

      -- free the entry when its last slot drains
      if forall f: flit_t do next_table[m.entry].slot[f].drained endforall then
        undefine next_table[m.entry];
        next_table[m.entry].valid := false;
      endif;
    else
      next_r.first := r.first;
      next_r.last := r.last;
    endif;

    next_r.select_1 := same_word(m, r);
    next_r.select_2 := same_word(m, x);
    undefine next_r.tag;
    undefine next_r.allocate;
    undefine next_r.expected;
  endif;

  -- stage A: compare, then hit or allocate the lowest free entry
  next_m := offer;
  if second_pass.valid then
    next_m := second_pass;
    undefine second_pass;
    second_pass.valid := false;
  elsif offer.valid then
    e := find_entry(offer.tag);
    next_m.allocate := e = NO_ENTRY;
    if e = NO_ENTRY then
      e := free_entry();
      if e = NO_ENTRY then
        error "flit issued with no free entry";
      endif;
      if ALLOCATION_BYPASS then
        next_table[e].valid := true;
        next_table[e].tag := offer.tag;
        next_table[e].expected := offer.expected;
        for f: flit_t do
          next_table[e].slot[f].count := 0;
          next_table[e].slot[f].drained := false;
        endfor;
      endif;
    endif;
    next_m.entry := e;
  endif;

  table := next_table;
  memory := next_memory;
  if isundefined(next_read) then
    undefine read_data;
  else
    read_data := next_read;
  endif;
  m := next_m;
  r := next_r;
  x := next_x;
  w := next_w;
  d2 := next_d2;
end;

-- start

startstate "reset"
begin
  for e: entry_t do
    undefine table[e];
    table[e].valid := false;
  endfor;

  -- the macros are never cleared
  undefine memory;
  undefine read_data;

  undefine m;
  m.valid := false;
  undefine r;
  r.valid := false;
  undefine x;
  x.valid := false;
  undefine w;
  w.valid := false;
  undefine d2;
  d2.valid := false;
  undefine second_pass;
  second_pass.valid := false;

  for t: tag_t do
    undefine block[t];
    block[t].active := false;
  endfor;
  undefine observed_sum;
endstartstate;

-- cycles

ruleset t: tag_t; f: flit_t; expected: count_t; v0: value_t; v1: value_t do
  rule "cycle with a contribution"
    may_offer(t, f, expected)
    & ((t = OBSERVED_TAG & f = OBSERVED_FLIT) | v0 = 0)
    & ((t = OBSERVED_TAG & f = OBSERVED_FLIT & LANES = 8) | v1 = 0)
  ==>
  var offer: stage_t;
  begin
    -- open a block
    if !block[t].active then
      block[t].active := true;
      block[t].expected := expected;
      for k: flit_t do
        block[t].remaining[k] := expected;
      endfor;
      if t = OBSERVED_TAG then
        for h: half_t do
          observed_sum[h] := 0;
        endfor;
      endif;
    endif;

    -- build the contribution
    undefine offer;
    offer.valid := true;
    offer.tag := t;
    offer.flit := f;
    offer.half := 0;
    offer.expected := block[t].expected;
    offer.observed := t = OBSERVED_TAG & f = OBSERVED_FLIT;
    if offer.observed then
      offer.value := v0;
      observed_sum[0] := (observed_sum[0] + v0) % VALUE_MOD;
      offer.check := observed_sum[0];
    endif;
    block[t].remaining[f] := block[t].remaining[f] - 1;
    offer.final := block[t].remaining[f] = 0;

    clock(offer);

    -- queue the second pass, which takes the entry chosen for the first
    if LANES = 8 then
      second_pass := m;
      second_pass.half := 1;
      second_pass.allocate := false;
      if offer.observed then
        second_pass.value := v1;
        observed_sum[1] := (observed_sum[1] + v1) % VALUE_MOD;
        second_pass.check := observed_sum[1];
      endif;
    endif;

    -- close the block once every contribution is sent
    if block_done(t) then
      undefine block[t];
      block[t].active := false;
      if t = OBSERVED_TAG then
        undefine observed_sum;
      endif;
    endif;
  endrule;
endruleset;

rule "cycle without a contribution"
  true
==>
var bubble: stage_t;
begin
  undefine bubble;
  bubble.valid := false;
  clock(bubble);
endrule;

-- properties

invariant "one entry per tag"
  forall e1: entry_t do
    forall e2: entry_t do
      e1 = e2 | !table[e1].valid | !table[e2].valid | table[e1].tag != table[e2].tag
    endforall
  endforall;

invariant "entries close with their blocks"
  forall e: entry_t do
    !table[e].valid | block[table[e].tag].active
    | (m.valid & m.tag = table[e].tag) | (second_pass.valid & second_pass.tag = table[e].tag)
  endforall;
