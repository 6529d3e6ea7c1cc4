-- Probe, fetch and fill messages

const
  PIPES: 2;
  RAYS: 1;              -- rays of one pipeline in one frame
  KEYS: 3;              -- all hash to one bucket
  POINTERS: 2;
  ENTRIES: 2;           -- entries of a bucket
  QUEUE_DEPTH: 1;       -- probe queue and probe credits
  FETCH_CREDITS: 1;
  INSERTS: 2;
  FRAMES: 2;

  -- Variant switches. The checked design has all three on; the other
  -- settings are the bad inputs.
  INSERT_WAITS: true;
  FLUSH_ON_START: true;
  RESPONSE_IN_ORDER: true;

type
  pipe_t: 0..PIPES-1;
  ray_t: 0..RAYS-1;
  key_t: 0..KEYS-1;
  pointer_t: 1..POINTERS;
  entry_t: 0..ENTRIES-1;
  frame_t: 0..FRAMES-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  fetch_count_t: 0..FETCH_CREDITS;
  order_index_t: 0..PIPES-1;
  order_count_t: 0..PIPES;

  bucket_entry: record
    valid: boolean;
    key: key_t;
    pointer: pointer_t;
  end;
  bucket_t: array [entry_t] of bucket_entry;

  probe_msg: record
    tag: pipe_t;
    key: key_t;
  end;

  response_msg: record
    tag: pipe_t;
    hit: boolean;
    pointer: pointer_t;
    frame: frame_t;       -- frame in which the bucket was read
  end;

  slot_state_t: enum { SLOT_EMPTY, SLOT_PENDING, SLOT_FILLING, SLOT_VALID };
  ray_state_t: enum { RAY_OUT, RAY_READY, RAY_WAIT_BLOCK, RAY_WAIT_MISS, RAY_READ, RAY_DONE };
  miss_state_t: enum { MISS_IDLE, MISS_NEED, MISS_SENT, MISS_HIT };
  burst_state_t: enum { BURST_IDLE, BURST_ISSUED, BURST_FIRST };

  slot_rec: record
    state: slot_state_t;
    key: key_t;
    pointer: pointer_t;
    frame: frame_t;
    data: pointer_t;      -- block that the fill wrote
    beats: 0..2;
  end;

  entry_rec: record
    valid: boolean;
    key: key_t;
    frame: frame_t;
  end;

  ray_rec: record
    state: ray_state_t;
    key: key_t;
  end;

  miss_rec: record
    state: miss_state_t;
    key: key_t;
    pointer: pointer_t;
    frame: frame_t;
  end;

  pipe_rec: record
    slot: slot_rec;
    entry: entry_rec;
    miss: miss_rec;
    ray: array [ray_t] of ray_rec;
  end;

var
  -- hash partition
  bucket: bucket_t;
  reference: bucket_t;          -- bucket with every accepted insert applied in order
  clearing: boolean;
  probe_grants: queue_count_t;  -- initial credits still to send
  queue: array [queue_index_t] of probe_msg;
  queue_count: queue_count_t;
  responses: array [order_index_t] of response_msg;
  response_count: order_count_t;
  insert_held: boolean;
  insert_key: key_t;
  insert_pointer: pointer_t;
  rmw_stage: 0..2;
  rmw_word: bucket_t;
  inserts_left: 0..INSERTS;
  drops: 0..INSERTS;

  -- cluster
  probe_credits: queue_count_t;
  probe_credits_in_flight: queue_count_t;
  order: array [order_index_t] of pipe_t;
  order_count: order_count_t;
  fetch_credits: fetch_count_t;
  fetch_credits_in_flight: fetch_count_t;
  pipe: array [pipe_t] of pipe_rec;

  -- fetch unit
  fetch_grants: fetch_count_t;
  fetch_queue: array [0..FETCH_CREDITS-1] of record tag: pipe_t; pointer: pointer_t; end;
  fetch_count: fetch_count_t;
  burst: array [pipe_t] of record state: burst_state_t; pointer: pointer_t; end;

  -- frames
  frame: frame_t;
  frame_open: boolean;

