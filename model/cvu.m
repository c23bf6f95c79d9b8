const
  ENTRIES: 2;
  WORDS: 3;
  LINES: 2;
  PREGS: 3;
  REUSE: 3;
  KINDS: 3;
  LOW: 0;
  HIGH: 1;
  CROSS: 2;
  OTHER: 4;

type
  entry_t: 0..ENTRIES - 1;
  word_t: 0..WORDS - 1;
  line_t: 0..LINES - 1;
  preg_t: 0..PREGS - 1;
  kind_t: 0..KINDS - 1;
  half_t: 0..1;
  bit_t: 0..1;
  value_t: 0..OTHER;
  age_t: 1..REUSE;
  memory_t: array[word_t] of array[half_t] of bit_t;

  -- 0 none, then a store to each word, then an invalidation of each line
  store_t: 0..WORDS + LINES;

  -- both store slots, the first never above the second since their effects commute
  pair_t: 0..(WORDS + LINES + 1) * (WORDS + LINES + 2) / 2 - 1;

  -- 0 none, then word and kind of the insert's load
  insert_t: 0..WORDS * KINDS;

  -- 0 none, then the freed register
  free_t: 0..PREGS;

  entry_r: record
    valid: boolean;
    word: word_t;
    kind: kind_t;
    preg: preg_t;
  end;

  reg_r: record
    live: boolean;
    age: age_t;
    value: value_t;
  end;

var
  enable: boolean;
  memory: memory_t;
  cached: array[line_t] of boolean;
  entry: array[entry_t] of entry_r;
  pointer: entry_t;
  reg: array[preg_t] of reg_r;
  newest: array[word_t] of array[kind_t] of preg_t;

function line_of(w: word_t): line_t;
begin
  return w / 2;
end;

-- LOW and HIGH are 4-byte loads at offsets 0 and 4, CROSS a 4-byte load at offset 6
function key_exists(w: word_t; k: kind_t): boolean;
begin
  return k != CROSS | w < WORDS - 1;
end;

function load_value(m: memory_t; w: word_t; k: kind_t): value_t;
begin
  if k = LOW then
    return m[w][0];
  elsif k = HIGH then
    return m[w][1];
  else
    return m[w][1] * 2 + m[w + 1][0];
  endif;
end;

procedure flip_word(w: word_t);
begin
  memory[w][0] := 1 - memory[w][0];
  memory[w][1] := 1 - memory[w][1];
end;

-- a line invalidation names the first word of its line
function store_clears(s: store_t; w: word_t): boolean;
begin
  if s = 0 then
    return false;
  elsif s <= WORDS then
    return w = s - 1;
  else
    return line_of(w) = line_of((s - WORDS - 1) * 2);
  endif;
end;

function first_store(i: pair_t): store_t;
var
  rest: pair_t;
  s: store_t;
begin
  rest := i;
  s := 0;
  while rest > WORDS + LINES - s do
    rest := rest - (WORDS + LINES + 1 - s);
    s := s + 1;
  endwhile;
  return s;
end;

function second_store(i: pair_t): store_t;
var
  rest: pair_t;
  s: store_t;
begin
  rest := i;
  s := 0;
  while rest > WORDS + LINES - s do
    rest := rest - (WORDS + LINES + 1 - s);
    s := s + 1;
  endwhile;
  return s + rest;
end;

function insert_word(i: insert_t): word_t;
begin
  return (i - 1) / KINDS;
end;

function insert_kind(i: insert_t): kind_t;
begin
  return (i - 1) % KINDS;
end;

function reusable(p: preg_t): boolean;
begin
  return !reg[p].live & reg[p].age = REUSE;
end;

-- reusable registers are alike, so an insert takes the lowest
function insert_preg(): preg_t;
begin
  for p: preg_t do
    if reusable(p) then
      return p;
    endif;
  endfor;
  error "no reusable register";
end;

function insert_allowed(i: insert_t): boolean;
begin
  if i = 0 then
    return true;
  endif;
  return key_exists(insert_word(i), insert_kind(i))
    & exists p: preg_t do reusable(p) endexists;
end;

-- a free in the insert's own cycle stands for a load squashed at its search
function free_allowed(f: free_t; i: insert_t): boolean;
begin
  if f = 0 then
    return true;
  endif;
  return reg[f - 1].live | (i != 0 & insert_preg() = f - 1);
end;

-- kind stands for offset, size and signed
function matches(x: entry_r; w: word_t; k: kind_t): boolean;
begin
  return x.valid & x.word = w & x.kind = k;
end;

procedure check_hit(p: preg_t; w: word_t; k: kind_t; read_before: value_t; read_after: value_t);
begin
  if !reg[p].live then
    error "hit names a freed register";
  endif;
  if reg[p].value != read_before | reg[p].value != read_after then
    error "hit register differs from memory";
  endif;
  if isundefined(newest[w][k]) then
    error "hit on a key that no insert wrote";
  endif;
  if newest[w][k] != p then
    error "hit register is not the newest insert's";
  endif;
end;

ruleset w: word_t do
  rule "another core writes a word"
    !cached[line_of(w)]
  ==>
  begin
    flip_word(w);
  endrule;
endruleset;

ruleset l: line_t do
  rule "this core fetches a line"
    !cached[l]
  ==>
  begin
    cached[l] := true;
  endrule;
