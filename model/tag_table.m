-- March pipeline tag table

const
  SLOTS: 4;
  FREE_ENTRIES: 2;
  RAYS: 3;
  KEYS: 8;
  SAMPLES: 2;

  -- Variant switches. The checked design has every switch at its first
  -- value; the other settings are the bad inputs.
  HOLDER_ONLY: true;    -- false: the idle miss unit takes any ray's miss
  RELEASE_WAKES: true;  -- false: the end of a holding wakes no waiting ray
  WAKE_BYPASS: true;    -- false: a lookup that meets a completion may wait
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
  ray_state_t: enum { RAY_OUT, RAY_READY, RAY_WAIT, RAY_READ, RAY_DONE };
  miss_state_t: enum { MISS_IDLE, MISS_PROBING, MISS_VICTIM, MISS_FILL };

  slot_rec: record
    state: slot_state_t;
    key: key_t;
    data: key_t;          -- block whose voxels the slot holds
    current: boolean;     -- filled in this frame
    reserved: boolean;
  end;

  entry_rec: record
    valid: boolean;
    key: key_t;
    current: boolean;
  end;

  ray_rec: record
    state: ray_state_t;
    sample: sample_t;
  end;

  miss_rec: record
    state: miss_state_t;
    key: key_t;
    slot: slot_t;
  end;

  pipe_rec: record
    started: boolean;
    slot: array [slot_t] of slot_rec;
    entry: array [entry_t] of entry_rec;
    free_pointer: entry_t;
    ray: array [ray_t] of ray_rec;
    miss: miss_rec;
    holder: ray_sel_t;
    pin: array [slot_t] of boolean;
    read_ray: ray_sel_t;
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

function any_ready(q: pipe_rec): boolean;
begin
  return exists r: ray_t do q.ray[r].state = RAY_READY end;
end;

-- Victim search
function evictable(q: pipe_rec; s: slot_t): boolean;
begin
  if q.slot[s].state = SLOT_EMPTY then return true; end;
  return q.slot[s].state = SLOT_VALID & !q.pin[s] & !q.slot[s].reserved;
end;

function any_evictable(q: pipe_rec): boolean;
begin
  return exists s: slot_t do evictable(q, s) end;
end;

-- Ray progress
procedure finish_sample(var q: pipe_rec; r: ray_t);
begin
  if q.ray[r].sample = last_sample(r) then
    q.ray[r].state := RAY_DONE;
    undefine q.ray[r].sample;
  else
    q.ray[r].sample := q.ray[r].sample + 1;
    q.ray[r].state := RAY_READY;
  end;
end;

procedure wake_waiting(var q: pipe_rec; o: pipe_rec);
begin
  for r: ray_t do
    if o.ray[r].state = RAY_WAIT then q.ray[r].state := RAY_READY; end;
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
    pipe.slot[s].reserved := false;
    pipe.pin[s] := false;
  end;
  pipe.slot[0].state := SLOT_VALID;
  pipe.slot[0].key := 6;
  pipe.slot[0].data := 6;
  pipe.slot[0].current := false;
  pipe.entry[0].valid := true;
  pipe.entry[0].key := 0;
  pipe.entry[0].current := false;
  pipe.entry[1].valid := false;
  undefine pipe.entry[1].key;
  undefine pipe.entry[1].current;
  pipe.free_pointer := 1;

  for r: ray_t do
    pipe.ray[r].state := RAY_OUT;
    undefine pipe.ray[r].sample;
  end;
  pipe.miss.state := MISS_IDLE;
  undefine pipe.miss.key;
  undefine pipe.miss.slot;
  pipe.holder := RAYS;
  pipe.read_ray := RAYS;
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
      pipe.slot[s].reserved := false;
    end;
    for e: entry_t do
      pipe.entry[e].valid := false;
      undefine pipe.entry[e].key;
      undefine pipe.entry[e].current;
    end;
  end;
  pipe.holder := RAYS;
  pipe.started := true;
end;

-- One clock cycle. The ruleset picks what arrives from outside the
-- pipeline in this cycle (a fill beat, a probe response, a new ray), the
-- ray that the issue stage sends to the lookup and the victim slot.
ruleset fill: boolean; response: boolean; arrival: boolean; pick: ray_sel_t; victim: slot_sel_t do
rule "cycle"
  pipe.started
  & (!fill | pipe.miss.state = MISS_FILL)
  & (!response | pipe.miss.state = MISS_PROBING)
  & (!arrival | pipe.arrived < RAYS)
  & (pick = RAYS
     | pipe.ray[pick].state = RAY_READY & (pipe.read_ray = RAYS | !fill))
  & (pick != RAYS | !any_ready(pipe) | pipe.read_ray != RAYS & fill)
  & (victim = SLOTS & (pipe.miss.state != MISS_VICTIM | !any_evictable(pipe))
     | victim != SLOTS & pipe.miss.state = MISS_VICTIM & evictable(pipe, victim))
  & (fill | response | arrival | pick != RAYS | pipe.read_ray != RAYS | victim != SLOTS)
==>
var
  o: pipe_rec;
  r: ray_t;
  s: slot_sel_t;
  k: key_t;
  e: entry_t;
  all_present: boolean;
  missing: boolean;
  first_missing: key_t;
  read_now: boolean;
  filled: boolean;
  complete: boolean;
  release: boolean;
  held: boolean;
