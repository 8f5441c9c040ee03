const
  BLOCK_LIMIT: 2;
  LOOKUP_QUEUE_DEPTH: 2;
  LINE_QUEUE_DEPTH: 1;
  FILL_ENTRIES: 2;

type
  line_t: scalarset(2);
  way_t: 0..1;

  -- Bytes change only at a snoop of their line, so data is an age: 0 for
  -- the bytes since the last snoop of the line, 1 for older bytes.
  age_t: 0..1;
  index_t: 0..BLOCK_LIMIT - 1;
  count_t: 0..BLOCK_LIMIT;

  lookup_stage_t: enum { LOOKUP_QUEUE, LOOKUP_SKIP, LOOKUP_READ, LOOKUP_DONE };
  line_stage_t: enum { AWAIT_RETURN, LINE_QUEUE, DECODE_ALIGN, DECODE_RESOLVE, RESULT_QUEUE, LINE_DONE };
  merge_stage_t: enum { MERGE_WAIT, MERGE, HELD, OUTPUT, MERGE_DONE };
  fill_stage_t: enum { FILL_LATER, FILL_REGISTER, FILL_ENTRY, FILL_DONE };
  walk_t: enum { WALK_OFF, WALK_BEFORE_SET, WALK_AFTER_SET };
  port_t: enum { PORT_IDLE, PORT_SNOOP, PORT_WALK, PORT_READ, PORT_FILL };
  -- fetch return input: none, current bytes, current bytes ending in a
  -- crossing instruction, the bytes as they were at the lookup, the same
  -- ending in a crossing
  return_t: 0..4;

  word_t: record
    valid: boolean;
    unknown: boolean;
    line: line_t;
    age: age_t;
    before_flush: boolean;
  end;

  block_t: record
    line: line_t;
    lookup: lookup_stage_t;
    matched: boolean;
    way: way_t;
    marks_age: age_t;
    refuted: boolean;
    line_stage: line_stage_t;
    age: age_t;
    crossing: boolean;
    merge: merge_stage_t;
    stored: boolean;
    fill: fill_stage_t;
    no_fill: boolean;
    before_flush: boolean;
  end;

  snoop_t: record
    valid: boolean;
    line: line_t;
  end;

  -- functions of the state above, kept so that rule guards stay cheap
  summary_t: record
    lookup_ready: boolean;
    return_limit: return_t;
    output_busy: boolean;
    stream_end: boolean;
    decision: boolean;
  end;

var
  cache: array [way_t] of word_t;
  block: array [index_t] of block_t;
  count: count_t;
  snoop_register: snoop_t;
  walk: walk_t;
  summary: summary_t;

function queued_lookups(): count_t;
var queued: count_t;
begin
  queued := 0;
  for i: index_t do
    if i < count & (block[i].lookup = LOOKUP_QUEUE | block[i].lookup = LOOKUP_SKIP) then
      queued := queued + 1;
    endif;
  endfor;
  return queued;
end;

function lookup_ready(): boolean;
begin
  return count < BLOCK_LIMIT & queued_lookups() < LOOKUP_QUEUE_DEPTH;
end;

-- the oldest queued lookup, which is the only one that can leave the queue
function lookup_head(): index_t;
begin
  for i: index_t do
    if i < count & (block[i].lookup = LOOKUP_QUEUE | block[i].lookup = LOOKUP_SKIP) then
      return i;
    endif;
  endfor;
  return 0;
end;

function awaiting_return(): boolean;
begin
  return exists i: index_t do i < count & block[i].line_stage = AWAIT_RETURN end;
end;

function oldest_awaiting_age(): age_t;
begin
  for i: index_t do
    if i < count & block[i].line_stage = AWAIT_RETURN then
      return block[i].age;
    endif;
  endfor;
  return 0;
end;

function return_ready(): boolean;
var queued: count_t;
begin
  queued := 0;
  for i: index_t do
    if i < count & block[i].line_stage = LINE_QUEUE then
      queued := queued + 1;
    endif;
  endfor;
  return queued < LINE_QUEUE_DEPTH & awaiting_return();
end;

-- A snoop during the walk only sets no-fill bits and leaves the port to the
-- walk, because each set has then either been walked or is still to come.
function port_use(): port_t;
begin
  if walk != WALK_OFF then
    return PORT_WALK;
  endif;
  if snoop_register.valid then
    return PORT_SNOOP;
  endif;
  if queued_lookups() > 0 & block[lookup_head()].lookup = LOOKUP_QUEUE then
    return PORT_READ;
  endif;
  if exists i: index_t do i < count & block[i].fill = FILL_ENTRY end then
    return PORT_FILL;
  endif;
  return PORT_IDLE;
