-- Zillah-HBMC data cache pipeline model

const
  WAY_COUNT : 2;
  WORD_COUNT : 2;
  LINE_COUNT : 3;
  CHECKED_LINES : 2;
  PROCESSOR_WORDS : 1;
  MAX_VERSION : 1;
  REFILL_LATENCY : 3;

  -- adopted rules, false gives the failing variant
  SNOOP_CHECKS_M2 : true;
  M2_USES_VALID_FLOPS : true;
  M1_READS_WHEN_ADVANCING : true;
  STALL_UNTIL_RELEASE : true;
  COPYBACK_LINE_FIRST : true;
  VICTIM_COPY_FIRST : true;
  VICTIM_NOT_SNOOPED : true;

type
  way_t : 0..WAY_COUNT-1;
  word_t : 0..WORD_COUNT-1;
  word_count_t : 0..WORD_COUNT;
  line_t : 0..LINE_COUNT-1;
  checked_t : 0..CHECKED_LINES-1;
  version_t : 0..MAX_VERSION;
  latency_t : 0..REFILL_LATENCY;
  data_t : array [word_t] of version_t;
  mask_t : array [word_t] of boolean;

  op_t : enum { OP_LOAD, OP_STORE };

  -- M1 holds the address, and what it read when it samples early
  m1_t : record
    valid : boolean;
    op : op_t;
    line : line_t;
    word : word_t;
    sampled : boolean;
    hit : boolean;
    way : way_t;
    value : version_t;
    expect : version_t;
  end;

  m2_t : record
    valid : boolean;
    op : op_t;
    line : line_t;
    word : word_t;
    hit : boolean;
    way : way_t;
    value : version_t;
    expect : version_t;
  end;

  store_buffer_t : record
    valid : boolean;
    way : way_t;
    line : checked_t;
    word : word_t;
    data : version_t;
  end;

  miss_state_t : enum { MISS_IDLE, MISS_ALLOC, MISS_REQUEST, MISS_QUEUED, MISS_ISSUED, MISS_WORDS };
  miss_t : record
    state : miss_state_t;
    op : op_t;
    line : line_t;
    word : word_t;
    way : way_t;
    data : data_t;
    latency : latency_t;
    received : word_count_t;
  end;

  copyback_state_t : enum { CB_IDLE, CB_ALLOC, CB_COPYING, CB_COPIED };
  copyback_t : record
    state : copyback_state_t;
    line : checked_t;
    way : way_t;
    copied : word_count_t;
    data : data_t;
  end;

  snoop_state_t : enum { SNOOP_IDLE, SNOOP_WAIT, SNOOP_COPY, SNOOP_HOLD };
  snoop_t : record
    state : snoop_state_t;
    line : checked_t;
    write : boolean;
    byte_en : mask_t;
    way : way_t;
    copied : word_count_t;
    dirty : boolean;
    data : data_t;
  end;

  -- requests from bufmgr
  snoop_kind_t : enum { SNOOP_READ, SNOOP_WRITE_FIRST, SNOOP_WRITE_SECOND, SNOOP_WRITE_BOTH };
  snoop_request_t : record
    valid : boolean;
    kind : snoop_kind_t;
    line : checked_t;
  end;

  e_t : record
    valid : boolean;
    op : op_t;
    line : line_t;
    word : word_t;
  end;

  -- user of the data SRAM port in a cycle
  port_user_t : enum { PORT_NONE, PORT_REFILL, PORT_VICTIM, PORT_SNOOP, PORT_M1, PORT_STORE_BUFFER };

var
  -- set while the processor and bufmgr start no new work
  draining : boolean;

  -- inputs, held until the clock takes them
  e : e_t;
  snoop_request : snoop_request_t;

  -- tag SRAM, data SRAM and flops
  tags : array [way_t] of line_t;
  ways : array [way_t] of data_t;
  valid : array [way_t] of boolean;
  dirty : array [way_t] of boolean;
  lru : way_t;

  -- pipeline and tables
  m1 : m1_t;
  m2 : m2_t;
  store_buffer : store_buffer_t;
  miss : miss_t;
  copyback : copyback_t;
  snoop : snoop_t;

  -- the rest of the chip: SDRAM as seen through the queue, and the write order
  sdram : array [checked_t] of data_t;
  memory : array [checked_t] of data_t;

-- helpers

function checked(l : line_t) : boolean;
begin
  return l < CHECKED_LINES;
end;

function present(l : line_t) : boolean;
begin
  return exists w : way_t do valid[w] & tags[w] = l end;
