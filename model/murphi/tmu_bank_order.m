-- Bank arbitration of one engine

const
  WALKERS: 5;
  GAP: 8;
  WAIT_BOUND: 14;
  AGE_ORDER: false;
  TAIL_COPY: true;
  REWRITE_BANK: true;
  FULL_ORDER: false;

  -- A walker reads again, or rewrites an old tail, no sooner than three
  -- cycles after the read is granted.
  READ_STEP: 3;
  KEYS: 15*(GAP+1);

type
  walker_t: scalarset(WALKERS);
  sequence_t: 0..WALKERS;
  since_t: 0..GAP;
  access_t: enum {READ, WRITE, LAST_WRITE};
  stage_t: enum {STAGE_REQUEST, STAGE_GRANT};

  -- HOLD phases hold a request on the modelled bank, and the AFTER phases
  -- name the last access granted. AFTER_TAIL_WRITE follows a first write
  -- granted one cycle after its read, whose old tail is not copied yet.
  -- AFTER_ANY is the observed walker's only phase without FULL_ORDER.
  phase_t: enum {
    HOLD_READ, HOLD_WRITE, HOLD_LAST_WRITE,
    AFTER_READ, AFTER_WRITE, AFTER_TAIL_WRITE, AFTER_LAST_WRITE, AFTER_ANY
  };

  -- since counts the cycles from the last grant, and in HOLD_WRITE from
  -- the read before it. read_here tells that the walk's last read was on
  -- the modelled bank.
  walker_state_t: record
    phase: phase_t;
    since: since_t;
    read_here: boolean;
    granted: sequence_t;
  end;

var
  walker: array[walker_t] of walker_state_t;
  observed: walker_t;
  wait: 0..WAIT_BOUND+1;

  -- ahead[v][w] is the order bit that puts v before w. Without FULL_ORDER
  -- only the bits between the observed walker and the others are kept, and
  -- both bits of a pair are false while the pair is tied.
  ahead: array[walker_t] of array[walker_t] of boolean;

  -- progress through the current cycle
  stage: stage_t;
  turn: 0..KEYS;
  bank_done: boolean;
  sequence: sequence_t;

-- Walker phases

function holds(w: walker_t): boolean;
begin
  switch walker[w].phase
  case HOLD_READ, HOLD_WRITE, HOLD_LAST_WRITE:
    return true;
  end;
  return false;
end;

function writes(w: walker_t): boolean;
begin
  return walker[w].phase = HOLD_WRITE | walker[w].phase = HOLD_LAST_WRITE;
end;

function hold_phase(access: access_t): phase_t;
begin
  switch access
  case READ:
    return HOLD_READ;
  case WRITE:
    return HOLD_WRITE;
  end;
  return HOLD_LAST_WRITE;
end;

function held_access(w: walker_t): access_t;
begin
  switch walker[w].phase
  case HOLD_READ:
    return READ;
  case HOLD_WRITE:
    return WRITE;
  end;
  return LAST_WRITE;
end;

-- After a read the walk may go on with reads, which also covers a walk that
-- ends and the next one that starts with a read. The second write rewrites
-- the old tail at the bank it was read from.
function allowed(w: walker_t; access: access_t; here: boolean): boolean;
begin
  alias k: walker[w] do
    switch k.phase
    case AFTER_READ, AFTER_ANY:
      if access = READ then
        return k.since >= READ_STEP;
      end;
      return access = WRITE & k.since >= 1;
    case AFTER_WRITE:
      return access = LAST_WRITE & k.since >= 1 & (here & REWRITE_BANK -> k.read_here);
    case AFTER_LAST_WRITE:
      return access != WRITE & k.since = GAP;
    end;
  end;
  return false;
end;

-- Order

function kept(v: walker_t; w: walker_t): boolean;
begin
  return v != w & (FULL_ORDER | v = observed | w = observed);
end;

function before(v: walker_t; w: walker_t): boolean;
begin
  if kept(v, w) then
    return ahead[v][w];
  end;
  return false;
end;

procedure make_youngest(w: walker_t);
begin
  for v: walker_t do
    if kept(v, w) then
      ahead[v][w] := true;
      ahead[w][v] := false;
    end;
  end;
end;