end;

function read_hits(): boolean;
var head: index_t;
begin
  head := lookup_head();
  return exists w: way_t do cache[w].valid & !cache[w].unknown & cache[w].line = block[head].line end;
end;

function fill_misses(): boolean;
begin
  for i: index_t do
    if i < count & block[i].fill = FILL_ENTRY then
      return !block[i].matched;
    endif;
  endfor;
  return false;
end;

-- The decision input means, by the port's use in the cycle: refute the hit
-- of a read, pick way 1 as the victim of a miss fill, or let the walk reach
-- this set (or its end).  Inputs that the state makes irrelevant take their
-- first value.
procedure summarize();
var port: port_t;
begin
  port := port_use();
  summary.lookup_ready := lookup_ready();
  if !return_ready() then
    summary.return_limit := 0;
  elsif oldest_awaiting_age() = 0 then
    summary.return_limit := 2;
  else
    summary.return_limit := 4;
  endif;
  summary.output_busy := exists i: index_t do i < count & block[i].merge = OUTPUT end;
  summary.stream_end := !awaiting_return() & exists i: index_t do i < count & block[i].merge = HELD end;
  cover "fetch return waits for the line queue" awaiting_return() & !return_ready();
  summary.decision := port = PORT_WALK
                      | (port = PORT_READ & read_hits())
                      | (port = PORT_FILL & fill_misses());
end;

procedure issue_fill(var b: block_t);
begin
  if b.stored | b.no_fill then
    b.fill := FILL_DONE;
  else
    b.fill := FILL_REGISTER;
  endif;
end;

procedure cycle(lookup_valid: boolean; lookup_line: line_t;
                snoop_valid: boolean; snoop_line: line_t;
                return_choice: return_t; dc_ready: boolean; flush: boolean;
                stream_end: boolean; decision: boolean);
var
  port: port_t;
  writer: index_t;
  head: index_t;
  mark: array [index_t] of boolean;
  returned_later: array [index_t] of boolean;
  output_free: boolean;
  held_free: boolean;
  merge_free: boolean;
  result_free: boolean;
  resolve_free: boolean;
  align_free: boolean;
  entries: 0..FILL_ENTRIES + 1;
  found: boolean;
  target: way_t;
  walk_at_start: walk_t;
  kept: count_t;
