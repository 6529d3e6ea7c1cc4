-- March pipeline tag table

const
  SLOTS: 4;
  FREE_ENTRIES: 2;
  RAYS: 3;
  KEYS: 8;
  SAMPLES: 2;

  -- Variant switches. The checked design is RESERVE_MODE 0 with both
  -- bypasses and the flush on; the other settings are the bad inputs.
  RESERVE_MODE: 0;      -- 0 oldest waiting ray, 1 every waiting ray, 2 none
  WAKE_BYPASS: true;
  EVICT_BYPASS: true;
  FLUSH_ON_START: true;

type
  slot_t: 0..SLOTS-1;
  slot_sel_t: 0..SLOTS;
  entry_t: 0..FREE_ENTRIES-1;
  ray_t: 0..RAYS-1;
  ray_sel_t: 0..RAYS;
  key_t: 0..KEYS-1;
  sample_t: 0..SAMPLES-1;

  slot_state_t: enum { SLOT_EMPTY, SLOT_REQUESTED, SLOT_FILLING, SLOT_VALID };
  ray_state_t: enum { RAY_OUT, RAY_READY, RAY_WAIT_BLOCK, RAY_WAIT_MISS, RAY_READ, RAY_DONE };
  miss_state_t: enum { MISS_IDLE, MISS_PROBING, MISS_RESOLVED };

  slot_rec: record
    state: slot_state_t;
    key: key_t;
    data: key_t;          -- block whose voxels the slot holds
    current: boolean;     -- filled in this frame
    holder: ray_sel_t;    -- reserving ray, RAYS when none
  end;

  entry_rec: record
    valid: boolean;
    key: key_t;
    current: boolean;
    holder: ray_sel_t;
  end;

  ray_rec: record
    state: ray_state_t;
    sample: sample_t;
    wait_key: key_t;
    missed: boolean;      -- current sample has waited at least once
  end;

  miss_rec: record
    state: miss_state_t;
    key: key_t;
    hit: boolean;
  end;

  pipe_rec: record
    started: boolean;
    slot: array [slot_t] of slot_rec;
    entry: array [entry_t] of entry_rec;
    ray: array [ray_t] of ray_rec;
    miss: miss_rec;
    pin: array [slot_t] of boolean;
    read_ray: ray_sel_t;
    owner: ray_sel_t;
    arrived: 0..RAYS;
  end;

var
  pipe: pipe_rec;

-- Volume contents
function allocated(k: key_t): boolean;
begin
  return k < 6;
end;

-- Blocks of each sample, up to three of the eight that a real sample can hold
function needs(r: ray_t; n: sample_t; k: key_t): boolean;
begin
  switch r
  case 0:
    if n = 0 then return k = 0 | k = 1 | k = 2; end;
    return k = 1 | k = 3;
  case 1:
    if n = 0 then return k = 2 | k = 3 | k = 6; end;
    return k = 4 | k = 7;
  else
    if n = 0 then return k = 4 | k = 5 | k = 7; end;
    return k = 5;
  end;
end;

function last_sample(r: ray_t): sample_t;
begin
  if r = 2 then return 0; end;
  return SAMPLES - 1;
end;

-- Tag lookups
function cached_slot(q: pipe_rec; k: key_t): slot_sel_t;
begin
  for s: slot_t do
    if q.slot[s].state != SLOT_EMPTY & q.slot[s].key = k then return s; end;
  end;
  return SLOTS;
end;

function known_free(q: pipe_rec; k: key_t): boolean;
begin
  return exists e: entry_t do q.entry[e].valid & q.entry[e].key = k end;
end;

function present(q: pipe_rec; k: key_t): boolean;
var s: slot_sel_t;
begin
  s := cached_slot(q, k);
  if s != SLOTS then return q.slot[s].state = SLOT_VALID; end;
  return known_free(q, k);
end;

-- Ray selection
function oldest_ready(q: pipe_rec): ray_sel_t;
begin
  for r: ray_t do
    if q.ray[r].state = RAY_READY then return r; end;
  end;
  return RAYS;
end;

function oldest_missed(q: pipe_rec): ray_sel_t;
begin
  for r: ray_t do
    if q.ray[r].state != RAY_OUT & q.ray[r].state != RAY_DONE & q.ray[r].missed then return r; end;
  end;
  return RAYS;
end;

