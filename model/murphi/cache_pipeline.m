-- one rule is one clock cycle of walker, tag compare and sram address stage
const
  SET_COUNT: 2;
  WAY_COUNT: 2;
  BRICK_COUNT: 3;
  ENTRY_COUNT: 2;
  FILL_COUNT: 2;
  POINT_COUNT: 3;
  BEAT_COUNT: 1;

type
  set_t: 0..SET_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  brick_t: scalarset(BRICK_COUNT);
  point_t: scalarset(POINT_COUNT);
  fill_t: 0..FILL_COUNT-1;
  fill_input_t: 0..FILL_COUNT;
  rank_t: 0..ENTRY_COUNT-1;
  beat_t: 0..BEAT_COUNT-1;
  lock_t: 0..POINT_COUNT;

  way_state_t: enum { invalid, pending, valid };

  way_r: record
    state: way_state_t;
    tag: brick_t;
    locks: lock_t;
    current: boolean;
    owner: fill_t;
  end;

  fill_state_t: enum { free, open };

  fill_r: record
    state: fill_state_t;
    set: set_t;
    way: way_t;
    beat: beat_t;
  end;

  -- walker, compare and address are the pipeline stages, one point each
  phase_t: enum { idle, offered, walker, compare, address, held, blocked };
  pass_t: enum { first, retry, replay };

  point_r: record
    phase: phase_t;
    pass: pass_t;
    need: array[set_t] of boolean;
    brick: array[set_t] of brick_t;
    way: array[set_t] of way_t;
    rank: rank_t;
    released: boolean;
    waiting: boolean;
    seen: array[set_t] of way_state_t;
  end;


const
  NO_BEAT: FILL_COUNT;

var
  cache: array[set_t] of array[way_t] of way_r;
  fills: array[fill_t] of fill_r;
  points: array[point_t] of point_r;
  frame_pending: boolean;

-- queries

function holds_entry(p: point_t): boolean;
begin
  return points[p].phase = walker | points[p].phase = compare
       | points[p].phase = held | points[p].phase = blocked;
end;

function holds_locks(p: point_t): boolean;
begin
  return points[p].phase = held | points[p].phase = address
       | ((points[p].phase = walker | points[p].phase = compare) & points[p].pass = replay);
end;

function entry_count(): 0..POINT_COUNT;
var count: 0..POINT_COUNT;
begin
  count := 0;
  for p: point_t do
    if holds_entry(p) then count := count + 1; end;
  end;
  return count;
end;

function stage_busy(phase: phase_t): boolean;
begin
  return exists p: point_t do points[p].phase = phase end;
end;

function free_fill_count(): 0..FILL_COUNT;
var count: 0..FILL_COUNT;
begin
  count := 0;
  for f: fill_t do
    if fills[f].state = free then count := count + 1; end;
  end;
  return count;
end;

function present(s: set_t; b: brick_t): boolean;
begin
  return exists w: way_t do cache[s][w].state != invalid & cache[s][w].tag = b end;
end;

function match(s: set_t; b: brick_t): way_t;
var found: way_t;
begin
  for w: way_t do
    if cache[s][w].state != invalid & cache[s][w].tag = b then found := w; end;
  end;
  return found;
end;

function has_unlocked_way(s: set_t): boolean;
begin
  return exists w: way_t do cache[s][w].locks = 0 end;
end;

-- victims only matter for the point in compare; way 0 stands for no choice
function victim_allowed(s: set_t; v: way_t): boolean;
var choice: boolean;
begin
  choice := false;
  for p: point_t do
    if points[p].phase = compare & points[p].need[s]
       & !present(s, points[p].brick[s]) & has_unlocked_way(s) then
      choice := true;
    end;
  end;
  if choice then
    return cache[s][v].locks = 0;
  end;
  return v = 0;
end;

function older_entry_waits(p: point_t): boolean;
begin
  return exists q: point_t do
    q != p & holds_entry(q) & points[q].rank < points[p].rank
    & (points[q].phase = blocked
       | ((points[q].phase = walker | points[q].phase = compare) & points[q].pass = retry))
  end;
