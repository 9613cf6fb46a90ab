-- smallest size at which two points fight over one set and the fill table
const
  SET_COUNT: 2;
  WAY_COUNT: 2;
  BRICK_COUNT: 3;
  ENTRY_COUNT: 2;
  FILL_COUNT: 2;
  POINT_COUNT: 3;
  BEAT_COUNT: 2;

type
  set_t: 0..SET_COUNT-1;
  way_t: scalarset(WAY_COUNT);
  brick_t: scalarset(BRICK_COUNT);
  point_t: scalarset(POINT_COUNT);
  fill_t: scalarset(FILL_COUNT);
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

  fill_state_t: enum { free, requested, open };

  fill_r: record
    state: fill_state_t;
    set: set_t;
    way: way_t;
    beat: beat_t;
  end;

  phase_t: enum { idle, lookup, held, blocked, read };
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

var
  cache: array[set_t] of array[way_t] of way_r;
  fills: array[fill_t] of fill_r;
  points: array[point_t] of point_r;
  frame_pending: boolean;

-- queries

function holds_entry(p: point_t): boolean;
begin
  return points[p].phase = lookup | points[p].phase = held | points[p].phase = blocked;
end;

function holds_locks(p: point_t): boolean;
begin
  return points[p].phase = held | points[p].phase = read
       | (points[p].phase = lookup & points[p].pass = replay);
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

function needs_victim(p: point_t; s: set_t): boolean;
begin
  return points[p].need[s] & !present(s, points[p].brick[s]);
end;

-- any unlocked way may be the victim, which covers every replacement order
function victim_allowed(p: point_t; s: set_t; v: way_t): boolean;
begin
  return !needs_victim(p, s) | !has_unlocked_way(s) | cache[s][v].locks = 0;
end;

function older_entry_waits(p: point_t): boolean;
begin
  return exists q: point_t do
    q != p & holds_entry(q) & points[q].rank < points[p].rank
    & (points[q].phase = blocked | (points[q].phase = lookup & points[q].pass = retry))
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

-- point accepted, reserves an entry
ruleset p: point_t; n0: boolean; n1: boolean; b0: brick_t; b1: brick_t do
  rule "accept"
    points[p].phase = idle & !frame_pending & entry_count() < ENTRY_COUNT & (n0 | n1)
  ==>
  begin
    points[p].rank := entry_count();
    points[p].phase := lookup;
    points[p].pass := first;
    points[p].need[0] := n0;
    points[p].need[1] := n1;
    if n0 then points[p].brick[0] := b0; end;
    if n1 then points[p].brick[1] := b1; end;
    points[p].waiting := false;
  end;
end;

-- tag compare and all-or-nothing allocation
ruleset p: point_t; v0: way_t; v1: way_t do
  rule "tag compare"
    points[p].phase = lookup & victim_allowed(p, 0, v0) & victim_allowed(p, 1, v1)
  ==>
  var
    victim: array[set_t] of way_t;
    hit: boolean;
    fits: boolean;
    victims: 0..SET_COUNT;
    w: way_t;
    assigned: boolean;
  begin
    victim[0] := v0;
    victim[1] := v1;
    hit := true;
    fits := true;
    victims := 0;
    for s: set_t do
      if points[p].need[s] then
        if !present(s, points[p].brick[s]) then
          hit := false;
          victims := victims + 1;
          if cache[s][victim[s]].locks != 0 then fits := false; end;
        elsif cache[s][match(s, points[p].brick[s])].state != valid then
          hit := false;
        end;
      end;
    end;

    if hit then
      for s: set_t do
        if points[p].need[s] then
          w := match(s, points[p].brick[s]);
          if points[p].pass = replay then
            assert points[p].way[s] = w "replay hit a way it does not hold";
          else
            points[p].way[s] := w;
            cache[s][w].locks := cache[s][w].locks + 1;
          end;
        end;
      end;
      release_entry(p);
      points[p].phase := read;
      undefine points[p].pass;
      points[p].waiting := false;
      undefine points[p].released;
      undefine points[p].seen;

    else
      assert points[p].pass != replay "replay missed";
      if older_entry_waits(p) | !fits | free_fill_count() < victims then
        points[p].phase := blocked;
        points[p].released := false;
        points[p].waiting := true;
        for s: set_t do
          if points[p].need[s] then
            if present(s, points[p].brick[s]) then
              points[p].seen[s] := cache[s][match(s, points[p].brick[s])].state;
            else
              points[p].seen[s] := invalid;
            end;
          end;
        end;
      else
        for q: point_t do
          if q != p & holds_entry(q) & points[q].waiting & points[q].rank < points[p].rank then
            error "younger point allocated ahead of a waiting entry";
          end;
        end;
        for s: set_t do
          if points[p].need[s] then
            if present(s, points[p].brick[s]) then
              w := match(s, points[p].brick[s]);
            else
              w := victim[s];
              assert lock_holders(s, w) = 0 "victim held by a point";
              assert cache[s][w].state != pending "victim is pending";
              cache[s][w].state := pending;
              cache[s][w].tag := points[p].brick[s];
              cache[s][w].current := false;
              assigned := false;
              for f: fill_t do
                if !assigned & fills[f].state = free then
                  fills[f].state := requested;
                  fills[f].set := s;
                  fills[f].way := w;
                  fills[f].beat := 0;
                  cache[s][w].owner := f;
                  assigned := true;
                end;
              end;
              assert assigned "no free fill entry for a victim";
            end;
            points[p].way[s] := w;
            cache[s][w].locks := cache[s][w].locks + 1;
          end;
        end;
        points[p].phase := held;
        undefine points[p].pass;
        points[p].waiting := false;
        undefine points[p].released;
        undefine points[p].seen;
      end;
    end;
  end;