begin
  port := port_use();
  walk_at_start := walk;
  undefine writer;

  -- which blocks had a later line returned before this cycle
  for i: index_t do
    returned_later[i] := exists j: index_t do j > i & j < count & block[j].line_stage != AWAIT_RETURN end;
  endfor;

  -- address compares of the snoop or fill write that holds the port
  if port = PORT_FILL then
    found := false;
    for i: index_t do
      if !found & i < count & block[i].fill = FILL_ENTRY then
        writer := i;
        found := true;
      endif;
    endfor;
  endif;
  for i: index_t do
    mark[i] := false;
    if i < count & block[i].fill != FILL_DONE
       & (block[i].lookup != LOOKUP_DONE
          | block[i].merge = MERGE_WAIT
          | (block[i].line_stage != AWAIT_RETURN & block[i].line_stage != LINE_DONE)
          | block[i].merge = MERGE
          | block[i].merge = HELD
          | block[i].fill = FILL_REGISTER
          | block[i].fill = FILL_ENTRY) then
      if snoop_register.valid & block[i].line = snoop_register.line then
        mark[i] := true;
        cover "snoop during the walk finds a block" port = PORT_WALK;
        cover "snoop finds a block in the lookup queue" block[i].lookup = LOOKUP_QUEUE;
        cover "snoop finds a block in the SRAM read" block[i].lookup = LOOKUP_READ;
        cover "snoop finds a block in the line queue" block[i].line_stage = LINE_QUEUE;
        cover "snoop finds a block in the decode stages"
          block[i].line_stage = DECODE_ALIGN | block[i].line_stage = DECODE_RESOLVE;
        cover "snoop finds a block in the result queue" block[i].line_stage = RESULT_QUEUE;
        cover "snoop finds a block in the merge stage" block[i].merge = MERGE;
        cover "snoop finds the held window" block[i].merge = HELD;
        cover "snoop finds the fill register" block[i].fill = FILL_REGISTER;
        cover "snoop finds a fill entry" block[i].fill = FILL_ENTRY;
      endif;
      if port = PORT_FILL & i != writer & block[i].line = block[writer].line then
        mark[i] := true;
        cover "fill write finds a block of its line" true;
      endif;
    endif;
  endfor;

  -- SRAM port
  switch port
  case PORT_SNOOP:
    for w: way_t do
      undefine cache[w];
      cache[w].valid := false;
      cache[w].unknown := false;
    endfor;
  case PORT_WALK:
    if decision & walk = WALK_BEFORE_SET then
      for w: way_t do
        undefine cache[w];
        cache[w].valid := false;
        cache[w].unknown := false;
      endfor;
      walk := WALK_AFTER_SET;
    elsif decision then
      walk := WALK_OFF;
    endif;
  case PORT_FILL:
    assert walk = WALK_OFF "fill written during the walk";
    assert !block[writer].no_fill "no-fill block written";
    if block[writer].matched then
      target := block[writer].way;
      if cache[target].valid & !cache[target].unknown & cache[target].line != block[writer].line then
        cover "match way was refilled by another block" true;
      endif;
    else
      target := decision ? 1 : 0;
    endif;
    cache[target].valid := true;
    cache[target].unknown := false;
    cache[target].line := block[writer].line;
    cache[target].age := block[writer].age;
    cache[target].before_flush := block[writer].before_flush;
    block[writer].fill := FILL_DONE;
  else
  endswitch;

  -- lookup queue head and SRAM read
  for i: index_t do
    if i < count & block[i].lookup = LOOKUP_READ then
      block[i].lookup := LOOKUP_DONE;
    endif;
  endfor;
  if queued_lookups() > 0 then
    head := lookup_head();
    if block[head].lookup = LOOKUP_SKIP then
      block[head].matched := false;
      block[head].lookup := LOOKUP_READ;
    elsif port = PORT_READ then
      block[head].matched := false;
      for w: way_t do
        if cache[w].valid then
          assert !cache[w].unknown "lookup reads a word that the walk has not cleared";
          if cache[w].line = block[head].line then
            assert !block[head].matched "two ways match one block";
            block[head].matched := true;
            block[head].way := w;
            block[head].marks_age := cache[w].age;
            block[head].refuted := decision;
          endif;
        endif;
      endfor;
      block[head].lookup := LOOKUP_READ;
    else
      cover "lookup waits for the port" true;
    endif;
  endif;

  -- fill entries, then the fill register at the corner
  entries := 0;
  for i: index_t do
    if i < count & block[i].fill = FILL_ENTRY then
      entries := entries + 1;
    endif;
  endfor;
  for i: index_t do
    if i < count & block[i].fill = FILL_REGISTER then
      if block[i].no_fill then
        block[i].fill := FILL_DONE;
      elsif exists j: index_t do j < count & block[j].fill = FILL_ENTRY & block[j].line = block[i].line end
            | (port = PORT_FILL & block[writer].line = block[i].line) then
        cover "fill dropped for a pending fill of its block" true;
        block[i].fill := FILL_DONE;
      elsif entries >= FILL_ENTRIES then
        block[i].fill := FILL_DONE;
      else
        block[i].fill := FILL_ENTRY;
      endif;
    endif;
  endfor;

  -- output register
  output_free := true;
  for i: index_t do
    if i < count & block[i].merge = OUTPUT then
      if dc_ready then
        assert !exists j: index_t do j < i & block[j].merge != MERGE_DONE end "block leaves out of lookup order";
        block[i].merge := MERGE_DONE;
      else
        output_free := false;
      endif;
    endif;
  endfor;

  -- held window: the next fetch return or the stream end releases it
  held_free := true;
  for i: index_t do
    if i < count & block[i].merge = HELD then
      if (returned_later[i] | stream_end) & output_free then
        cover "held window released by the next fetch return" returned_later[i];
        cover "held window released by the stream end" stream_end;
        block[i].merge := OUTPUT;
        issue_fill(block[i]);
        output_free := false;
      else
        held_free := false;
      endif;
    endif;
  endfor;

  -- merge stage
  merge_free := true;
  for i: index_t do
    if i < count & block[i].merge = MERGE then
      if block[i].crossing & !stream_end then
        if held_free then
          block[i].merge := HELD;
          held_free := false;
        else
          merge_free := false;
        endif;
      elsif output_free & held_free then
        block[i].merge := OUTPUT;
        issue_fill(block[i]);
        output_free := false;
      else
        merge_free := false;
      endif;
    endif;
  endfor;

  -- merge entry: stored marks need the aligned line, decoded marks the result
  result_free := !exists i: index_t do i < count & block[i].line_stage = RESULT_QUEUE end;
  found := false;
  for i: index_t do
    if !found & i < count & block[i].merge = MERGE_WAIT then
      found := true;
      if merge_free & block[i].lookup = LOOKUP_DONE then
        if block[i].matched & !block[i].refuted & !block[i].no_fill
           & (block[i].line_stage = DECODE_ALIGN | block[i].line_stage = DECODE_RESOLVE
              | block[i].line_stage = RESULT_QUEUE) then
          cover "stored marks used" true;
          assert block[i].marks_age = block[i].age "stored marks of other bytes";
          block[i].stored := true;
          block[i].merge := MERGE;
          if block[i].line_stage = RESULT_QUEUE then
            block[i].line_stage := LINE_DONE;
            result_free := true;
          endif;
        elsif block[i].line_stage = RESULT_QUEUE then
          cover "refuted hit takes decoded marks" block[i].matched & block[i].refuted;
          cover "snooped hit takes decoded marks" block[i].matched & block[i].no_fill;
          block[i].stored := false;
          block[i].merge := MERGE;
          block[i].line_stage := LINE_DONE;
          result_free := true;
        endif;
      endif;
    endif;
  endfor;

  -- decode stages; the merge drops the result of a block that took stored marks
  resolve_free := true;
  for i: index_t do
    if i < count & block[i].line_stage = DECODE_RESOLVE then
      if block[i].merge != MERGE_WAIT then
        block[i].line_stage := LINE_DONE;
      elsif result_free then
        block[i].line_stage := RESULT_QUEUE;
        result_free := false;
      else
        resolve_free := false;
      endif;
    endif;
  endfor;
  align_free := true;
  for i: index_t do
    if i < count & block[i].line_stage = DECODE_ALIGN then
      if resolve_free then
        block[i].line_stage := DECODE_RESOLVE;
        resolve_free := false;
      else
        align_free := false;
      endif;
    endif;
  endfor;
  found := false;
  for i: index_t do
    if !found & i < count & block[i].line_stage = LINE_QUEUE then
      found := true;
      if align_free then
        block[i].line_stage := DECODE_ALIGN;
      endif;
    endif;
  endfor;

  -- fetch return of the oldest waiting block
  if return_choice != 0 then
    found := false;
    for i: index_t do
      if !found & i < count & block[i].line_stage = AWAIT_RETURN then
        found := true;
        block[i].line_stage := LINE_QUEUE;
        if return_choice < 3 then
          block[i].age := 0;
        endif;
        block[i].crossing := return_choice = 2 | return_choice = 4;
        cover "fetch return with bytes older than the last snoop" block[i].age != 0;
      endif;
    endfor;
  endif;

  -- lookup accepted at this edge
  if lookup_valid then
    undefine block[count];
    block[count].line := lookup_line;
    block[count].line_stage := AWAIT_RETURN;
    block[count].age := 0;
    block[count].merge := MERGE_WAIT;
    block[count].fill := FILL_LATER;
    if walk_at_start = WALK_OFF then
      block[count].lookup := LOOKUP_QUEUE;
      block[count].no_fill := false;
    else
      cover "lookup during the walk" true;
      block[count].lookup := LOOKUP_SKIP;
      block[count].no_fill := true;
    endif;
    block[count].before_flush := false;
    count := count + 1;
  endif;

  -- no-fill from this cycle's compares
  for i: index_t do
    if mark[i] & block[i].fill != FILL_DONE then
      block[i].no_fill := true;
    endif;
  endfor;

  -- snoop taken at this edge: the line's bytes change now
  if snoop_valid then
    for i: index_t do
      if i < count & block[i].line = snoop_line then
        if block[i].fill != FILL_DONE | block[i].merge = MERGE_WAIT then
          block[i].age := 1;
        endif;
        if (block[i].lookup = LOOKUP_READ | block[i].lookup = LOOKUP_DONE)
           & block[i].merge = MERGE_WAIT & block[i].matched then
          block[i].marks_age := 1;
        endif;
      endif;
    endfor;
    for w: way_t do
      if cache[w].valid & !cache[w].unknown & cache[w].line = snoop_line then
        cache[w].age := 1;
      endif;
    endfor;
    snoop_register.valid := true;
    snoop_register.line := snoop_line;
  else
    undefine snoop_register;
    snoop_register.valid := false;
  endif;

  -- flush: queued lookups become misses, no-fill on everything accepted
  -- before it, empty fill path, walk
  if flush then
    for i: index_t do
      if i < count & block[i].lookup = LOOKUP_QUEUE then
        block[i].lookup := LOOKUP_SKIP;
      endif;
      if i < count & block[i].fill != FILL_DONE then
        block[i].no_fill := true;
        block[i].before_flush := true;
        if block[i].fill != FILL_LATER then
          block[i].fill := FILL_DONE;
        endif;
      endif;
    endfor;
    for w: way_t do
      if cache[w].valid then
        cache[w].before_flush := true;
      endif;
    endfor;
    walk := WALK_BEFORE_SET;
  endif;

  -- free no-fill entries, clear dead fields, retire finished blocks
  kept := 0;
  for i: index_t do
    if i < count then
      if block[i].fill = FILL_ENTRY & block[i].no_fill then
        block[i].fill := FILL_DONE;
      endif;
      if block[i].merge != MERGE_WAIT then
        undefine block[i].refuted;
        undefine block[i].marks_age;
        if block[i].merge != MERGE then
          undefine block[i].crossing;
        endif;
        if block[i].merge = OUTPUT | block[i].merge = MERGE_DONE then
          undefine block[i].stored;
        endif;
      endif;
      if block[i].fill = FILL_DONE then
        undefine block[i].matched;
        undefine block[i].way;
        undefine block[i].age;
        undefine block[i].no_fill;
        undefine block[i].before_flush;
      endif;
      if block[i].merge = MERGE_DONE & block[i].fill = FILL_DONE & block[i].line_stage = LINE_DONE then
        undefine block[i];
      else
        if kept != i then
          block[kept] := block[i];
          undefine block[i];
        endif;
        kept := kept + 1;
      endif;
    endif;
  endfor;
  count := kept;
  summarize();