function waiter(q: pipe_rec; k: key_t): ray_sel_t;
begin
  for r: ray_t do
    if q.ray[r].state = RAY_WAIT_BLOCK & q.ray[r].wait_key = k then return r; end;
  end;
  return RAYS;
end;

-- Allocation
function evictable(q: pipe_rec; s: slot_t): boolean;
begin
  if q.slot[s].state = SLOT_EMPTY then return true; end;
  return q.slot[s].state = SLOT_VALID & !q.pin[s] & q.slot[s].holder = RAYS;
end;

function any_evictable(q: pipe_rec): boolean;
begin
  return exists s: slot_t do evictable(q, s) end;
end;

function holder_for(q: pipe_rec; k: key_t): ray_sel_t;
var r: ray_sel_t;
begin
  r := waiter(q, k);
  if RESERVE_MODE = 0 & r != RAYS & r = q.owner then return r; end;
  if RESERVE_MODE = 1 then return r; end;
  return RAYS;
end;

function allocation_possible(q: pipe_rec): boolean;
begin
  if q.miss.hit then return any_evictable(q); end;
  return exists e: entry_t do !q.entry[e].valid | q.entry[e].holder = RAYS end;
end;

-- Ray progress
procedure finish_sample(var q: pipe_rec; r: ray_t);
begin
  q.ray[r].missed := false;
  if q.ray[r].sample = last_sample(r) then
    q.ray[r].state := RAY_DONE;
    undefine q.ray[r].sample;
    undefine q.ray[r].wait_key;
  else
    q.ray[r].sample := q.ray[r].sample + 1;
    q.ray[r].state := RAY_READY;
  end;
end;

procedure wake_block(var q: pipe_rec; o: pipe_rec; k: key_t);
begin
  for r: ray_t do
    if o.ray[r].state = RAY_WAIT_BLOCK & o.ray[r].wait_key = k then
      q.ray[r].state := RAY_READY;
      undefine q.ray[r].wait_key;
    end;
  end;
end;

procedure wake_miss(var q: pipe_rec; o: pipe_rec);
begin
  for r: ray_t do
    if o.ray[r].state = RAY_WAIT_MISS then q.ray[r].state := RAY_READY; end;
  end;
end;

-- Frame start
startstate
begin
  pipe.started := false;

  -- leave blocks and unallocated entries of the last frame
  for s: slot_t do
    pipe.slot[s].state := SLOT_EMPTY;
    undefine pipe.slot[s].key;
    undefine pipe.slot[s].data;
    undefine pipe.slot[s].current;
    pipe.slot[s].holder := RAYS;
    pipe.pin[s] := false;
  end;
  pipe.slot[0].state := SLOT_VALID;
  pipe.slot[0].key := 6;
  pipe.slot[0].data := 6;
  pipe.slot[0].current := false;
  pipe.entry[0].valid := true;
  pipe.entry[0].key := 0;
  pipe.entry[0].current := false;
  pipe.entry[0].holder := RAYS;
  pipe.entry[1].valid := false;
  undefine pipe.entry[1].key;
  undefine pipe.entry[1].current;
  pipe.entry[1].holder := RAYS;

  for r: ray_t do
    pipe.ray[r].state := RAY_OUT;
    undefine pipe.ray[r].sample;
    undefine pipe.ray[r].wait_key;
    pipe.ray[r].missed := false;
  end;
  pipe.miss.state := MISS_IDLE;
  undefine pipe.miss.key;
  undefine pipe.miss.hit;
  pipe.read_ray := RAYS;
  pipe.owner := RAYS;
  pipe.arrived := 0;
end;

rule "flush at frame start"
  !pipe.started
==>
begin
  assert forall s: slot_t do pipe.slot[s].state = SLOT_EMPTY | pipe.slot[s].state = SLOT_VALID end
    "flush with a fill in flight";
  assert pipe.miss.state = MISS_IDLE "flush with a probe in flight";
  if FLUSH_ON_START then
    for s: slot_t do
      pipe.slot[s].state := SLOT_EMPTY;
      undefine pipe.slot[s].key;
      undefine pipe.slot[s].data;
      undefine pipe.slot[s].current;
    end;
    for e: entry_t do
      pipe.entry[e].valid := false;
      undefine pipe.entry[e].key;
      undefine pipe.entry[e].current;
    end;
  end;
  pipe.started := true;
end;

