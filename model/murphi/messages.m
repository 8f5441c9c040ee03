const
  QUEUE_DEPTH: 2;

type
  line_t: scalarset(2);
  mode_t: scalarset(2);
  way_t: scalarset(2);
  entry_t: scalarset(2);
  offset_t: 0..1;

  -- Bytes change only at a snoop of their line, so data is an age: 0 for
  -- the bytes since the last snoop of the line, 1 for older bytes.
  age_t: 0..1;
  slot_t: 0..QUEUE_DEPTH - 1;
  count_t: 0..QUEUE_DEPTH;

  word_t: record
    valid: boolean;
    parity_error: boolean;
    line: line_t;
    mode: mode_t;
    offset: offset_t;
    age: age_t;
    before_flush: boolean;
  end;

  lookup_t: record
    line: line_t;
    mode: mode_t;
    matched: boolean;
    way: way_t;
    stored_offset: offset_t;
    marks_age: age_t;
    age: age_t;
    no_fill: boolean;
    before_flush: boolean;
  end;

  fill_t: record
    valid: boolean;
    line: line_t;
    mode: mode_t;
    offset: offset_t;
    matched: boolean;
    way: way_t;
    age: age_t;
    before_flush: boolean;
  end;

var
  cache: array [way_t] of word_t;
  queue: array [slot_t] of lookup_t;
  queued: count_t;
  fill_entry: array [entry_t] of fill_t;
  walk: boolean;
  enable: boolean;

procedure clear_word(var word: word_t);
begin
  undefine word;
  word.valid := false;
  word.parity_error := false;
end;

procedure clear_fill(var fill: fill_t);
begin
  undefine fill;
  fill.valid := false;
end;

function same_block(fill: fill_t; line: line_t; mode: mode_t): boolean;
begin
  return fill.valid & fill.line = line & fill.mode = mode;
end;

procedure write_fill(fill: fill_t; target: way_t);
begin
  assert !walk "fill written during the walk";
  cache[target].valid := true;
  cache[target].parity_error := false;
  cache[target].line := fill.line;
  cache[target].mode := fill.mode;
  cache[target].offset := fill.offset;
  cache[target].age := fill.age;
  cache[target].before_flush := fill.before_flush;

  -- no second way for this block
  for i: slot_t do
    if i < queued & queue[i].line = fill.line & queue[i].mode = fill.mode then
      queue[i].no_fill := true;
    endif;
  endfor;
  for other: entry_t do
    assert !same_block(fill_entry[other], fill.line, fill.mode) "two fill entries hold one block";
  endfor;
end;

startstate
begin
  for w: way_t do
    clear_word(cache[w]);
  endfor;
  undefine queue;
  queued := 0;
  for e: entry_t do
    clear_fill(fill_entry[e]);
  endfor;
  walk := false;
  enable := true;
end;

-- lookup: reads the set unless the walk runs or the cache is disabled
ruleset l: line_t; m: mode_t do
  rule "lookup"
    queued < QUEUE_DEPTH
  ==>
  var item: lookup_t;
  begin
    undefine item;
    item.line := l;
    item.mode := m;
    item.matched := false;
    item.age := 0;
    item.no_fill := walk | !enable;
    item.before_flush := false;
    cover "lookup during the walk" walk;
    cover "lookup while the cache is disabled" !walk & !enable;

    if !walk & enable then
      for w: way_t do
        if cache[w].valid & !cache[w].parity_error & cache[w].line = l & cache[w].mode = m then
          assert !item.matched "two ways match one tag and mode";
          item.matched := true;
          item.way := w;
          item.stored_offset := cache[w].offset;
          item.marks_age := cache[w].age;
        endif;
      endfor;
    endif;

    queue[queued] := item;
    queued := queued + 1;
  end;
end;

-- fetch return of the oldest lookup and its answer.  The actual entry is a
-- redirect's offset or a sequential block's carry; the cache holds neither
-- before the answer, so it is chosen here.  The bytes may be older than the
-- lookup only if a snoop of the line came after it.
ruleset bytes_age: age_t; actual: offset_t; start_mark: boolean do
  rule "fetch return"
    queued > 0
    & bytes_age <= queue[0].age
    & (start_mark -> (queue[0].matched & actual > queue[0].stored_offset))
  ==>
  var item: lookup_t;
      confirmed: boolean;
      placed: boolean;
  begin
    item := queue[0];
    confirmed := item.matched & !item.no_fill
                 & (actual = item.stored_offset | (actual > item.stored_offset & start_mark));

    if confirmed then
      cover "stored marks used" true;
      assert item.marks_age = 0 & bytes_age = 0 "stored marks of other bytes";
    elsif item.no_fill then
      if bytes_age > 0 then
        cover "old bytes after a snoop are not filled" true;
      endif;
    else
      if item.matched then
        cover "refuted hit refills its way" true;
      endif;

      -- fill entry, unless one holds the block or both are busy
      placed := false;
      for e: entry_t do
        if same_block(fill_entry[e], item.line, item.mode) then
          placed := true;
        endif;
      endfor;
      for e: entry_t do
        if !placed & !fill_entry[e].valid then
          fill_entry[e].valid := true;
          fill_entry[e].line := item.line;
          fill_entry[e].mode := item.mode;
          fill_entry[e].offset := actual;
          fill_entry[e].matched := item.matched;
          if item.matched then
            fill_entry[e].way := item.way;
          endif;
          fill_entry[e].age := bytes_age;
          fill_entry[e].before_flush := item.before_flush;
          placed := true;
        endif;
      endfor;
    endif;

    for i: slot_t do
      if i < QUEUE_DEPTH - 1 then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    undefine queue[QUEUE_DEPTH - 1];
    queued := queued - 1;
  end;