-- Bucket update of one insert
function apply_insert(word: bucket_t; k: key_t; p: pointer_t): bucket_t;
var result: bucket_t;
begin
  result := word;
  for e: entry_t do
    if word[e].valid & word[e].key = k then
      result[e].pointer := p;
      return result;
    end;
  end;
  for e: entry_t do
    if !word[e].valid then
      result[e].valid := true;
      result[e].key := k;
      result[e].pointer := p;
      return result;
    end;
  end;
  return result;
end;

function bucket_full(word: bucket_t; k: key_t): boolean;
begin
  return forall e: entry_t do word[e].valid & word[e].key != k end;
end;

function same_bucket(a: bucket_t; b: bucket_t): boolean;
begin
  return forall e: entry_t do
    a[e].valid = b[e].valid & (!a[e].valid | a[e].key = b[e].key & a[e].pointer = b[e].pointer)
  end;
end;

-- Pipeline helpers
procedure wake_block(var q: pipe_rec; k: key_t);
begin
  for r: ray_t do
    if q.ray[r].state = RAY_WAIT_BLOCK & q.ray[r].key = k then q.ray[r].state := RAY_READY; end;
  end;
end;

procedure wake_miss(var q: pipe_rec);
begin
  for r: ray_t do
    if q.ray[r].state = RAY_WAIT_MISS then q.ray[r].state := RAY_READY; end;
  end;
end;

procedure free_miss(var q: pipe_rec);
begin
  q.miss.state := MISS_IDLE;
  undefine q.miss.key;
  undefine q.miss.pointer;
  undefine q.miss.frame;
  wake_miss(q);
end;

function pinned(q: pipe_rec): boolean;
begin
  return exists r: ray_t do q.ray[r].state = RAY_READ end;
end;

function frame_done(): boolean;
begin
  return forall p: pipe_t do forall r: ray_t do pipe[p].ray[r].state = RAY_DONE end end;
end;

procedure clear_slot(var q: pipe_rec);
begin
  q.slot.state := SLOT_EMPTY;
  undefine q.slot.key;
  undefine q.slot.pointer;
  undefine q.slot.frame;
  undefine q.slot.data;
  undefine q.slot.beats;
end;

procedure clear_entry(var q: pipe_rec);
begin
  q.entry.valid := false;
  undefine q.entry.key;
  undefine q.entry.frame;
end;

-- Reset
startstate
begin
  for e: entry_t do
    bucket[e].valid := false;
    undefine bucket[e].key;
    undefine bucket[e].pointer;
  end;
  reference := bucket;
  clearing := true;
  probe_grants := QUEUE_DEPTH;
  undefine queue;
  queue_count := 0;
  undefine responses;
  response_count := 0;
  insert_held := false;
  undefine insert_key;
  undefine insert_pointer;
  rmw_stage := 0;
  undefine rmw_word;
  inserts_left := INSERTS;
  drops := 0;

  probe_credits := 0;
  probe_credits_in_flight := 0;
  undefine order;
  order_count := 0;
  fetch_credits := 0;
  fetch_credits_in_flight := 0;
  for p: pipe_t do
    clear_slot(pipe[p]);
    clear_entry(pipe[p]);
    pipe[p].miss.state := MISS_IDLE;
    undefine pipe[p].miss.key;
    undefine pipe[p].miss.pointer;
    undefine pipe[p].miss.frame;
    for r: ray_t do
      pipe[p].ray[r].state := RAY_OUT;
      undefine pipe[p].ray[r].key;
    end;
  end;

  fetch_grants := FETCH_CREDITS;
  undefine fetch_queue;
  fetch_count := 0;
  for p: pipe_t do
    burst[p].state := BURST_IDLE;
    undefine burst[p].pointer;
  end;

  frame := 0;
  frame_open := true;
end;

-- Fusion engine inserts
ruleset k: key_t; p: pointer_t do
rule "insert offered and taken"
  inserts_left > 0 & !clearing & !insert_held