-- Walkers act in the order of this key, so that one set of actions is
-- reached one way only. The observed walker acts first.
function key(w: walker_t): 0..KEYS;
var place: 0..2;
var step: 0..5*(GAP+1)-1;
begin
  if w = observed then
    return 0;
  end;
  if before(w, observed) then
    place := 0;
  elsif before(observed, w) then
    place := 1;
  else
    place := 2;
  end;
  switch walker[w].phase
  case AFTER_READ:
    step := walker[w].since;
  case AFTER_WRITE:
    step := GAP + 1 + walker[w].since;
  else
    return 1 + 3*(4*(GAP+1) + walker[w].since) + place;
  end;
  if walker[w].read_here then
    step := step + 2*(GAP+1);
  end;
  return 1 + 3*step + place;
end;

-- A read put on the bank behind the observed walker's request, or behind
-- its write, cannot be granted before that request. It is left out,
-- because the same read made after that grant does the same.
function idle_read(w: walker_t): boolean;
begin
  return !AGE_ORDER & w != observed & holds(observed) & (writes(observed) | before(observed, w));
end;

-- A write waits at most WALKERS - 1 cycles, because every other walker
-- that passes it goes behind it. Without FULL_ORDER only the waits of reads
-- are counted.
function timed(access: access_t): boolean;
begin
  return FULL_ORDER | access = READ;
end;

function contended(): boolean;
begin
  for w: walker_t do
    if holds(w) then
      return true;
    end;
  end;
  return false;
end;

function contender(w: walker_t; write_class: boolean): boolean;
begin
  return holds(w) & (writes(w) | !write_class);
end;

-- Writes first, then the walker that no other contender is ahead of
function wins(w: walker_t): boolean;
var write_class: boolean;
begin
  write_class := false;
  for v: walker_t do
    if writes(v) then
      write_class := true;
    end;
  end;
  if !contender(w, write_class) then
    return false;
  end;
  for v: walker_t do
    if contender(v, write_class) & before(v, w) then
      return false;
    end;
  end;
  return true;
end;

-- Grants

-- Release 1.1 makes a walker the youngest when it starts a walk.
procedure start(w: walker_t);
begin
  if AGE_ORDER & walker[w].phase = AFTER_LAST_WRITE then
    make_youngest(w);
  end;
end;

-- Without FULL_ORDER the observed walker reads three cycles after any grant
-- and writes one cycle after, whatever its walk.
procedure grant(w: walker_t; access: access_t; here: boolean);
begin
  sequence := sequence + 1;
  if FULL_ORDER then
    walker[w].granted := sequence;
  end;
  if !FULL_ORDER & w = observed then
    walker[w].phase := AFTER_ANY;
  else
    switch access
    case READ:
      walker[w].phase := AFTER_READ;
      walker[w].read_here := here;
    case WRITE:
      if TAIL_COPY & walker[w].since < 2 then
        walker[w].phase := AFTER_TAIL_WRITE;
      else
        walker[w].phase := AFTER_WRITE;
      end;
    case LAST_WRITE:
      walker[w].phase := AFTER_LAST_WRITE;
      undefine walker[w].read_here;
    end;
  end;
  walker[w].since := 0;
end;

-- A walker granted in this cycle has since at 0.
function granted(w: walker_t): boolean;
begin
  if FULL_ORDER then
    return walker[w].granted > 0;
  end;
  return !holds(w) & walker[w].since = 0;
end;

-- Release 1.2 moves every walker granted in the cycle behind every walker
-- that was not, in the order in which the grants were placed.
procedure reorder();
begin
  for i: walker_t do
    for j: walker_t do
      if kept(i, j) & granted(i) then
        if !granted(j) then
          ahead[i][j] := false;
          ahead[j][i] := true;
        elsif FULL_ORDER then
          ahead[i][j] := walker[i].granted < walker[j].granted;
        else
          ahead[i][j] := false;
        end;
      end;
    end;
  end;
end;