end;

function way_of(l : line_t) : way_t;
begin
  for w : way_t do
    if valid[w] & tags[w] = l then
      return w;
    end;
  end;
  error "way_of on a line that is not present";
end;

function victim_way() : way_t;
begin
  if !valid[0] then
    return 0;
  elsif !valid[1] then
    return 1;
  end;
  return lru;
end;

function snoop_stalls(l : line_t) : boolean;
begin
  return snoop.state != SNOOP_IDLE & snoop.line = l
       & (STALL_UNTIL_RELEASE | snoop.state != SNOOP_HOLD);
end;

-- A store in flight on a word keeps the version that it will write.
function writable(l : checked_t; w : word_t) : boolean;
begin
  return memory[l][w] < MAX_VERSION
       & !(e.valid & e.op = OP_STORE & e.line = l & e.word = w)
       & !(m1.valid & m1.op = OP_STORE & m1.line = l & m1.word = w)
       & !(m2.valid & m2.op = OP_STORE & m2.line = l & m2.word = w)
       & !(miss.state != MISS_IDLE & miss.op = OP_STORE & miss.line = l & miss.word = w)
       & !(snoop_request.valid & snoop_request.line = l
           & (snoop_request.kind = SNOOP_WRITE_BOTH
              | (snoop_request.kind = SNOOP_WRITE_FIRST & w = 0)
              | (snoop_request.kind = SNOOP_WRITE_SECOND & w = 1)))
       & !((snoop.state = SNOOP_WAIT | snoop.state = SNOOP_COPY)
           & snoop.write & snoop.line = l & snoop.byte_en[w]);
end;

-- Snoop waits: a store to the line in M2 or in the store buffer drains first,
-- a requested refill of the line and its access complete, and a victim of the
-- line is queued.
function snoop_blocked() : boolean;
begin
  return (SNOOP_CHECKS_M2 & m2.valid & m2.op = OP_STORE & m2.line = snoop.line)
       | (store_buffer.valid & store_buffer.line = snoop.line)
       | (miss.state != MISS_IDLE & miss.state != MISS_ALLOC & miss.state != MISS_REQUEST
          & miss.line = snoop.line)
       | (copyback.state != CB_IDLE & copyback.line = snoop.line);
end;

function words_to_copy() : boolean;
begin
  return snoop.state = SNOOP_COPY & snoop.dirty & snoop.copied < WORD_COUNT;
end;

procedure clear_m1();
begin
  m1.valid := false;
  undefine m1.op;
  undefine m1.line;
  undefine m1.word;
  m1.sampled := false;
  undefine m1.hit;
  undefine m1.way;
  undefine m1.value;
  undefine m1.expect;
end;

procedure clear_m2();
begin
  m2.valid := false;
  undefine m2.op;
  undefine m2.line;
  undefine m2.word;
  undefine m2.hit;
  undefine m2.way;
  undefine m2.value;
  undefine m2.expect;
end;

procedure clear_store_buffer();
begin
  store_buffer.valid := false;
  undefine store_buffer.way;
  undefine store_buffer.line;
  undefine store_buffer.word;
  undefine store_buffer.data;
end;

procedure clear_miss();
begin
  miss.state := MISS_IDLE;
  undefine miss.op;
  undefine miss.line;
  undefine miss.word;
  undefine miss.way;
  undefine miss.data;
  undefine miss.latency;
  undefine miss.received;
end;

procedure clear_copyback();
begin
  copyback.state := CB_IDLE;
  undefine copyback.line;
  undefine copyback.way;
  undefine copyback.copied;
  undefine copyback.data;
end;

procedure clear_snoop();
begin
  snoop.state := SNOOP_IDLE;
  undefine snoop.line;
  undefine snoop.write;
  undefine snoop.byte_en;
  undefine snoop.way;
  undefine snoop.copied;
  undefine snoop.dirty;
  undefine snoop.data;
end;

procedure clear_way(w : way_t);
begin
  valid[w] := false;
  dirty[w] := false;
  undefine tags[w];
  undefine ways[w];
end;

-- Read one word as the pipeline sees it, store buffer first.
procedure sample(var hit : boolean; var way : way_t; var value : version_t;
                 var expect : version_t; l : line_t; w : word_t);
begin
  hit := present(l);
  if hit then
    way := way_of(l);
    if checked(l) then
      if store_buffer.valid & store_buffer.way = way & store_buffer.word = w then
        value := store_buffer.data;
      else
        value := ways[way][w];
      end;
    else
      undefine value;
    end;
  else
    undefine way;
    undefine value;
  end;
  if checked(l) then
    expect := memory[l][w];
  else
    undefine expect;
  end;