==>
begin
  insert_held := true;
  insert_key := k;
  insert_pointer := p;
  inserts_left := inserts_left - 1;
end;
end;

-- Hash bank cycles
rule "clear done"
  clearing
==>
begin
  clearing := false;
end;

rule "probe credit granted after clear"
  !clearing & probe_grants > 0
==>
begin
  probe_grants := probe_grants - 1;
  probe_credits_in_flight := probe_credits_in_flight + 1;
end;

-- The bank is single ported. An insert reads the bucket, passes one cycle
-- in which a probe may read the old word, and writes in the third cycle.
ruleset op: 0..2 do
rule "bank cycle"
  !clearing
  & (op != 1 | rmw_stage != 2 & queue_count > 0 & response_count < PIPES)
  & (op != 2 | rmw_stage != 2 & insert_held & (rmw_stage = 0 | !INSERT_WAITS))
  & (op != 0 | rmw_stage != 0)
==>
var head: probe_msg; hit: boolean; found: pointer_t;
begin
  -- write back a read-modify-write
  if rmw_stage = 2 then
    assert same_bucket(rmw_word, reference) "insert write loses an earlier insert";
    bucket := rmw_word;
    undefine rmw_word;
    rmw_stage := 0;
  elsif rmw_stage = 1 then
    rmw_stage := 2;
  end;

  -- read the bucket for the probe at the head of the queue
  if op = 1 then
    head := queue[0];
    for i: queue_index_t do
      if i < queue_count - 1 then queue[i] := queue[i + 1]; end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    hit := false;
    undefine found;
    for e: entry_t do
      if bucket[e].valid & bucket[e].key = head.key then
        hit := true;
        found := bucket[e].pointer;
      end;
    end;
    responses[response_count].tag := head.tag;
    responses[response_count].hit := hit;
    if hit then responses[response_count].pointer := found;
    else undefine responses[response_count].pointer; end;
    responses[response_count].frame := frame;
    response_count := response_count + 1;
    probe_credits_in_flight := probe_credits_in_flight + 1;
  end;

  -- read the bucket for the held insert
  if op = 2 then
    if bucket_full(bucket, insert_key) then
      drops := drops + 1;
    else
      rmw_word := apply_insert(bucket, insert_key, insert_pointer);
      rmw_stage := 1;
    end;
    assert bucket_full(bucket, insert_key) = bucket_full(reference, insert_key) | !INSERT_WAITS
      "insert drop decided on a stale bucket";
    reference := apply_insert(reference, insert_key, insert_pointer);
    insert_held := false;
    undefine insert_key;
    undefine insert_pointer;
  end;
end;
end;

-- Response and credit delivery to the cluster
ruleset i: order_index_t do
rule "probe response arrives"
  i < response_count & (i = 0 | !RESPONSE_IN_ORDER)
==>
var m: response_msg; p: pipe_t;
begin
  m := responses[i];
  for j: order_index_t do
    if j >= i & j < response_count - 1 then responses[j] := responses[j + 1]; end;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];

  p := m.tag;
  assert order_count > 0 & order[0] = p "probe response out of order";
  for j: order_index_t do
    if j < order_count - 1 then order[j] := order[j + 1]; end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];

  assert pipe[p].miss.state = MISS_SENT "probe response to a pipeline without a probe";
  if m.hit then
    pipe[p].miss.state := MISS_HIT;
    pipe[p].miss.pointer := m.pointer;
    pipe[p].miss.frame := m.frame;
  else
    -- take the one unallocated entry
    pipe[p].entry.valid := true;
    pipe[p].entry.key := pipe[p].miss.key;
    pipe[p].entry.frame := m.frame;
    wake_block(pipe[p], pipe[p].miss.key);
    free_miss(pipe[p]);
  end;
end;
end;

rule "probe credit arrives"
  probe_credits_in_flight > 0
==>
begin
  assert probe_credits < QUEUE_DEPTH "probe credit beyond the queue depth";
  probe_credits := probe_credits + 1;
  probe_credits_in_flight := probe_credits_in_flight - 1;
end;