end;

startstate
begin
  for w: way_t do
    undefine cache[w];
    cache[w].valid := true;
    cache[w].unknown := true;
    cache[w].before_flush := true;
  endfor;
  undefine block;
  count := 0;
  undefine snoop_register;
  snoop_register.valid := false;
  walk := WALK_BEFORE_SET;
  summarize();
end;

ruleset return_choice: return_t; dc_ready: boolean; decision: boolean; stream_end: boolean do

  rule "cycle"
    return_choice <= summary.return_limit
    & (!dc_ready | summary.output_busy)
    & (!decision | summary.decision)
    & (!stream_end | summary.stream_end)
  ==>
  var none: line_t;
  begin
    undefine none;
    cycle(false, none, false, none, return_choice, dc_ready, false, stream_end, decision);
  end;

  ruleset lookup_line: line_t do
    rule "cycle, lookup"
      summary.lookup_ready
      & !stream_end
      & return_choice <= summary.return_limit
      & (!dc_ready | summary.output_busy)
      & (!decision | summary.decision)
    ==>
    var none: line_t;
    begin
      undefine none;
      cycle(true, lookup_line, false, none, return_choice, dc_ready, false, stream_end, decision);
    end;
  end;

  ruleset snoop_line: line_t do
    rule "cycle, snoop"
      return_choice <= summary.return_limit
      & (!dc_ready | summary.output_busy)
      & (!decision | summary.decision)
      & (!stream_end | summary.stream_end)
    ==>
    var none: line_t;
    begin
      undefine none;
      cycle(false, none, true, snoop_line, return_choice, dc_ready, false, stream_end, decision);
    end;

    ruleset lookup_line: line_t do
      rule "cycle, lookup, snoop"
        summary.lookup_ready
        & !stream_end
        & return_choice <= summary.return_limit
        & (!dc_ready | summary.output_busy)
        & (!decision | summary.decision)
      ==>
      begin
        cycle(true, lookup_line, true, snoop_line, return_choice, dc_ready, false, stream_end, decision);
      end;
    end;
  end;

  -- a flush comes alone, and not during a walk
  rule "cycle, flush"
    walk = WALK_OFF
    & return_choice <= summary.return_limit
    & (!dc_ready | summary.output_busy)
    & (!decision | summary.decision)
    & (!stream_end | summary.stream_end)
  ==>
  var none: line_t;
  begin
    undefine none;
    cycle(false, none, false, none, return_choice, dc_ready, true, stream_end, decision);
  end;
end;

invariant "one valid way per block"
  forall i: way_t do
    forall j: way_t do
      (i != j & cache[i].valid & !cache[i].unknown & cache[j].valid & !cache[j].unknown)
      -> cache[i].line != cache[j].line
    end
  end;

invariant "valid marks are current or a snoop of the line is ahead"
  forall w: way_t do
    (cache[w].valid & !cache[w].unknown & !cache[w].before_flush & cache[w].age != 0)
    -> (snoop_register.valid & snoop_register.line = cache[w].line)
  end;

invariant "nothing from before a flush or reset survives the walk"
  forall w: way_t do
    (walk != WALK_BEFORE_SET & cache[w].valid) -> !cache[w].before_flush
  end;

liveness "pipeline drains"
  count = 0;