end;

function idle() : boolean;
begin
  return !e.valid & !snoop_request.valid
       & !m1.valid & !m2.valid & !store_buffer.valid & miss.state = MISS_IDLE
       & copyback.state = CB_IDLE & snoop.state = SNOOP_IDLE;
end;

startstate
begin
  draining := false;
  e.valid := false;
  undefine e.op;
  undefine e.line;
  undefine e.word;
  snoop_request.valid := false;
  undefine snoop_request.kind;
  undefine snoop_request.line;
  for w : way_t do
    clear_way(w);
  end;
  lru := 0;
  clear_m1();
  clear_m2();
  clear_store_buffer();
  clear_miss();
  clear_copyback();
  clear_snoop();
  for l : checked_t do
    for w : word_t do
      sdram[l][w] := 0;
      memory[l][w] := 0;
    end;
  end;
end;

function snoop_fits(kind : snoop_kind_t; l : checked_t) : boolean;
begin
  switch kind
  case SNOOP_WRITE_FIRST:
    return writable(l, 0);
  case SNOOP_WRITE_SECOND:
    return writable(l, 1);
  case SNOOP_WRITE_BOTH:
    return writable(l, 0) & writable(l, 1);
  else
    return true;
  end;
end;

-- processor and the rest of the chip

ruleset op : op_t; line : line_t; word : word_t do
  rule "instruction in E"
    !draining & !e.valid & word < PROCESSOR_WORDS
    & (op = OP_LOAD | (checked(line) & writable(line, word)))
  ==>
  begin
    e.valid := true;
    e.op := op;
    e.line := line;
    e.word := word;
  end;
end;

ruleset kind : snoop_kind_t; line : checked_t do
  rule "bufmgr sends a snoop"
    !draining & !snoop_request.valid & snoop.state = SNOOP_IDLE & snoop_fits(kind, line)
  ==>
  begin
    snoop_request.valid := true;
    snoop_request.kind := kind;
    snoop_request.line := line;
  end;
end;

rule "bufmgr grants a copy-back line"
  copyback.state = CB_ALLOC
==>
begin
  copyback.state := CB_COPYING;
  if miss.state = MISS_ALLOC then
    miss.state := MISS_REQUEST;
  end;
end;

-- The scheduler queue keeps the order of one line, so SDRAM is read and
-- written here at the moment each request enters the queue.
rule "queue takes the refill"
  miss.state = MISS_REQUEST & !snoop_stalls(miss.line)
==>
begin
  if checked(miss.line) then
    miss.data := sdram[miss.line];
  end;
  miss.received := 0;
  miss.state := MISS_QUEUED;
end;

rule "queue takes the copy-back"
  copyback.state = CB_COPIED & miss.state != MISS_REQUEST & miss.state != MISS_ALLOC
==>
begin
  sdram[copyback.line] := copyback.data;
  clear_copyback();
end;

rule "scheduler issues the refill"
  miss.state = MISS_QUEUED
==>
begin
  miss.state := MISS_ISSUED;
  miss.latency := REFILL_LATENCY - 1;
end;

-- the posted line, or the copy-back of a dirty read, enters the queue
rule "bufmgr queues the snooped line"
  snoop.state = SNOOP_HOLD
==>
begin
  for x : word_t do
    if (snoop.write & snoop.byte_en[x]) | snoop.dirty then
      sdram[snoop.line][x] := snoop.data[x];
    end;
  end;
  clear_snoop();
end;

-- one core clock
rule "clock"
  true
==>
var
  port : port_user_t;
  tag_busy : boolean;
  refill_word : boolean;
  m2_hit : boolean;
  m2_moves : boolean;
  m1_moves : boolean;
  snoop_acts : boolean;
  snoop_way : way_t;
  snoop_dirty : boolean;
  victim : way_t;
  vw : word_t;