end;

-- replay is a condition on the held ways, never an event
ruleset p: point_t do
  rule "replay"
    points[p].phase = held
    & forall s: set_t do !points[p].need[s] | cache[s][points[p].way[s]].state = valid end
  ==>
  begin
    points[p].phase := lookup;
    points[p].pass := replay;
  end;
end;

ruleset p: point_t do
  rule "retry"
    points[p].phase = blocked & points[p].released
  ==>
  begin
    points[p].phase := lookup;
    points[p].pass := retry;
    undefine points[p].released;
  end;
end;

-- sram read releases the locks
ruleset p: point_t do
  rule "read"
    points[p].phase = read
  ==>
  var w: way_t;
  begin
    for s: set_t do
      if points[p].need[s] then
        w := points[p].way[s];
        assert cache[s][w].state = valid "read of a way that is not valid";
        assert cache[s][w].tag = points[p].brick[s] "read way holds another brick";
        assert cache[s][w].current "read returned replaced data";
        assert cache[s][w].locks > 0 "read without a lock";
        cache[s][w].locks := cache[s][w].locks - 1;
      end;
    end;
    for q: point_t do
      if points[q].phase = blocked then points[q].released := true; end;
    end;
    clear_point(p);
  end;
end;

-- fill port
ruleset f: fill_t do
  rule "address accepted"
    fills[f].state = requested
  ==>
  begin
    fills[f].state := open;
  end;
end;

ruleset f: fill_t do
  rule "read beat"
    fills[f].state = open
  ==>
  var s: set_t; w: way_t;
  begin
    s := fills[f].set;
    w := fills[f].way;
    assert cache[s][w].state = pending "beat for a way that is not pending";
    assert cache[s][w].owner = f "beat for a way owned by another fill";
    if fills[f].beat = BEAT_COUNT - 1 then
      cache[s][w].state := valid;
      cache[s][w].current := true;
      undefine cache[s][w].owner;
      undefine fills[f];
      fills[f].state := free;
    else
      fills[f].beat := fills[f].beat + 1;
    end;
  end;
end;

-- a beat whose ID has no open fill is dropped, so it changes no cache state
ruleset f: fill_t do
  rule "stray beat"
    fills[f].state != open
  ==>
  begin
  end;
end;

-- frame start
-- A header may come in any state and stops intake, so a point that is never woken
-- leaves a state in which every rule stutters, and the verifier reports a deadlock.
rule "frame header"
  !frame_pending
==>
begin
  frame_pending := true;
end;

rule "frame start"
  frame_pending
  & (forall p: point_t do points[p].phase = idle end)
  & (forall f: fill_t do fills[f].state = free end)
==>
begin
  for s: set_t do
    for w: way_t do
      assert cache[s][w].locks = 0 "lock left at frame start";
      invalidate(s, w);
    end;
  end;
  frame_pending := false;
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

invariant "entries within the miss queue"
  entry_count() <= ENTRY_COUNT;

-- review case R1 is reached
cover "retry finds valid a brick that was pending at its miss"
  exists p: point_t do
    points[p].phase = lookup & points[p].pass = retry
    & exists s: set_t do
      points[p].need[s] & points[p].seen[s] = pending
      & present(s, points[p].brick[s])
      & cache[s][match(s, points[p].brick[s])].state = valid
    end
  end;

cover "hit way replaced while its point holds nothing"
  exists p: point_t do
    (points[p].phase = blocked | (points[p].phase = lookup & points[p].pass = retry))
    & exists s: set_t do
      points[p].need[s] & points[p].seen[s] = valid
      & !present(s, points[p].brick[s])
    end
  end;

cover "two fills interleaved"
  forall f: fill_t do fills[f].state = open & fills[f].beat != 0 end;

cover "entry blocked while the fill table is full"
  free_fill_count() = 0 & exists p: point_t do points[p].phase = blocked end;