end;

function lock_holders(s: set_t; w: way_t): lock_t;
var count: lock_t;
begin
  count := 0;
  for p: point_t do
    if holds_locks(p) & points[p].need[s] & points[p].way[s] = w then
      count := count + 1;
    end;
  end;
  return count;
end;

-- replay and retry candidates
function ready(p: point_t): boolean;
begin
  if points[p].phase = held then
    return forall s: set_t do
      !points[p].need[s] | cache[s][points[p].way[s]].state = valid
    end;
  end;
  return points[p].phase = blocked & points[p].released;
end;

procedure release_entry(p: point_t);
begin
  for q: point_t do
    if q != p & holds_entry(q) & points[q].rank > points[p].rank then
      points[q].rank := points[q].rank - 1;
    end;
  end;
  undefine points[p].rank;
end;

procedure clear_point(p: point_t);
begin
  undefine points[p];
  points[p].phase := idle;
end;

procedure invalidate(s: set_t; w: way_t);
begin
  undefine cache[s][w];
  cache[s][w].state := invalid;
  cache[s][w].locks := 0;
end;

procedure forget_history(p: point_t);
begin
  points[p].waiting := false;
  undefine points[p].released;
  undefine points[p].seen;
end;

-- one cycle
procedure cycle(beat: fill_input_t; header: boolean; v0: way_t; v1: way_t);
var
  admit: boolean;
  start_phase: array[point_t] of phase_t;
  start_rank: array[point_t] of 0..ENTRY_COUNT;
  start_ready: array[point_t] of boolean;
  victim: array[set_t] of way_t;
  fill_write: boolean;
  address_free: boolean;
  compare_free: boolean;
  walker_free: boolean;
  released: boolean;
  hit: boolean;
  fits: boolean;
  victims: 0..SET_COUNT;
  s: set_t;
  w: way_t;
  assigned: boolean;
  chosen: boolean;
  pick: point_t;