endruleset;

ruleset p: preg_t do
  rule "another instruction reuses a register"
    reusable(p)
  ==>
  begin
    reg[p].live := true;
    undefine reg[p].age;
    reg[p].value := OTHER;
  endrule;
endruleset;

rule "enable changes"
  true
==>
begin
  enable := !enable;
endrule;

-- One firing is a presenting cycle followed by the search of its inputs in the
-- next cycle, so the C1 registers are not state. The entries depend on memory
-- only through the checks, which are stricter in this order.
ruleset stores: pair_t; insert: insert_t; free: free_t do
  rule "cycle"
    insert_allowed(insert)
    & free_allowed(free, insert)
  ==>
  var
    first: store_t;
    second: store_t;
    before: memory_t;
    old: array[entry_t] of entry_r;
    cleared: array[entry_t] of boolean;
    searched: array[entry_t] of boolean;
    found: boolean;
    write: boolean;
    target: entry_t;
    iw: word_t;
    ik: kind_t;
    ip: preg_t;
  begin
    first := first_store(stores);
    second := second_store(stores);

    -- loads read memory, then stores write it
    before := memory;
    if first >= 1 & first <= WORDS then
      flip_word(first - 1);
      cached[line_of(first - 1)] := true;
    endif;
    if second >= 1 & second <= WORDS then
      flip_word(second - 1);
      cached[line_of(second - 1)] := true;
    endif;

    -- insert's load writes its register
    if insert != 0 then
      iw := insert_word(insert);
      ik := insert_kind(insert);
      ip := insert_preg();
      reg[ip].live := true;
      undefine reg[ip].age;
      reg[ip].value := load_value(before, iw, ik);
      cached[line_of(iw)] := true;
      if ik = CROSS then
        cached[line_of(iw + 1)] := true;
      endif;
    endif;

    -- register free
    if free != 0 then
      reg[free - 1].live := false;
      undefine reg[free - 1].value;
    endif;

    -- clears
    old := entry;
    for e: entry_t do
      cleared[e] := entry[e].valid
        & (!enable
           | store_clears(first, entry[e].word)
           | store_clears(second, entry[e].word)
           | (free != 0 & entry[e].preg = free - 1));
      searched[e] := enable & !cleared[e];
    endfor;

    -- insert decision
    write := false;
    if insert != 0
       & enable
       & ik != CROSS
       & !store_clears(first, iw)
       & !store_clears(second, iw)
       & !(free != 0 & free - 1 = ip) then
      write := true;
      found := false;
      for e: entry_t do
        if !found & searched[e] & matches(entry[e], iw, ik) then
          found := true;
          target := e;
        endif;
      endfor;
      for e: entry_t do
        if !found & !entry[e].valid then
          found := true;
          target := e;
        endif;
      endfor;
      if !found then
        target := pointer;
        pointer := (pointer + 1) % ENTRIES;
      endif;
    endif;

    -- C2 update
    for e: entry_t do
      if write & e = target then
        entry[e].valid := true;
        entry[e].word := iw;
        entry[e].kind := ik;
        entry[e].preg := ip;
      elsif cleared[e] then
        undefine entry[e];
        entry[e].valid := false;
      endif;
    endfor;

    -- a load of every key, hits return the entries as they stood
    for w: word_t do
      for k: kind_t do
        if key_exists(w, k) & k != CROSS then
          for e: entry_t do
            if searched[e] & matches(old[e], w, k) then
              check_hit(old[e].preg, w, k, load_value(before, w, k), load_value(memory, w, k));
            endif;
          endfor;
        endif;
      endfor;
    endfor;

    -- newest insert of each key
    for e: entry_t do
      if old[e].valid & !exists f: entry_t do matches(entry[f], old[e].word, old[e].kind) endexists then
        undefine newest[old[e].word][old[e].kind];
      endif;
    endfor;
    if write then
      newest[iw][ik] := ip;
    endif;

    -- line invalidations end this core's copy
    if first > WORDS then
      cached[first - WORDS - 1] := false;
    endif;
    if second > WORDS then
      cached[second - WORDS - 1] := false;
    endif;

    -- register ages, and no value kept for a register that no entry names
    for p: preg_t do
      if !reg[p].live then
        if isundefined(reg[p].age) then
          reg[p].age := 1;
        elsif reg[p].age < REUSE then
          reg[p].age := reg[p].age + 1;
        endif;
      elsif !exists e: entry_t do entry[e].valid & entry[e].preg = p endexists then
        undefine reg[p].value;
      endif;
    endfor;
  endrule;
endruleset;

startstate
begin
  enable := true;
  for w: word_t do
    memory[w][0] := 0;
    memory[w][1] := 1;
  endfor;
  for l: line_t do
    cached[l] := true;
  endfor;
  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
  endfor;
  pointer := 0;
  for p: preg_t do
    reg[p].live := false;
    reg[p].age := REUSE;
    undefine reg[p].value;
  endfor;
  undefine newest;
endstartstate;

invariant "one entry per key"
  forall e: entry_t do
    forall f: entry_t do
      (e < f & entry[e].valid & entry[f].valid)
        -> !(entry[e].word = entry[f].word & entry[e].kind = entry[f].kind)
    endforall
  endforall;