begin
  o := pipe;
  filled := false;
  complete := false;
  release := false;
  read_now := o.read_ray != RAYS & !fill;

  -- deliver fill beat, first or last
  if fill then
    s := o.miss.slot;
    if o.slot[s].state = SLOT_REQUESTED then
      pipe.slot[s].state := SLOT_FILLING;
    else
      k := o.slot[s].key;
      pipe.slot[s].state := SLOT_VALID;
      pipe.slot[s].data := k;
      pipe.slot[s].current := true;
      pipe.slot[s].reserved := true;
      pipe.miss.state := MISS_IDLE;
      undefine pipe.miss.key;
      undefine pipe.miss.slot;
      filled := true;
      complete := true;
    end;
  end;

  -- take probe response, writing a missing key at once
  if response then
    k := o.miss.key;
    if allocated(k) then
      pipe.miss.state := MISS_VICTIM;
    else
      e := o.free_pointer;
      pipe.entry[e].valid := true;
      pipe.entry[e].key := k;
      pipe.entry[e].current := true;
      pipe.free_pointer := (e + 1) % FREE_ENTRIES;
      pipe.miss.state := MISS_IDLE;
      undefine pipe.miss.key;
      complete := true;
    end;
  end;

  -- take the victim unless the lookup of this cycle may pin it
  if victim != SLOTS then
    held := EVICT_BYPASS & o.slot[victim].state = SLOT_VALID & pick != RAYS
            & needs(pick, o.ray[pick].sample, o.slot[victim].key);
    if !held then
      pipe.slot[victim].state := SLOT_REQUESTED;
      pipe.slot[victim].key := o.miss.key;
      undefine pipe.slot[victim].data;
      undefine pipe.slot[victim].current;
      pipe.slot[victim].reserved := false;
      pipe.miss.state := MISS_FILL;
      pipe.miss.slot := victim;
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
    finish_sample(pipe, r);
    pipe.read_ray := RAYS;
  end;

  -- look up the picked ray
  if pick != RAYS then
    r := pick;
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

    if complete & WAKE_BYPASS then
      -- an entry written during the lookup makes its result stale
      pipe.ray[r].state := RAY_READY;
    elsif all_present then
      for x: key_t do
        if needs(r, o.ray[r].sample, x) then
          s := cached_slot(o, x);
          if s != SLOTS then
            assert o.slot[s].current "lookup hits a block of the last frame";
            pipe.pin[s] := true;
          else
            for f: entry_t do
              if o.entry[f].valid & o.entry[f].key = x then
                assert o.entry[f].current "lookup hits an unallocated entry of the last frame";
              end;
            end;
          end;
        end;
      end;
      pipe.ray[r].state := RAY_READ;
      pipe.read_ray := r;

      -- end the holding when the holder passes
      if o.holder = r then
        pipe.holder := RAYS;
        for x: slot_t do
          pipe.slot[x].reserved := filled & x = o.miss.slot;
        end;
        release := RELEASE_WAKES;
      end;
    else
      pipe.ray[r].state := RAY_WAIT;
      if o.miss.state = MISS_IDLE & (o.holder = RAYS | o.holder = r | !HOLDER_ONLY) then
        pipe.miss.state := MISS_PROBING;
        pipe.miss.key := first_missing;
        pipe.holder := r;
      end;
    end;
  end;

  -- release every waiting ray, including one that starts to wait now
  if complete | release then
    if WAKE_BYPASS then
      wake_waiting(pipe, pipe);
    else
      wake_waiting(pipe, o);
    end;
  end;

  -- admit the next ray
  if arrival then
    pipe.ray[o.arrived].state := RAY_READY;
    pipe.ray[o.arrived].sample := 0;
    pipe.arrived := o.arrived + 1;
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

invariant "a reserved slot is valid and needed by the holder"
  forall s: slot_t do
    !pipe.slot[s].reserved
    | pipe.slot[s].state = SLOT_VALID & pipe.holder != RAYS
      & needs(pipe.holder, pipe.ray[pipe.holder].sample, pipe.slot[s].key)
  end;

invariant "a key is never both cached and known unallocated"
  forall s: slot_t do forall e: entry_t do
    pipe.slot[s].state = SLOT_EMPTY | !pipe.entry[e].valid
    | pipe.slot[s].key != pipe.entry[e].key | !pipe.entry[e].current
  end end;

-- Order
invariant "a probe is only outstanding for a key that the table lacks"
  (pipe.miss.state != MISS_PROBING & pipe.miss.state != MISS_VICTIM)
  | cached_slot(pipe, pipe.miss.key) = SLOTS & !known_free(pipe, pipe.miss.key);

invariant "the miss in flight is the holder's, and the holder waits for it"
  pipe.miss.state = MISS_IDLE
  | pipe.holder != RAYS & pipe.ray[pipe.holder].state = RAY_WAIT;

-- Lost misses
invariant "a waiting ray is woken by the miss in flight or by the holder"
  forall r: ray_t do
    pipe.ray[r].state != RAY_WAIT | pipe.miss.state != MISS_IDLE
    | pipe.holder != RAYS & pipe.ray[pipe.holder].state != RAY_WAIT
  end;

-- Deadlock
liveness "every ray completes"
  forall r: ray_t do pipe.ray[r].state = RAY_DONE end;