begin
  -- registered state of the cycle
  for p: point_t do
    start_phase[p] := points[p].phase;
    start_ready[p] := ready(p);
    if holds_entry(p) then
      start_rank[p] := points[p].rank;
    else
      start_rank[p] := ENTRY_COUNT;
    end;
  end;
  admit := !frame_pending & entry_count() < ENTRY_COUNT;
  victim[0] := v0;
  victim[1] := v1;

  -- fill beat
  fill_write := false;
  if beat != NO_BEAT then
    assert fills[beat].state = open "beat input for a closed fill";
    s := fills[beat].set;
    w := fills[beat].way;
    assert cache[s][w].state = pending "beat for a way that is not pending";
    assert cache[s][w].owner = beat "beat for a way owned by another fill";
    fill_write := true;
    if fills[beat].beat = BEAT_COUNT - 1 then
      cache[s][w].state := valid;
      cache[s][w].current := true;
      undefine cache[s][w].owner;
      undefine fills[beat];
      fills[beat].state := free;
    else
      fills[beat].beat := fills[beat].beat + 1;
    end;
  end;

  -- fill writes take the sram, so a read waits
  address_free := !stage_busy(address) | !fill_write;

  -- tag compare sees this cycle's completion and the locks of the cycle start
  compare_free := !stage_busy(compare);
  for p: point_t do
    if start_phase[p] = compare then
      hit := true;
      fits := true;
      victims := 0;
      for t: set_t do
        if points[p].need[t] then
          if !present(t, points[p].brick[t]) then
            hit := false;
            victims := victims + 1;
            if cache[t][victim[t]].locks != 0 then fits := false; end;
          elsif cache[t][match(t, points[p].brick[t])].state != valid then
            hit := false;
          end;
        end;
      end;

      if hit then
        if address_free then
          for t: set_t do
            if points[p].need[t] then
              w := match(t, points[p].brick[t]);
              if points[p].pass = replay then
                assert points[p].way[t] = w "replay hit a way it does not hold";
              else
                points[p].way[t] := w;
                cache[t][w].locks := cache[t][w].locks + 1;
              end;
            end;
          end;
          release_entry(p);
          points[p].phase := address;
          undefine points[p].pass;
          forget_history(p);
          compare_free := true;
        end;

      else
        assert points[p].pass != replay "replay missed";
        compare_free := true;
        if older_entry_waits(p) | !fits | free_fill_count() < victims then
          points[p].phase := blocked;
          undefine points[p].pass;
          points[p].released := false;
          points[p].waiting := true;
          for t: set_t do
            if points[p].need[t] then
              if present(t, points[p].brick[t]) then
                points[p].seen[t] := cache[t][match(t, points[p].brick[t])].state;
              else
                points[p].seen[t] := invalid;
              end;
            end;
          end;
        else
          for q: point_t do
            if q != p & holds_entry(q) & points[q].waiting & points[q].rank < points[p].rank then
              error "younger point allocated ahead of a waiting entry";
            end;
          end;
          for t: set_t do
            if points[p].need[t] then
              if present(t, points[p].brick[t]) then
                w := match(t, points[p].brick[t]);
              else
                w := victim[t];
                assert lock_holders(t, w) = 0 "victim held by a point";
                assert cache[t][w].state != pending "victim is pending";
                cache[t][w].state := pending;
                cache[t][w].tag := points[p].brick[t];
                cache[t][w].current := false;
                assigned := false;
                for f: fill_t do
                  if !assigned & fills[f].state = free then
                    fills[f].state := open;
                    fills[f].set := t;
                    fills[f].way := w;
                    fills[f].beat := 0;
                    cache[t][w].owner := f;
                    assigned := true;
                  end;
                end;
                assert assigned "no free fill entry for a victim";
              end;
              points[p].way[t] := w;
              cache[t][w].locks := cache[t][w].locks + 1;
            end;
          end;
          points[p].phase := held;
          undefine points[p].pass;
          forget_history(p);
        end;
      end;
    end;
  end;

  -- sram read issues and releases its locks
  released := false;
  for p: point_t do
    if start_phase[p] = address & !fill_write then
      for t: set_t do
        if points[p].need[t] then
          w := points[p].way[t];
          assert cache[t][w].state = valid "read of a way that is not valid";
          assert cache[t][w].tag = points[p].brick[t] "read way holds another brick";
          assert cache[t][w].current "read returned replaced data";
          assert cache[t][w].locks > 0 "read without a lock";
          cache[t][w].locks := cache[t][w].locks - 1;
        end;
      end;
      clear_point(p);
      released := true;
    end;
  end;
  if released then
    for q: point_t do
      if start_phase[q] = blocked then points[q].released := true; end;
    end;
  end;

  -- walker to compare
  walker_free := !stage_busy(walker);
  for p: point_t do
    if start_phase[p] = walker & compare_free then
      points[p].phase := compare;
      walker_free := true;
    end;
  end;

  -- oldest ready entry enters the walker ahead of a new point
  chosen := false;
  if walker_free then
    for r: rank_t do
      for p: point_t do
        if !chosen & start_rank[p] = r & start_ready[p] then
          chosen := true;
          pick := p;
        end;
      end;
    end;
    if chosen then
      if points[pick].phase = held then
        points[pick].pass := replay;
      else
        points[pick].pass := retry;
        undefine points[pick].released;
      end;
      points[pick].phase := walker;
    end;
  end;
  if admit & walker_free & !chosen then
    for p: point_t do
      if start_phase[p] = offered then
        points[p].rank := entry_count();
        points[p].phase := walker;
        points[p].pass := first;
        points[p].waiting := false;
      end;
    end;
  end;

  -- frame start once everything has drained
  -- A header stops intake, so a point that is never woken leaves cycles that change
  -- nothing, and the verifier reports them as a deadlock.
  if frame_pending
     & (forall p: point_t do points[p].phase = idle | points[p].phase = offered end)
     & (forall f: fill_t do fills[f].state = free end) then
    for t: set_t do
      for u: way_t do
        assert cache[t][u].locks = 0 "lock left at frame start";
        invalidate(t, u);
      end;
    end;
    frame_pending := false;
  elsif header then
    frame_pending := true;
  end;