procedure advance(w: walker_t);
begin
  alias k: walker[w] do
    switch k.phase
    case HOLD_WRITE:
      if !isundefined(k.since) & k.since < 2 then
        k.since := k.since + 1;
      end;
    case AFTER_READ, AFTER_ANY:
      if k.since < READ_STEP then
        k.since := k.since + 1;
      end;
    case AFTER_TAIL_WRITE:
      k.since := k.since + 1;
      if k.since = 2 then
        k.phase := AFTER_WRITE;
      end;
    case AFTER_WRITE:
      k.since := k.since + 1;
      -- a second write that comes GAP cycles late is the single write of
      -- a new walk
      if k.since = GAP then
        k.phase := AFTER_LAST_WRITE;
        undefine k.read_here;
      end;
    case AFTER_LAST_WRITE:
      if k.since < GAP then
        k.since := k.since + 1;
      end;
    end;
    if FULL_ORDER then
      k.granted := 0;
    end;
  end;
end;

procedure end_cycle();
begin
  cover "four walkers granted in one cycle" sequence >= 4;
  if !AGE_ORDER then
    reorder();
  end;
  if !isundefined(wait) then
    wait := wait + 1;
    cover "request waits the whole bound" wait = WAIT_BOUND;
  end;
  for w: walker_t do
    advance(w);
  end;
  stage := STAGE_REQUEST;
  turn := 0;
  bank_done := false;
  sequence := 0;
end;

ruleset x: walker_t do
  startstate
  begin
    undefine walker;
    undefine ahead;
    undefine wait;
    observed := x;

    -- all walkers idle
    for w: walker_t do
      walker[w].phase := AFTER_LAST_WRITE;
      walker[w].since := GAP;
      if FULL_ORDER then
        walker[w].granted := 0;
      elsif w = x then
        walker[w].phase := AFTER_ANY;
        walker[w].since := READ_STEP;
      end;
    end;

    -- any total order, since all walkers start alike
    for w: walker_t do
      make_youngest(w);
    end;

    stage := STAGE_REQUEST;
    turn := 0;
    bank_done := false;
    sequence := 0;
  end;
end;

-- A walker puts a request on the modelled bank for this cycle.
ruleset w: walker_t; access: access_t do
  rule "request the bank"
    stage = STAGE_REQUEST & allowed(w, access, true) & key(w) >= turn &
    !(access = READ & idle_read(w))
  ==>
  begin
    turn := key(w);
    start(w);
    if TAIL_COPY & access = WRITE & walker[w].phase = AFTER_READ then
      if walker[w].since > 2 then
        walker[w].since := 2;
      end;
    else
      undefine walker[w].since;
    end;
    if access != WRITE then
      undefine walker[w].read_here;
    end;
    walker[w].phase := hold_phase(access);
    if w = observed & timed(access) then
      wait := 0;
    end;
  end;
end;

-- An access to one of the other three banks is granted in the cycle of its
-- request. One that waits there is the same as one that is made later.
-- With every order bit kept, these grants and the bank grant are placed in
-- any order, which gives every order among the walkers granted together.
ruleset w: walker_t; access: access_t do
  rule "access another bank"
    allowed(w, access, false) &
    (FULL_ORDER | (stage = STAGE_REQUEST & key(w) >= turn))
  ==>
  begin
    if FULL_ORDER then
      stage := STAGE_GRANT;
    else
      turn := key(w);
    end;
    start(w);
    grant(w, access, false);
  end;
end;

-- Without FULL_ORDER the cycle ends with the bank grant, which saves the
-- state between them.
ruleset w: walker_t do
  rule "grant the bank"
    !bank_done & holds(w) & wins(w)
  ==>
  begin
    if FULL_ORDER then
      for v: walker_t do
        if v != w & wins(v) then
          error "two walkers granted one bank";
        end;
      end;
    end;
    cover "write granted ahead of an older read"
      writes(w) & exists v: walker_t do holds(v) & !writes(v) & before(v, w) end;
    stage := STAGE_GRANT;
    bank_done := true;
    if w = observed then
      undefine wait;
    end;
    grant(w, held_access(w), true);
    if !FULL_ORDER then
      end_cycle();
    end;
  end;
end;

rule "clock"
  bank_done | !contended()
==>
begin
  end_cycle();
end;

invariant "request waits too long"
  isundefined(wait) | wait <= WAIT_BOUND;

invariant "order of the walkers is not total"
  FULL_ORDER ->
    forall i: walker_t do
      forall j: walker_t do
        i != j ->
          (ahead[i][j] != ahead[j][i] &
           forall k: walker_t do
             k != i & k != j & ahead[i][j] & ahead[j][k] -> ahead[i][k]
           end)
      end
    end;