-- One clock cycle. The ruleset picks what arrives from outside the
-- pipeline in this cycle: a fill beat for one slot, a probe response, a new
-- ray, and the victim that an allocation takes.
ruleset fill: slot_sel_t; response: boolean; arrival: boolean; victim: slot_t; free_victim: entry_t do
rule "cycle"
  pipe.started
  & (fill = SLOTS | pipe.slot[fill].state = SLOT_REQUESTED | pipe.slot[fill].state = SLOT_FILLING)
  & (!response | pipe.miss.state = MISS_PROBING)
  & (!arrival | pipe.arrived < RAYS)
  & (victim = 0 | pipe.miss.state = MISS_RESOLVED & pipe.miss.hit & evictable(pipe, victim))
  & (free_victim = 0 | pipe.miss.state = MISS_RESOLVED & !pipe.miss.hit)
  & (fill != SLOTS | response | arrival | pipe.read_ray != RAYS | oldest_ready(pipe) != RAYS
     | pipe.miss.state = MISS_RESOLVED & allocation_possible(pipe))
==>
var
  o: pipe_rec;
  r: ray_sel_t;
  s: slot_sel_t;
  k: key_t;
  all_present: boolean;
  missing: boolean;
  first_missing: key_t;
  read_now: boolean;
  freed_key: boolean;
  filled_key: boolean;
  fill_key: key_t;
  free_key: key_t;
  miss_freed: boolean;
  lookup_ray: ray_sel_t;
  held: boolean;
begin
  o := pipe;
  filled_key := false;
  freed_key := false;
  miss_freed := false;
  undefine fill_key;
  undefine free_key;

  -- pick the ray that looks up in this cycle
  read_now := o.read_ray != RAYS & fill = SLOTS;
  lookup_ray := RAYS;
  if o.read_ray = RAYS | read_now then
    lookup_ray := oldest_ready(o);
  end;

  -- deliver fill beat, first or last
  if fill != SLOTS then
    if o.slot[fill].state = SLOT_REQUESTED then
      pipe.slot[fill].state := SLOT_FILLING;
    else
      k := o.slot[fill].key;
      pipe.slot[fill].state := SLOT_VALID;
      pipe.slot[fill].data := k;
      pipe.slot[fill].current := true;
      pipe.slot[fill].holder := holder_for(o, k);
      wake_block(pipe, o, k);
      filled_key := true;
      fill_key := k;
    end;
  end;

  -- take probe response
  if response then
    pipe.miss.state := MISS_RESOLVED;
    pipe.miss.hit := allocated(o.miss.key);
  end;

  -- allocate slot or unallocated entry for a resolved miss
  if o.miss.state = MISS_RESOLVED then
    k := o.miss.key;
    if o.miss.hit then
      held := EVICT_BYPASS & o.slot[victim].state = SLOT_VALID & lookup_ray != RAYS
              & needs(lookup_ray, o.ray[lookup_ray].sample, o.slot[victim].key);
      if evictable(o, victim) & !held then
        pipe.slot[victim].state := SLOT_REQUESTED;
        pipe.slot[victim].key := k;
        undefine pipe.slot[victim].data;
        undefine pipe.slot[victim].current;
        pipe.slot[victim].holder := RAYS;
        miss_freed := true;
      end;
    else
      if !o.entry[free_victim].valid | o.entry[free_victim].holder = RAYS then
        pipe.entry[free_victim].valid := true;
        pipe.entry[free_victim].key := k;
        pipe.entry[free_victim].current := true;
        pipe.entry[free_victim].holder := holder_for(o, k);
        wake_block(pipe, o, k);
        freed_key := true;
        free_key := k;
        miss_freed := true;
      end;
    end;
    if miss_freed then
      pipe.miss.state := MISS_IDLE;
      undefine pipe.miss.key;
      undefine pipe.miss.hit;
      wake_miss(pipe, o);
    end;
  end;

  -- read banks unless a fill beat takes them
  if read_now then
    r := o.read_ray;
    for x: slot_t do
      if o.pin[x] then
        assert o.slot[x].state = SLOT_VALID "sample reads a slot that is not valid";
        assert o.slot[x].current "sample reads a block of the last frame";
        assert needs(r, o.ray[r].sample, o.slot[x].data) "sample reads a block it does not need";
        pipe.pin[x] := false;
      end;
    end;
    for x: slot_t do
      if o.slot[x].holder = r then pipe.slot[x].holder := RAYS; end;
    end;
    for e: entry_t do
      if o.entry[e].holder = r then pipe.entry[e].holder := RAYS; end;
    end;
    finish_sample(pipe, r);
    pipe.read_ray := RAYS;
  end;

  -- look up the oldest ready ray
  if lookup_ray != RAYS then
    r := lookup_ray;
    all_present := true;
    missing := false;
    for x: key_t do
      if needs(r, o.ray[r].sample, x) & !present(o, x) then
        all_present := false;
        if !missing then
          missing := true;
          first_missing := x;
        end;
      end;
    end;

    if all_present then
      -- pin every cached block of the sample
      for x: key_t do
        if needs(r, o.ray[r].sample, x) then
          s := cached_slot(o, x);
          if s != SLOTS then
            assert o.slot[s].current "lookup hits a block of the last frame";
            pipe.pin[s] := true;
          else
            for e: entry_t do
              if o.entry[e].valid & o.entry[e].key = x then
                assert o.entry[e].current "lookup hits an unallocated entry of the last frame";
              end;
            end;
          end;
        end;
      end;
      pipe.ray[r].state := RAY_READ;
      pipe.read_ray := r;
    else
      k := first_missing;
      pipe.ray[r].missed := true;
      if cached_slot(o, k) != SLOTS | o.miss.state != MISS_IDLE & o.miss.key = k then
        pipe.ray[r].state := RAY_WAIT_BLOCK;
        pipe.ray[r].wait_key := k;
      elsif o.miss.state = MISS_IDLE then
        pipe.miss.state := MISS_PROBING;
        pipe.miss.key := k;
        pipe.ray[r].state := RAY_WAIT_BLOCK;
        pipe.ray[r].wait_key := k;
      else
        pipe.ray[r].state := RAY_WAIT_MISS;
      end;

      -- replay at once when the awaited event lands in this cycle
      if WAKE_BYPASS then
        if pipe.ray[r].state = RAY_WAIT_BLOCK & (filled_key & fill_key = k | freed_key & free_key = k) then
          pipe.ray[r].state := RAY_READY;
          undefine pipe.ray[r].wait_key;
        end;
        if pipe.ray[r].state = RAY_WAIT_MISS & miss_freed then
          pipe.ray[r].state := RAY_READY;
        end;
      end;
    end;
  end;

  -- admit the next ray in age order
  if arrival then
    pipe.ray[o.arrived].state := RAY_READY;
    pipe.ray[o.arrived].sample := 0;
    pipe.arrived := o.arrived + 1;
  end;

  -- move the reservation to the oldest ray that has waited
  if RESERVE_MODE = 0 then
    r := oldest_missed(pipe);
    if r != o.owner then
      for x: slot_t do pipe.slot[x].holder := RAYS; end;
      for e: entry_t do pipe.entry[e].holder := RAYS; end;
    end;
    pipe.owner := r;
  end;
