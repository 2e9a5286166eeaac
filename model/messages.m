-- Zillah-HBMC message model

const
  LINE_COUNT : 2;
  WORD_COUNT : 2;
  BUFFER_COUNT : 3;
  QUEUE_DEPTH : 2;
  INBOUND_DEPTH : 1;
  MAX_VERSION : 1;

  -- adopted rules, false gives the failing variant
  SNOOP_WAITS_FOR_REFILL : true;
  FREE_AFTER_LAST_USER : true;
  STALL_UNTIL_RELEASE : true;
  REG_WRITE_WAITS : true;
  DONE_WAITS : true;
  COPYBACK_LINE_FIRST : true;
  MISS_WAITS_FOR_COPYBACK : true;
  SAME_LINE_ORDER : true;

type
  line_t : scalarset(LINE_COUNT);
  word_t : 0..WORD_COUNT-1;
  buffer_t : 0..BUFFER_COUNT-1;
  version_t : 0..MAX_VERSION;
  slot_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  inbound_slot_t : 0..INBOUND_DEPTH-1;
  inbound_count_t : 0..INBOUND_DEPTH;
  pending_slot_t : 0..BUFFER_COUNT-1;
  pending_count_t : 0..BUFFER_COUNT;
  data_t : array [word_t] of version_t;
  mask_t : array [word_t] of boolean;

  -- buffer lines and their users
  role_t : enum { POSTED, READ_LINE, COPYBACK };
  buffer_line_t : record
    free : boolean;
    line : line_t;
    role : role_t;
    written : mask_t;
    data : data_t;
    snooped : boolean;
    filled : boolean;
    owed : boolean;
    pci_user : boolean;
    bufmgr_user : boolean;
    cache_user : boolean;
    fill_user : boolean;
    drain_user : boolean;
  end;

  -- scheduler queue
  entry_kind_t : enum { SD_READ, SD_WRITE, SD_REFILL };
  entry_t : record
    kind : entry_kind_t;
    line : line_t;
    buffer : buffer_t;
  end;

  -- inbound FIFO, in PCI bus order
  in_kind_t : enum { IN_MEM_WRITE, IN_REG_WRITE, IN_MEM_READ, IN_READ_RELEASE, IN_MASTER_DONE };
  in_msg_t : record
    kind : in_kind_t;
    line : line_t;
    byte_en : mask_t;
  end;

  -- data cache, one way of the set that both lines map to
  way_t : record
    valid : boolean;
    dirty : boolean;
    line : line_t;
    data : data_t;
  end;

  miss_state_t : enum { MISS_IDLE, MISS_ALLOC, MISS_REQUEST, MISS_QUEUED };
  miss_t : record
    state : miss_state_t;
    line : line_t;
    word : word_t;
    store : boolean;
    dropped : boolean;
  end;

  copyback_state_t : enum { CB_IDLE, CB_ALLOC, CB_GRANTED, CB_COPIED };
  copyback_t : record
    state : copyback_state_t;
    line : line_t;
    buffer : buffer_t;
    data : data_t;
  end;

  cache_snoop_state_t : enum { SNOOP_IDLE, SNOOP_WAIT, SNOOP_HOLD };
  cache_snoop_t : record
    state : cache_snoop_state_t;
    line : line_t;
    write : boolean;
    buffer : buffer_t;
  end;

  bufmgr_snoop_t : enum { BM_IDLE, BM_SENT, BM_QUEUE };
  bufmgr_read_t : enum { BR_NONE, BR_ACTIVE, BR_RELEASED };
  target_read_t : enum { TR_IDLE, TR_WAIT, TR_DROP };

  -- single-entry channels between the units
  refill_msg_t : record
    valid : boolean;
    line : line_t;
    data : data_t;
  end;

  rd_msg_t : record
    valid : boolean;
    dummy : boolean;
  end;