end;

startstate
begin
  for s: set_t do
    for w: way_t do
      invalidate(s, w);
    end;
  end;
  for f: fill_t do
    undefine fills[f];
    fills[f].state := free;
  end;
  for p: point_t do
    clear_point(p);
  end;
  frame_pending := false;
end;

function beat_allowed(beat: fill_input_t): boolean;
begin
  return beat = NO_BEAT | fills[beat].state = open;
end;

function header_allowed(header: boolean): boolean;
begin
  return !header | !frame_pending;
end;

-- a point held on the input until accepted
ruleset p: point_t; n0: boolean; n1: boolean; b0: brick_t; b1: brick_t do
  rule "offer"
    (n0 | n1) & (n0 | b0 = b1) & (n1 | b0 = b1)
    & points[p].phase = idle & !frame_pending
    & !exists q: point_t do points[q].phase = offered end
  ==>
  begin
    points[p].phase := offered;
    points[p].need[0] := n0;
    points[p].need[1] := n1;
    if n0 then points[p].brick[0] := b0; end;
    if n1 then points[p].brick[1] := b1; end;
  end;
end;

-- a stray beat writes nothing, so it is the same cycle as no beat
ruleset beat: fill_input_t; header: boolean; v0: way_t; v1: way_t do
  rule "cycle"
    beat_allowed(beat) & header_allowed(header)
    & victim_allowed(0, v0) & victim_allowed(1, v1)
  ==>
  begin
    cycle(beat, header, v0, v1);
  end;
end;

-- ownership
invariant "lock count matches its holders"
  forall s: set_t do forall w: way_t do
    cache[s][w].locks = lock_holders(s, w)
  end end;

invariant "pending way has exactly one fill"
  forall s: set_t do forall w: way_t do
    cache[s][w].state != pending
    | (cache[s][w].locks > 0
       & fills[cache[s][w].owner].state != free
       & fills[cache[s][w].owner].set = s
       & fills[cache[s][w].owner].way = w)
  end end;

invariant "fill targets a pending way"
  forall f: fill_t do
    fills[f].state = free
    | (cache[fills[f].set][fills[f].way].state = pending
       & cache[fills[f].set][fills[f].way].owner = f)
  end;

invariant "one way per brick"
  forall s: set_t do forall w: way_t do forall u: way_t do
    w = u | cache[s][w].state = invalid | cache[s][u].state = invalid
    | cache[s][w].tag != cache[s][u].tag
  end end end;

invariant "one point per stage"
  forall p: point_t do forall q: point_t do
    p = q | points[p].phase != points[q].phase
    | points[p].phase = idle | points[p].phase = held | points[p].phase = blocked
  end end;

invariant "entries within the miss queue"
  entry_count() <= ENTRY_COUNT;

-- review case R1 is reached
cover "retry finds valid a brick that was pending at its miss"
  exists p: point_t do
    points[p].phase = compare & points[p].pass = retry
    & exists s: set_t do
      points[p].need[s] & points[p].seen[s] = pending
      & present(s, points[p].brick[s])
      & cache[s][match(s, points[p].brick[s])].state = valid
    end
  end;

cover "hit way replaced while its point holds nothing"
  exists p: point_t do
    (points[p].phase = blocked
     | ((points[p].phase = walker | points[p].phase = compare) & points[p].pass = retry))
    & exists s: set_t do
      points[p].need[s] & points[p].seen[s] = valid & !present(s, points[p].brick[s])
    end
  end;

cover "read waits behind a fill"
  stage_busy(address) & exists f: fill_t do fills[f].state = open end;

cover "two fills outstanding"
  forall f: fill_t do fills[f].state = open end;

cover "entry blocked while the fill table is full"
  free_fill_count() = 0 & exists p: point_t do points[p].phase = blocked end;