begin
  -- the snoop decides on the registers at the start of the cycle
  snoop_acts := snoop.state = SNOOP_WAIT & !snoop_blocked();
  snoop_dirty := false;
  undefine snoop_way;
  if snoop_acts & present(snoop.line) then
    snoop_way := way_of(snoop.line);
    snoop_dirty := dirty[snoop_way];
  end;

  -- a new snoop reads the tag SRAM this cycle
  tag_busy := snoop_request.valid;

  -- refill word due this cycle
  refill_word := miss.state = MISS_WORDS
               | (miss.state = MISS_ISSUED & miss.latency = 0);

  -- decide M2 first
  m2_hit := false;
  m2_moves := !m2.valid;
  if m2.valid then
    m2_hit := m2.hit;
    if m2_hit & M2_USES_VALID_FLOPS then
      m2_hit := valid[m2.way] & tags[m2.way] = m2.line;
    end;
    if m2_hit then
      m2_moves := m2.op = OP_LOAD | !store_buffer.valid;
    else
      m2_moves := miss.state = MISS_IDLE & copyback.state = CB_IDLE
                & !(VICTIM_NOT_SNOOPED & snoop.state != SNOOP_IDLE
                    & valid[victim_way()] & tags[victim_way()] = snoop.line);
    end;
  end;

  -- data SRAM port, highest priority first
  if refill_word then
    port := PORT_REFILL;
  elsif copyback.state = CB_COPYING & (VICTIM_COPY_FIRST | !words_to_copy()) then
    port := PORT_VICTIM;
  elsif words_to_copy() then
    port := PORT_SNOOP;
  elsif m1.valid & !tag_busy & miss.state = MISS_IDLE
        & ((M1_READS_WHEN_ADVANCING & m2_moves & !(m2.valid & !m2_hit))
           | (!M1_READS_WHEN_ADVANCING & !m1.sampled)) then
    port := PORT_M1;
  elsif store_buffer.valid then
    port := PORT_STORE_BUFFER;
  else
    port := PORT_NONE;
  end;

  -- M1 reads
  m1_moves := false;
  if port = PORT_M1 then
    sample(m1.hit, m1.way, m1.value, m1.expect, m1.line, m1.word);
    m1.sampled := true;
  end;
  if m1.valid & m1.sampled & m2_moves & !(m2.valid & !m2_hit) & miss.state = MISS_IDLE then
    m1_moves := true;
  end;

  -- M2
  if m2.valid & m2_moves then
    if m2_hit then
      if m2.op = OP_LOAD then
        if checked(m2.line) then
          assert m2.value = m2.expect "load returned stale data";
        end;
      else
        assert valid[m2.way] & tags[m2.way] = m2.line
          "store hit on a line that is no longer in the cache";
        memory[m2.line][m2.word] := memory[m2.line][m2.word] + 1;
        store_buffer.valid := true;
        store_buffer.way := m2.way;
        store_buffer.line := m2.line;
        store_buffer.word := m2.word;
        store_buffer.data := memory[m2.line][m2.word];
        dirty[m2.way] := true;
      end;
      lru := (m2.way + 1) % WAY_COUNT;
    else
      -- miss, the victim leaves the tables at once
      victim := victim_way();
      if valid[victim] & dirty[victim] then
        copyback.state := CB_ALLOC;
        copyback.line := tags[victim];
        copyback.way := victim;
        copyback.copied := 0;
        undefine copyback.data;
      else
        undefine ways[victim];
      end;
      valid[victim] := false;
      dirty[victim] := false;
      undefine tags[victim];

      miss.op := m2.op;
      miss.line := m2.line;
      miss.word := m2.word;
      miss.way := victim;
      if copyback.state = CB_ALLOC & COPYBACK_LINE_FIRST then
        miss.state := MISS_ALLOC;
      else
        miss.state := MISS_REQUEST;
      end;
    end;
    clear_m2();
  end;

  -- M1 to M2
  if m1_moves then
    m2.valid := true;
    m2.op := m1.op;
    m2.line := m1.line;
    m2.word := m1.word;
    m2.hit := m1.hit;
    if m1.hit then
      m2.way := m1.way;
      if checked(m1.line) then
        m2.value := m1.value;
      end;
    end;
    if checked(m1.line) then
      m2.expect := m1.expect;
    end;
    clear_m1();
  end;

  -- E to M1
  if e.valid & !m1.valid & miss.state = MISS_IDLE & !tag_busy & !snoop_stalls(e.line) then
    m1.valid := true;
    m1.op := e.op;
    m1.line := e.line;
    m1.word := e.word;
    m1.sampled := false;
    e.valid := false;
    undefine e.op;
    undefine e.line;
    undefine e.word;
  end;

  -- store buffer drains when the port is free
  if port = PORT_STORE_BUFFER then
    ways[store_buffer.way][store_buffer.word] := store_buffer.data;
    clear_store_buffer();
  end;

  -- victim copy
  if port = PORT_VICTIM then
    vw := copyback.copied;
    copyback.data[vw] := ways[copyback.way][vw];
    copyback.copied := copyback.copied + 1;
    if copyback.copied = WORD_COUNT then
      copyback.state := CB_COPIED;
    end;
  end;

  -- refill words, critical word first
  if port = PORT_REFILL then
    if copyback.state != CB_IDLE & copyback.state != CB_COPIED then
      if copyback.way = miss.way then
        error "refill word overwrites a dirty victim that is not copied out";
      end;
    end;
    vw := (miss.word + miss.received) % WORD_COUNT;
    if checked(miss.line) then
      ways[miss.way][vw] := miss.data[vw];
    else
      undefine ways[miss.way][vw];
    end;
    miss.received := miss.received + 1;
    miss.state := MISS_WORDS;
    undefine miss.latency;
    if miss.received = WORD_COUNT then
      tags[miss.way] := miss.line;
      valid[miss.way] := true;
      dirty[miss.way] := false;
      lru := (miss.way + 1) % WAY_COUNT;
      if checked(miss.line) then
        if miss.op = OP_LOAD then
          assert ways[miss.way][miss.word] = memory[miss.line][miss.word]
            "refill returned stale data";
        else
          memory[miss.line][miss.word] := memory[miss.line][miss.word] + 1;
          ways[miss.way][miss.word] := memory[miss.line][miss.word];
          dirty[miss.way] := true;
        end;
      end;
      clear_miss();
    end;
  elsif miss.state = MISS_ISSUED then
    miss.latency := miss.latency - 1;
  end;

  -- snoop waits, then copies a dirty line one word a cycle
  if snoop_acts then
    snoop.copied := 0;
    snoop.dirty := snoop_dirty;
    if snoop_dirty then
      snoop.way := snoop_way;
    end;
    snoop.state := SNOOP_COPY;
  elsif port = PORT_SNOOP then
    assert valid[snoop.way] & tags[snoop.way] = snoop.line
      "snoop copies a line that has left the cache";
    vw := snoop.copied;
    if !(snoop.write & snoop.byte_en[vw]) then
      snoop.data[vw] := ways[snoop.way][vw];
    end;
    snoop.copied := snoop.copied + 1;
  end;

  -- act once every word needed is copied
  if snoop.state = SNOOP_COPY & (!snoop.dirty | snoop.copied = WORD_COUNT)
     & port != PORT_SNOOP then
    if snoop.write then
      for x : word_t do
        if snoop.byte_en[x] then
          memory[snoop.line][x] := memory[snoop.line][x] + 1;
          snoop.data[x] := memory[snoop.line][x];
        end;
      end;
      if present(snoop.line) then
        clear_way(way_of(snoop.line));
      end;
    else
      if snoop.dirty then
        assert snoop.data = memory[snoop.line] "snoop copied stale data for a PCI read";
        dirty[snoop.way] := false;
      end;
    end;
    snoop.state := SNOOP_HOLD;
  end;

  if snoop_request.valid then
    snoop.state := SNOOP_WAIT;
    snoop.line := snoop_request.line;
    snoop.write := snoop_request.kind != SNOOP_READ;
    for x : word_t do
      snoop.byte_en[x] := (snoop_request.kind = SNOOP_WRITE_BOTH)
                        | (snoop_request.kind = SNOOP_WRITE_FIRST & x = 0)
                        | (snoop_request.kind = SNOOP_WRITE_SECOND & x = 1);
    end;
    snoop_request.valid := false;
    undefine snoop_request.kind;
    undefine snoop_request.line;
  end;

  -- LRU only matters with both ways valid
  if !valid[0] | !valid[1] then
    lru := 0;
  end;
end;

-- The processor and bufmgr may stop starting work at any time. A drained
-- state whose only successor is itself is then a deadlock.
rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

rule "traffic resumes"
  draining & idle()
==>
begin
  draining := false;
end;

-- properties

invariant "cached line holds the latest data"
  forall w : way_t do
    (valid[w] & tags[w] < CHECKED_LINES) ->
      forall x : word_t do
        (store_buffer.valid & store_buffer.way = w & store_buffer.word = x)
        | ways[w][x] = memory[tags[w]][x]
      end
  end;

invariant "store buffer holds the latest data"
  store_buffer.valid -> store_buffer.data = memory[store_buffer.line][store_buffer.word];

invariant "SDRAM holds the latest data when idle"
  idle() -> forall l : checked_t do
    (present(l) & dirty[way_of(l)])
    | forall x : word_t do sdram[l][x] = memory[l][x] end
  end;