-- Cluster probe arbiter, one probe a cycle
ruleset p: pipe_t do
rule "probe sent"
  pipe[p].miss.state = MISS_NEED & probe_credits > 0
==>
begin
  assert queue_count < QUEUE_DEPTH "probe into a full queue";
  queue[queue_count].tag := p;
  queue[queue_count].key := pipe[p].miss.key;
  queue_count := queue_count + 1;
  probe_credits := probe_credits - 1;
  order[order_count] := p;
  order_count := order_count + 1;
  pipe[p].miss.state := MISS_SENT;
end;
end;

-- Pipeline: slot for a hit
ruleset p: pipe_t do
rule "slot allocated for a hit"
  pipe[p].miss.state = MISS_HIT
  & (pipe[p].slot.state = SLOT_EMPTY | pipe[p].slot.state = SLOT_VALID & !pinned(pipe[p]))
==>
begin
  pipe[p].slot.state := SLOT_PENDING;
  pipe[p].slot.key := pipe[p].miss.key;
  pipe[p].slot.pointer := pipe[p].miss.pointer;
  pipe[p].slot.frame := pipe[p].miss.frame;
  undefine pipe[p].slot.data;
  pipe[p].slot.beats := 0;
  free_miss(pipe[p]);
end;
end;

-- Cluster fetch arbiter
ruleset p: pipe_t do
rule "fetch sent"
  pipe[p].slot.state = SLOT_PENDING & fetch_credits > 0
==>
begin
  assert fetch_count < FETCH_CREDITS "fetch into a full queue";
  fetch_queue[fetch_count].tag := p;
  fetch_queue[fetch_count].pointer := pipe[p].slot.pointer;
  fetch_count := fetch_count + 1;
  fetch_credits := fetch_credits - 1;
  pipe[p].slot.state := SLOT_FILLING;
end;
end;

rule "fetch credit granted after reset"
  fetch_grants > 0
==>
begin
  fetch_grants := fetch_grants - 1;
  fetch_credits_in_flight := fetch_credits_in_flight + 1;
end;

rule "fetch credit arrives"
  fetch_credits_in_flight > 0
==>
begin
  assert fetch_credits < FETCH_CREDITS "fetch credit beyond the queue depth";
  fetch_credits := fetch_credits + 1;
  fetch_credits_in_flight := fetch_credits_in_flight - 1;
end;

-- Fetch unit: burst issue and fill beats
rule "burst issued"
  fetch_count > 0
==>
var t: pipe_t;
begin
  t := fetch_queue[0].tag;
  assert burst[t].state = BURST_IDLE "second burst for one slot";
  burst[t].state := BURST_ISSUED;
  burst[t].pointer := fetch_queue[0].pointer;
  for j: 0..FETCH_CREDITS-1 do
    if j < fetch_count - 1 then fetch_queue[j] := fetch_queue[j + 1]; end;
  end;
  fetch_count := fetch_count - 1;
  undefine fetch_queue[fetch_count];
  fetch_credits_in_flight := fetch_credits_in_flight + 1;
end;

-- Beats of different tags interleave in any order.
ruleset t: pipe_t do
rule "fill beat arrives"
  burst[t].state != BURST_IDLE
==>
begin
  assert pipe[t].slot.state = SLOT_FILLING "fill beat for a slot that is not filling";
  if burst[t].state = BURST_ISSUED then
    assert pipe[t].slot.beats = 0 "first beat out of order";
    pipe[t].slot.beats := 1;
    burst[t].state := BURST_FIRST;
  else
    assert pipe[t].slot.beats = 1 "last beat out of order";
    pipe[t].slot.state := SLOT_VALID;
    pipe[t].slot.data := burst[t].pointer;
    undefine pipe[t].slot.beats;
    burst[t].state := BURST_IDLE;
    undefine burst[t].pointer;
    wake_block(pipe[t], pipe[t].slot.key);
  end;
end;
end;

-- Rays
ruleset p: pipe_t; r: ray_t; k: key_t do
rule "ray arrives"
  frame_open & pipe[p].ray[r].state = RAY_OUT
  & (r = 0 | pipe[p].ray[r - 1].state != RAY_OUT)