end;
end;

-- Idle after the last ray. Every other state without a cycle rule to fire
-- is a deadlock, because the cycle rule leaves out cycles that change nothing.
rule "frame done"
  forall r: ray_t do pipe.ray[r].state = RAY_DONE end
==>
begin
end;

-- Ownership
invariant "a key is cached in one slot at most"
  forall a: slot_t do forall b: slot_t do
    a = b | pipe.slot[a].state = SLOT_EMPTY | pipe.slot[b].state = SLOT_EMPTY
    | pipe.slot[a].key != pipe.slot[b].key
  end end;

invariant "a pinned slot is valid"
  forall s: slot_t do !pipe.pin[s] | pipe.slot[s].state = SLOT_VALID end;

invariant "only the sample in the read stage pins"
  forall s: slot_t do !pipe.pin[s] | pipe.read_ray != RAYS end;

invariant "a reserved slot is valid and held by a waiting ray"
  forall s: slot_t do
    pipe.slot[s].holder = RAYS
    | pipe.slot[s].state = SLOT_VALID & pipe.ray[pipe.slot[s].holder].missed
  end;

invariant "a key is never both cached and known unallocated"
  forall s: slot_t do forall e: entry_t do
    pipe.slot[s].state = SLOT_EMPTY | !pipe.entry[e].valid
    | pipe.slot[s].key != pipe.entry[e].key | !pipe.entry[e].current
  end end;

-- Order
invariant "a probe is only outstanding for a key that the table lacks"
  pipe.miss.state = MISS_IDLE
  | cached_slot(pipe, pipe.miss.key) = SLOTS & !known_free(pipe, pipe.miss.key);

-- Deadlock
liveness "every ray completes"
  forall r: ray_t do pipe.ray[r].state = RAY_DONE end;