var
  -- set once the processor and PCI stop starting new work
  draining : boolean;

  -- SDRAM and the order in which writes took effect
  sdram : array [line_t] of data_t;
  memory : array [line_t] of data_t;

  -- processor and data cache
  cpu_run : boolean;
  io_wait : boolean;
  way : way_t;
  miss : miss_t;
  copyback : copyback_t;
  cache_snoop : cache_snoop_t;

  -- buffer manager
  buffers : array [buffer_t] of buffer_line_t;
  pending : array [pending_slot_t] of buffer_t;
  pending_count : pending_count_t;
  bufmgr_snoop : bufmgr_snoop_t;
  bufmgr_dirty : boolean;
  bufmgr_read : bufmgr_read_t;
  read_buffer : buffer_t;

  -- scheduler
  queue : array [slot_t] of entry_t;
  queue_count : queue_count_t;

  -- PCI side
  inbound : array [inbound_slot_t] of in_msg_t;
  inbound_count : inbound_count_t;
  target_read : target_read_t;
  read_expect : data_t;
  reg_sent : boolean;
  master_busy : boolean;

  -- channels
  refill_msg : refill_msg_t;
  rd_msg : rd_msg_t;

-- buffer line helpers

function reserved(b : buffer_t) : boolean;
begin
  return COPYBACK_LINE_FIRST & b = BUFFER_COUNT - 1;
end;

function unused(b : buffer_t) : boolean;
begin
  return !buffers[b].pci_user & !buffers[b].bufmgr_user & !buffers[b].cache_user
       & !buffers[b].fill_user & !buffers[b].drain_user;
end;

procedure clear_buffer(b : buffer_t);
begin
  buffers[b].free := true;
  undefine buffers[b].line;
  undefine buffers[b].role;
  undefine buffers[b].written;
  undefine buffers[b].data;
  buffers[b].snooped := false;
  buffers[b].filled := false;
  buffers[b].owed := false;
end;

procedure allocate(b : buffer_t; l : line_t; r : role_t);
begin
  assert buffers[b].free "allocated a buffer line that is not free";
  assert unused(b) "buffer line reused while a user holds it";
  buffers[b].free := false;
  buffers[b].line := l;
  buffers[b].role := r;
  for w : word_t do
    buffers[b].written[w] := false;
  end;
end;

-- The failing variant of the ownership rule frees a read line as soon as
-- its PCI transfer ends, whatever queue entry still fills or drains it.
function released(b : buffer_t) : boolean;
begin
  if !FREE_AFTER_LAST_USER & buffers[b].role = READ_LINE then
    return !buffers[b].pci_user & !buffers[b].bufmgr_user;
  end;
  return unused(b);
end;

procedure free_if_unused(b : buffer_t);
begin
  if !buffers[b].free & released(b) then
    clear_buffer(b);
  end;
end;

procedure pci_done(b : buffer_t);
begin
  buffers[b].pci_user := false;
  free_if_unused(b);
end;

function owed(l : line_t; w : word_t) : boolean;
begin
  return exists b : buffer_t do
    !buffers[b].free & buffers[b].owed & buffers[b].line = l & buffers[b].written[w]
  end;
end;

-- Keep one version for each write in flight, a posted line not yet
-- snooped or a store miss, so that no write runs past MAX_VERSION.
function writable(l : line_t; w : word_t) : boolean;
var
  reserved_versions : 0..2;
begin
  reserved_versions := 0;
  for i : inbound_slot_t do
    if i < inbound_count then
      if inbound[i].kind = IN_MEM_WRITE & inbound[i].line = l & inbound[i].byte_en[w] then
        reserved_versions := reserved_versions + 1;
      end;
    end;
  end;
  for b : buffer_t do
    if !buffers[b].free then
      if buffers[b].role = POSTED & !buffers[b].snooped & buffers[b].line = l & buffers[b].written[w] then
        reserved_versions := reserved_versions + 1;
      end;
    end;
  end;
  if miss.state != MISS_IDLE then
    if miss.store & miss.line = l & miss.word = w then
      reserved_versions := reserved_versions + 1;
    end;
  end;
  return memory[l][w] + reserved_versions < MAX_VERSION;
end;