==>
begin
  pipe[p].ray[r].state := RAY_READY;
  pipe[p].ray[r].key := k;
end;
end;

ruleset p: pipe_t; r: ray_t do
rule "ray looks up"
  pipe[p].ray[r].state = RAY_READY
==>
var q: pipe_rec; k: key_t;
begin
  q := pipe[p];
  k := q.ray[r].key;
  if q.slot.state = SLOT_VALID & q.slot.key = k then
    -- pin the slot until the bank read
    pipe[p].ray[r].state := RAY_READ;
  elsif q.entry.valid & q.entry.key = k then
    assert q.entry.frame = frame "unallocated entry of an earlier frame used";
    pipe[p].ray[r].state := RAY_DONE;
    undefine pipe[p].ray[r].key;
  elsif q.slot.state != SLOT_EMPTY & q.slot.key = k
        | q.miss.state != MISS_IDLE & q.miss.key = k then
    pipe[p].ray[r].state := RAY_WAIT_BLOCK;
  elsif q.miss.state = MISS_IDLE then
    pipe[p].miss.state := MISS_NEED;
    pipe[p].miss.key := k;
    pipe[p].ray[r].state := RAY_WAIT_BLOCK;
  else
    pipe[p].ray[r].state := RAY_WAIT_MISS;
  end;
end;

rule "ray reads the banks"
  pipe[p].ray[r].state = RAY_READ
==>
begin
  assert pipe[p].slot.state = SLOT_VALID & pipe[p].slot.key = pipe[p].ray[r].key
    "pinned slot changed before its bank read";
  assert pipe[p].slot.data = pipe[p].slot.pointer "slot holds another block than its pointer names";
  assert pipe[p].slot.frame = frame "block of an earlier frame read";
  pipe[p].ray[r].state := RAY_DONE;
  undefine pipe[p].ray[r].key;
end;
end;

-- Frames
rule "frame ends and the next starts with a flush"
  frame_open & frame_done() & frame < FRAMES - 1
==>
begin
  for p: pipe_t do
    assert pipe[p].miss.state = MISS_IDLE "flush with a probe in flight";
    assert pipe[p].slot.state = SLOT_EMPTY | pipe[p].slot.state = SLOT_VALID
      "flush with a fetch in flight";
    if FLUSH_ON_START then
      clear_slot(pipe[p]);
      clear_entry(pipe[p]);
    end;
    for r: ray_t do
      pipe[p].ray[r].state := RAY_OUT;
    end;
  end;
  frame := frame + 1;
end;

rule "last frame ends"
  frame_open & frame_done() & frame = FRAMES - 1
==>
begin
  frame_open := false;
end;

rule "idle"
  !frame_open
==>
begin
end;

-- Ownership
invariant "a pinned slot is valid"
  forall p: pipe_t do !pinned(pipe[p]) | pipe[p].slot.state = SLOT_VALID end;

invariant "a filling slot has exactly one fetch or burst"
  forall p: pipe_t do
    (pipe[p].slot.state = SLOT_FILLING)
    = ((exists j: 0..FETCH_CREDITS-1 do j < fetch_count & fetch_queue[j].tag = p end)
       | burst[p].state != BURST_IDLE)
  end;

-- Order and credits
invariant "probe credits, queue and messages add up to the queue depth"
  probe_credits + probe_credits_in_flight + queue_count + probe_grants = QUEUE_DEPTH;

invariant "fetch credits, queue and messages add up to the credit count"
  fetch_credits + fetch_credits_in_flight + fetch_count + fetch_grants = FETCH_CREDITS;

-- Data
invariant "bucket matches the inserts once no write is pending"
  rmw_stage != 0 | same_bucket(bucket, reference);

invariant "the bucket never holds one key twice"
  forall a: entry_t do forall b: entry_t do
    a = b | !bucket[a].valid | !bucket[b].valid | bucket[a].key != bucket[b].key
  end end;

-- Deadlock
liveness "the last frame ends"
  !frame_open;