end;

-- fill of a refuted hit: the way that matched at the lookup
ruleset e: entry_t do
  rule "fill write to match way"
    fill_entry[e].valid & fill_entry[e].matched
  ==>
  var fill: fill_t;
  begin
    fill := fill_entry[e];
    clear_fill(fill_entry[e]);
    if enable then
      if cache[fill.way].valid & !cache[fill.way].parity_error
         & (cache[fill.way].line != fill.line | cache[fill.way].mode != fill.mode) then
        cover "match way was refilled by another block" true;
      endif;
      write_fill(fill, fill.way);
    endif;
  end;
end;

-- fill of a miss: any way, which covers every replacement order
ruleset e: entry_t; victim: way_t do
  rule "fill write to victim way"
    fill_entry[e].valid & !fill_entry[e].matched
  ==>
  var fill: fill_t;
  begin
    fill := fill_entry[e];
    clear_fill(fill_entry[e]);
    if enable then
      write_fill(fill, victim);
    endif;
  end;
end;

-- snoop: invalid word into every way of the set, no-fill on the line in flight
ruleset l: line_t do
  rule "snoop"
    true
  ==>
  begin
    for w: way_t do
      clear_word(cache[w]);
    endfor;
    for i: slot_t do
      if i < queued & queue[i].line = l then
        queue[i].no_fill := true;
        queue[i].age := 1;
        if queue[i].matched then
          queue[i].marks_age := 1;
        endif;
      endif;
    endfor;
    for e: entry_t do
      if fill_entry[e].valid & fill_entry[e].line = l then
        cover "snoop reaches a fill entry" true;
        clear_fill(fill_entry[e]);
      endif;
    endfor;
  end;
end;

rule "flush"
  true
==>
begin
  for w: way_t do
    if cache[w].valid then
      cache[w].before_flush := true;
    endif;
  endfor;
  for i: slot_t do
    if i < queued then
      queue[i].no_fill := true;
      queue[i].before_flush := true;
    endif;
  endfor;
  for e: entry_t do
    clear_fill(fill_entry[e]);
  endfor;
  walk := true;
end;

rule "walk"
  walk
==>
begin
  for w: way_t do
    clear_word(cache[w]);
  endfor;
  walk := false;
end;

rule "enable"
  true
==>
begin
  enable := !enable;
end;

-- a parity error hides the word from every compare; its invalidation goes
-- through the fill path and may be dropped, so it may come at any later time
ruleset w: way_t do
  rule "parity error"
    cache[w].valid & !cache[w].parity_error
  ==>
  var flush_state: boolean;
  begin
    flush_state := cache[w].before_flush;
    undefine cache[w];
    cache[w].valid := true;
    cache[w].parity_error := true;
    cache[w].before_flush := flush_state;
  end;

  rule "parity invalidate"
    cache[w].valid & cache[w].parity_error
  ==>
  begin
    clear_word(cache[w]);
  end;
end;

invariant "one valid way per tag and mode"
  forall i: way_t do
    forall j: way_t do
      (i != j & cache[i].valid & !cache[i].parity_error & cache[j].valid & !cache[j].parity_error)
      -> (cache[i].line != cache[j].line | cache[i].mode != cache[j].mode)
    end
  end;

invariant "no valid marks of bytes older than the last snoop"
  forall w: way_t do
    (cache[w].valid & !cache[w].parity_error) -> cache[w].age = 0
  end;

invariant "nothing from before a flush survives its walk"
  forall w: way_t do
    (!walk & cache[w].valid) -> !cache[w].before_flush
  end;

invariant "no fill in flight during the walk"
  walk -> forall e: entry_t do !fill_entry[e].valid end;

liveness "every lookup answered"
  queued = 0;

liveness "fill entries drain"
  forall e: entry_t do !fill_entry[e].valid end;