-- Mark every posted line still ahead of a register write or a master
-- completion, so that a later processor access to it is checked.
procedure owe_posted();
begin
  for p : pending_slot_t do
    if p < pending_count then
      if buffers[pending[p]].role = POSTED & !buffers[pending[p]].snooped then
        buffers[pending[p]].owed := true;
      end;
    end;
  end;
end;

function posted_waiting() : boolean;
begin
  return exists p : pending_slot_t do
    p < pending_count & buffers[pending[p]].role = POSTED
  end;
end;

procedure pending_pop(p : pending_slot_t);
begin
  for q : pending_slot_t do
    if q >= p & q + 1 < pending_count then
      pending[q] := pending[q + 1];
    end;
  end;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

-- queue helpers

procedure enqueue(k : entry_kind_t; l : line_t; b : buffer_t);
begin
  queue[queue_count].kind := k;
  queue[queue_count].line := l;
  if k = SD_REFILL then
    undefine queue[queue_count].buffer;
  else
    queue[queue_count].buffer := b;
  end;
  queue_count := queue_count + 1;
end;

procedure dequeue(i : slot_t);
begin
  for j : slot_t do
    if j >= i & j + 1 < queue_count then
      queue[j] := queue[j + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

function eligible(i : slot_t) : boolean;
begin
  return !SAME_LINE_ORDER | !exists j : slot_t do j < i & queue[j].line = queue[i].line end;
end;

-- inbound FIFO helpers

procedure push_inbound(k : in_kind_t);
begin
  inbound[inbound_count].kind := k;
  undefine inbound[inbound_count].line;
  undefine inbound[inbound_count].byte_en;
  inbound_count := inbound_count + 1;
end;

procedure pop_inbound();
begin
  for i : inbound_slot_t do
    if i + 1 < inbound_count then
      inbound[i] := inbound[i + 1];
    end;
  end;
  inbound_count := inbound_count - 1;
  undefine inbound[inbound_count];
end;

-- data cache helpers

function processor_free() : boolean;
begin
  return !draining & cpu_run & !io_wait & miss.state = MISS_IDLE;
end;

function stalled(l : line_t) : boolean;
begin
  return cache_snoop.state != SNOOP_IDLE & cache_snoop.line = l
       & (STALL_UNTIL_RELEASE | cache_snoop.state = SNOOP_WAIT);
end;

function hit(l : line_t) : boolean;
begin
  return way.valid & way.line = l;
end;

procedure invalidate_way();
begin
  way.valid := false;
  way.dirty := false;
  undefine way.line;
  undefine way.data;
end;

procedure store_word(l : line_t; w : word_t);
begin
  assert !owed(l, w) "store overtook a posted write that preceded a synchronizing event";
  memory[l][w] := memory[l][w] + 1;
  way.data[w] := memory[l][w];
  way.dirty := true;
end;

procedure load_word(l : line_t; w : word_t);
begin
  assert way.data[w] = memory[l][w] "load returned stale data";
  assert !owed(l, w) "load overtook a posted write that preceded a synchronizing event";
end;

-- Copy the victim from the data SRAM into its copy-back line. The pipeline
-- does this during the CAS latency of the refill, ahead of the first refill word.
procedure copy_victim();
begin
  buffers[copyback.buffer].data := copyback.data;
  for w : word_t do
    buffers[copyback.buffer].written[w] := true;
  end;
  undefine copyback.data;
  copyback.state := CB_COPIED;
end;

procedure clear_copyback();
begin
  copyback.state := CB_IDLE;
  undefine copyback.line;
  undefine copyback.buffer;
  undefine copyback.data;
end;

procedure clear_miss();
begin
  miss.state := MISS_IDLE;
  undefine miss.line;
  undefine miss.word;
  undefine miss.store;
  miss.dropped := false;
end;

function quiescent() : boolean;
begin
  return inbound_count = 0 & pending_count = 0 & queue_count = 0
       & miss.state = MISS_IDLE & copyback.state = CB_IDLE
       & cache_snoop.state = SNOOP_IDLE & bufmgr_snoop = BM_IDLE
       & bufmgr_read = BR_NONE & target_read = TR_IDLE
       & !refill_msg.valid & !rd_msg.valid
       & !master_busy & !io_wait;
end;

startstate
begin
  draining := false;
  for l : line_t do
    for w : word_t do
      sdram[l][w] := 0;
      memory[l][w] := 0;
    end;
  end;

  cpu_run := false;
  io_wait := false;
  invalidate_way();
  clear_miss();
  clear_copyback();
  cache_snoop.state := SNOOP_IDLE;
  undefine cache_snoop.line;
  undefine cache_snoop.write;
  undefine cache_snoop.buffer;

  for b : buffer_t do
    buffers[b].pci_user := false;
    buffers[b].bufmgr_user := false;
    buffers[b].cache_user := false;
    buffers[b].fill_user := false;
    buffers[b].drain_user := false;
    clear_buffer(b);
  end;
  undefine pending;
  pending_count := 0;
  bufmgr_snoop := BM_IDLE;
  bufmgr_dirty := false;
  bufmgr_read := BR_NONE;
  undefine read_buffer;

  undefine queue;
  queue_count := 0;

  undefine inbound;
  inbound_count := 0;
  target_read := TR_IDLE;
  undefine read_expect;
  reg_sent := false;
  master_busy := false;

  refill_msg.valid := false;
  undefine refill_msg.line;
  undefine refill_msg.data;
  rd_msg.valid := false;
  rd_msg.dummy := false;
end;

-- processor accesses

ruleset l : line_t; w : word_t do

  rule "load hit"
    processor_free() & hit(l) & !stalled(l)
  ==>
  begin
    load_word(l, w);
  end;

  rule "store hit"
    processor_free() & hit(l) & !stalled(l) & writable(l, w)
  ==>
  begin
    store_word(l, w);
  end;

  ruleset store : boolean do
    rule "miss"
      processor_free() & !hit(l) & !stalled(l)
      & (!store | writable(l, w))
      & (!MISS_WAITS_FOR_COPYBACK | copyback.state = CB_IDLE)
      & (!(way.valid & way.dirty) | copyback.state = CB_IDLE)
    ==>
    begin
      -- move a dirty victim to the copy-back register
      if way.valid & way.dirty then
        copyback.state := CB_ALLOC;
        copyback.line := way.line;
        copyback.data := way.data;
      end;
      invalidate_way();

      miss.line := l;
      miss.word := w;
      miss.store := store;
      miss.dropped := false;
      if copyback.state = CB_ALLOC & COPYBACK_LINE_FIRST then
        miss.state := MISS_ALLOC;
      else
        miss.state := MISS_REQUEST;
      end;
    end;
  end;

end;

rule "processor reads PCI"
  processor_free() & !master_busy
==>
begin
  io_wait := true;
  master_busy := true;
end;

-- copy-back line and refill

ruleset b : buffer_t do
  rule "copy-back line granted"
    copyback.state = CB_ALLOC & buffers[b].free
  ==>
  begin
    allocate(b, copyback.line, COPYBACK);
    buffers[b].cache_user := true;
    copyback.buffer := b;
    copyback.state := CB_GRANTED;
    if miss.state = MISS_ALLOC then
      miss.state := MISS_REQUEST;
    end;
    if miss.state = MISS_QUEUED then
      copy_victim();
    end;
  end;
end;

rule "refill queued"
  miss.state = MISS_REQUEST & queue_count < QUEUE_DEPTH & !stalled(miss.line)
==>
begin
  enqueue(SD_REFILL, miss.line, 0);
  miss.state := MISS_QUEUED;
  if copyback.state = CB_GRANTED then
    copy_victim();
  end;
end;

rule "copy-back queued"
  copyback.state = CB_COPIED & queue_count < QUEUE_DEPTH
==>
begin
  enqueue(SD_WRITE, copyback.line, copyback.buffer);
  buffers[copyback.buffer].cache_user := false;
  buffers[copyback.buffer].drain_user := true;
  clear_copyback();
end;

rule "refill data"
  refill_msg.valid
==>
var
  l : line_t;
  w : word_t;
begin
  if miss.state != MISS_QUEUED then
    error "refill data without a refill in flight";
  end;
  if refill_msg.line != miss.line then
    error "refill data for another line";
  end;
  if copyback.state = CB_ALLOC | copyback.state = CB_GRANTED then
    error "refill data would overwrite a dirty victim that has no copy-back line";
  end;

  l := miss.line;
  w := miss.word;
  way.valid := true;
  way.dirty := false;
  way.line := l;
  way.data := refill_msg.data;
  refill_msg.valid := false;
  undefine refill_msg.line;
  undefine refill_msg.data;

  -- A load whose refill was overtaken by a snoop is ordered before that
  -- snoop, so it is not held to the newer data.
  if miss.store then
    store_word(l, w);
  elsif !miss.dropped then
    load_word(l, w);
  end;

  -- The failing variant of the refill rule leaves the line invalid when a
  -- snoop met the miss register, which loses a merged store.
  if miss.dropped then
    invalidate_way();
  end;
  clear_miss();
end;

-- data cache snoop port

-- Keep snoop_ready low until the last snoop is released, so the next
-- snoop waits for the release pulse.
rule "snoop compared"
  bufmgr_snoop = BM_IDLE & pending_count > 0 & cache_snoop.state = SNOOP_IDLE
==>
begin
  cache_snoop.state := SNOOP_WAIT;
  cache_snoop.line := buffers[pending[0]].line;
  cache_snoop.write := buffers[pending[0]].role = POSTED;
  cache_snoop.buffer := pending[0];
  bufmgr_snoop := BM_SENT;
end;

rule "snoop acts"
  cache_snoop.state = SNOOP_WAIT
  & !(copyback.state != CB_IDLE & copyback.line = cache_snoop.line)
  & !(SNOOP_WAITS_FOR_REFILL & miss.state = MISS_QUEUED & miss.line = cache_snoop.line)
==>
var
  s : line_t;
  b : buffer_t;
  dirty : boolean;
begin
  s := cache_snoop.line;
  b := cache_snoop.buffer;
  dirty := false;

  if miss.state = MISS_QUEUED & miss.line = s then
    miss.dropped := true;
  end;

  if cache_snoop.write then
    -- the posted write takes effect here
    for w : word_t do
      if buffers[b].written[w] then
        memory[s][w] := memory[s][w] + 1;
        buffers[b].data[w] := memory[s][w];
      end;
    end;
    if hit(s) then
      if way.dirty then
        for w : word_t do
          if !buffers[b].written[w] then
            buffers[b].data[w] := way.data[w];
            buffers[b].written[w] := true;
          end;
        end;
        dirty := true;
      end;
      invalidate_way();
    end;
  else
    if bufmgr_read = BR_ACTIVE & read_buffer = b then
      read_expect := memory[s];
    end;
    if hit(s) & way.dirty then
      buffers[b].data := way.data;
      for w : word_t do
        buffers[b].written[w] := true;
      end;
      way.dirty := false;
      dirty := true;
    end;
  end;

  buffers[b].snooped := true;
  buffers[b].owed := false;
  if bufmgr_snoop != BM_SENT then
    error "snoop done without a snoop";
  end;
  bufmgr_dirty := dirty;
  bufmgr_snoop := BM_QUEUE;
  cache_snoop.state := SNOOP_HOLD;
end;

-- buffer manager, inbound messages in order

ruleset b : buffer_t do
  rule "posted line taken"
    inbound_count > 0 & inbound[0].kind = IN_MEM_WRITE
    & buffers[b].free & !reserved(b)
  ==>
  begin
    allocate(b, inbound[0].line, POSTED);
    buffers[b].written := inbound[0].byte_en;
    buffers[b].bufmgr_user := true;
    pending[pending_count] := b;
    pending_count := pending_count + 1;
    pop_inbound();
  end;

  rule "read line taken"
    inbound_count > 0 & inbound[0].kind = IN_MEM_READ
    & buffers[b].free & !reserved(b)
  ==>
  begin
    if bufmgr_read != BR_NONE then
      error "delayed read while the last stream is open";
    end;
    allocate(b, inbound[0].line, READ_LINE);
    buffers[b].pci_user := true;
    buffers[b].bufmgr_user := true;
    pending[pending_count] := b;
    pending_count := pending_count + 1;
    bufmgr_read := BR_ACTIVE;
    read_buffer := b;
    pop_inbound();
  end;
end;

rule "register write takes effect"
  inbound_count > 0 & inbound[0].kind = IN_REG_WRITE
  & (!REG_WRITE_WAITS | !posted_waiting())
==>
begin
  if cpu_run then
    error "second run bit write";
  end;
  owe_posted();
  cpu_run := true;
  pop_inbound();
end;

rule "master completion to processor"
  inbound_count > 0 & inbound[0].kind = IN_MASTER_DONE
  & (!DONE_WAITS | !posted_waiting())
==>
begin
  if !io_wait then
    error "master completion without a processor read";
  end;
  owe_posted();
  io_wait := false;
  pop_inbound();
end;

rule "read release"
  inbound_count > 0 & inbound[0].kind = IN_READ_RELEASE
==>
var
  b : buffer_t;
begin
  switch bufmgr_read
  case BR_NONE:
    -- the stream ended before the release arrived
  case BR_ACTIVE:
    b := read_buffer;
    undefine read_buffer;
    bufmgr_read := BR_RELEASED;
    if buffers[b].bufmgr_user & !buffers[b].snooped
       & !(bufmgr_snoop != BM_IDLE & pending[0] = b) then
      for p : pending_slot_t do
        if p < pending_count then
          if pending[p] = b then
            pending_pop(p);
          end;
        end;
      end;
      buffers[b].bufmgr_user := false;
    end;
    pci_done(b);
  case BR_RELEASED:
    error "second release of one read";
  end;
  pop_inbound();
end;

-- buffer manager, snoops in arrival order

rule "snooped line queued"
  bufmgr_snoop = BM_QUEUE & queue_count < QUEUE_DEPTH
==>
var
  b : buffer_t;
begin
  b := pending[0];
  if buffers[b].role = POSTED | bufmgr_dirty then
    enqueue(SD_WRITE, buffers[b].line, b);
    buffers[b].drain_user := true;
    if buffers[b].role = READ_LINE then
      buffers[b].filled := true;
    end;
  else
    enqueue(SD_READ, buffers[b].line, b);
    buffers[b].fill_user := true;
  end;
  buffers[b].bufmgr_user := false;
  pending_pop(0);
  bufmgr_snoop := BM_IDLE;
  bufmgr_dirty := false;

  -- snoop_release
  if cache_snoop.state != SNOOP_HOLD then
    error "snoop release without a snoop";
  end;
  cache_snoop.state := SNOOP_IDLE;
  undefine cache_snoop.line;
  undefine cache_snoop.write;
  undefine cache_snoop.buffer;
end;

-- buffer manager, read data to the target

rule "read data sent"
  bufmgr_read = BR_ACTIVE & !rd_msg.valid
  & buffers[read_buffer].filled & !buffers[read_buffer].fill_user
==>
var
  b : buffer_t;
begin
  b := read_buffer;
  assert buffers[b].pci_user "read data from a line without its PCI user";
  assert buffers[b].data = read_expect "PCI read returned data other than at its snoop";
  undefine read_expect;
  rd_msg.valid := true;
  rd_msg.dummy := false;
  bufmgr_read := BR_NONE;
  undefine read_buffer;
  pci_done(b);
end;

rule "read stream ended"
  bufmgr_read = BR_RELEASED & !rd_msg.valid
==>
begin
  rd_msg.valid := true;
  rd_msg.dummy := true;
  bufmgr_read := BR_NONE;
end;

-- scheduler, row-hit reordering left free within the same-line rule

ruleset i : slot_t do
  rule "scheduler issues"
    i < queue_count & eligible(i)
    & !(queue[i].kind = SD_REFILL & refill_msg.valid)
  ==>
  var
    b : buffer_t;
    l : line_t;
  begin
    l := queue[i].line;
    switch queue[i].kind
    case SD_WRITE:
      b := queue[i].buffer;
      assert !buffers[b].free & buffers[b].line = l & buffers[b].drain_user
        "write drains a buffer line that was given away";
      for w : word_t do
        if buffers[b].written[w] then
          assert buffers[b].data[w] >= sdram[l][w] "SDRAM overwritten with older data";
          sdram[l][w] := buffers[b].data[w];
        end;
      end;
      buffers[b].drain_user := false;
      free_if_unused(b);
    case SD_READ:
      b := queue[i].buffer;
      assert !buffers[b].free & buffers[b].line = l & buffers[b].fill_user
        "read fills a buffer line that was given away";
      buffers[b].data := sdram[l];
      for w : word_t do
        buffers[b].written[w] := true;
      end;
      buffers[b].filled := true;
      buffers[b].fill_user := false;
      free_if_unused(b);
    case SD_REFILL:
      refill_msg.valid := true;
      refill_msg.line := l;
      refill_msg.data := sdram[l];
    end;
    dequeue(i);
  end;
end;

-- PCI target and master

function write_in_flight() : boolean;
begin
  return (exists i : inbound_slot_t do i < inbound_count & inbound[i].kind = IN_MEM_WRITE end)
       | (exists p : pending_slot_t do p < pending_count & buffers[pending[p]].role = POSTED end);
end;

ruleset l : line_t; w : word_t; both : boolean do
  rule "PCI posts a write"
    !draining & inbound_count < INBOUND_DEPTH & !write_in_flight()
    & forall v : word_t do (v != w & !both) | writable(l, v) end
  ==>
  begin
    push_inbound(IN_MEM_WRITE);
    inbound[inbound_count - 1].line := l;
    for v : word_t do
      inbound[inbound_count - 1].byte_en[v] := v = w | both;
    end;
  end;
end;

ruleset l : line_t do
  rule "PCI starts a delayed read"
    !draining & inbound_count < INBOUND_DEPTH & target_read = TR_IDLE
  ==>
  begin
    push_inbound(IN_MEM_READ);
    inbound[inbound_count - 1].line := l;
    target_read := TR_WAIT;
  end;
end;

rule "PCI abandons the delayed read"
  inbound_count < INBOUND_DEPTH & target_read = TR_WAIT
==>
begin
  push_inbound(IN_READ_RELEASE);
  target_read := TR_DROP;
end;

rule "PCI takes read data"
  rd_msg.valid
==>
begin
  switch target_read
  case TR_WAIT:
    if rd_msg.dummy then
      error "stream ended before its data";
    end;
  case TR_DROP:
  case TR_IDLE:
    error "read data without a delayed read";
  end;
  target_read := TR_IDLE;
  rd_msg.valid := false;
  rd_msg.dummy := false;
end;

rule "PCI writes the run bit"
  !draining & inbound_count < INBOUND_DEPTH & !reg_sent
==>
begin
  push_inbound(IN_REG_WRITE);
  reg_sent := true;
end;

rule "PCI master completes"
  master_busy & inbound_count < INBOUND_DEPTH
==>
begin
  push_inbound(IN_MASTER_DONE);
  master_busy := false;
end;

-- drain, for the deadlock check

rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

rule "idle"
  draining & quiescent()
==>
begin
end;

-- properties

invariant "cached line holds the latest data"
  way.valid -> forall w : word_t do way.data[w] = memory[way.line][w] end;

invariant "SDRAM holds the latest data when idle"
  quiescent() -> forall l : line_t do
    (way.valid & way.dirty & way.line = l)
    | forall w : word_t do sdram[l][w] = memory[l][w] end
  end;

invariant "every buffer line is free when idle"
  quiescent() -> forall b : buffer_t do buffers[b].free end;
