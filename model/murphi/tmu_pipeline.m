-- Match unit pipeline, cycle by cycle

const
  PORT_DEPTH: 2;
  WINDOW: 2;
  ENTRIES: 3;
  BANKS: 2;
  WRITE_THRESHOLD: 2;
  WRITE_AGE_LIMIT: 2;
  REQUESTS: 5;
  OUTSIDE_READS: false;
  HEAD_ERRORS: true;
  OUTSTANDING: REQUESTS;
  DATA_CHOICES: 3*(ENTRIES+1)+1;
  NO_REQUEST: 0;

  -- A word waits through at most one write turn of each of the three
  -- walkers, and at most WRITE_AGE_LIMIT reads come before each turn.
  WAIT_BOUND: 3*(WRITE_AGE_LIMIT+1)-1;

type
  kind_t: enum {HEADER, POST};
  engine_t: 0..1;
  bin_t: 0..2;
  input_t: 0..2;
  walker_t: 0..2;
  slot_t: 0..1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  bank_t: 0..BANKS-1;
  list_t: enum {POSTED, UNEXPECTED};
  sram_t: 0..1;
  rank_t: 0..OUTSTANDING-1;
  outstanding_t: 0..OUTSTANDING;
  status_t: enum {HIT, STORED, OVERFLOW, FAILED};
  ecc_t: enum {ECC_CLEAN, ECC_SEARCH_CORRECTED, ECC_OTHER_CORRECTED, ECC_UNCORRECTABLE};
  action_t: enum {PORT_IDLE, PORT_WRITE, PORT_READ, PORT_OUTSIDE};

  request_t: record
    bin: bin_t;
    kind: kind_t;
    rank: rank_t;
  end;

  port_t: record
    count: 0..PORT_DEPTH;
    item: array[0..PORT_DEPTH-1] of request_t;
  end;

  arrival_t: record
    count: 0..2*PORT_DEPTH;
    port: array[0..2*PORT_DEPTH-1] of kind_t;
  end;

  window_t: record
    count: 0..WINDOW;
    item: array[0..WINDOW-1] of request_t;
  end;

  -- Head and tail are undefined in an empty list.
  word_t: record
    head: entry_t;
    tail: entry_t;
    count: count_t;
  end;

  credit_phase_t: enum {CREDIT_FREE, CREDIT_READ, CREDIT_DISPATCH, CREDIT_ENGINE, CREDIT_WRITE};

  credit_t: record
    phase: credit_phase_t;
    request: request_t;
    ecc: ecc_t;
    search: word_t;
    other: word_t;
  end;

  stored_word_t: record
    valid: boolean;
    bin: bin_t;
    list: list_t;
    word: word_t;
    age: 0..WAIT_BOUND+1;
  end;

  walker_phase_t: enum {
    WALKER_IDLE, WALKER_ERROR, WALKER_WAIT,
    WALKER_READ, WALKER_LATCHED, WALKER_CAPTURED, WALKER_WRITE_PREVIOUS,
    WALKER_ALLOCATE, WALKER_WRITE_NEW,
    WALKER_TAIL_READ, WALKER_TAIL_LATCHED, WALKER_TAIL_CAPTURED, WALKER_TAIL_WRITE,
    WALKER_RESPOND
  };

  walker_state_t: record
    phase: walker_phase_t;
    request: request_t;
    outcome: count_t;
    delay: 0..2;
    step: count_t;
    pointer: entry_t;
    previous: entry_t;
    search: word_t;
    other: word_t;
    entry: entry_t;
    status: status_t;
    word: word_t;
  end;

  response_t: record
    valid: boolean;
    walker: walker_t;
    status: status_t;
    request: request_t;
    word: word_t;
  end;

  queue_t: record
    count: 0..2;
    item: array[0..1] of request_t;
  end;

  result_t: record
    valid: boolean;
    request: request_t;
  end;

  candidate_t: record
    valid: boolean;
    entry: entry_t;
  end;

  unit_t: record
    -- front end
    port: array[kind_t] of port_t;
    arrival: arrival_t;

    -- order unit and head tables
    window: array[engine_t] of window_t;
    in_flight: array[bin_t] of boolean;
    credit: array[walker_t] of credit_t;
    storage: array[walker_t] of array[slot_t] of stored_word_t;
    slots_used: array[engine_t] of 0..2;
    read_turn: engine_t;
    write_age: 0..WRITE_AGE_LIMIT;
    force_write: boolean;
    head_table: array[0..1] of array[list_t] of word_t;

    -- engines
    walker: array[walker_t] of walker_state_t;
    older: walker_t;
    response: array[engine_t] of response_t;
    free: array[entry_t] of boolean;
    freed: array[entry_t] of boolean;
    candidate: candidate_t;
    next: array[entry_t] of entry_t;
    owner: array[entry_t] of bin_t;

    -- result merge
    queue: array[engine_t] of queue_t;
    merge_turn: engine_t;
    result: result_t;

    -- requests accepted and not yet returned
    outstanding: array[bin_t] of outstanding_t;
    accepted: 0..REQUESTS;
    ecc_seen: boolean;

    -- decisions of the coming cycle, kept to make the input guards cheap
    action: action_t;
    loading: boolean;
    hit_limit: count_t;
    ecc_free: boolean;

    -- head-table error and hit position of the walk that starts next
    data_valid: boolean;
    data_ecc: ecc_t;
    data_outcome: count_t;
  end;

var
  u: unit_t;

-- Sizes and placement

function engine_of(b: bin_t): engine_t;
begin
  if b = 2 then
    return 1;
  end;
  return 0;
end;

function walker_engine(w: walker_t): engine_t;
begin
  if w = 2 then
    return 1;
  end;
  return 0;
end;

function window_size(e: engine_t): 1..WINDOW;
begin
  if e = 0 then
    return WINDOW;
  end;
  return 1;
end;

function result_slots(e: engine_t): 0..2;
begin
  if e = 0 then
    return 2;
  end;
  return 1;
end;

function bank_of(e: entry_t): bank_t;
begin
  return e % BANKS;
end;

function search_list(kind: kind_t): list_t;
begin
  if kind = HEADER then
    return POSTED;
  end;
  return UNEXPECTED;
end;

function other_list(kind: kind_t): list_t;
begin
  if kind = HEADER then
    return UNEXPECTED;
  end;
  return POSTED;
end;

-- Bins 0 and 1 stand for bins with bin[0] = 0, bin 2 for one with bin[0] = 1.
function sram_of(b: bin_t; l: list_t): sram_t;
begin
  if (b = 2) = (l = POSTED) then
    return 1;
  end;
  return 0;
end;

function other_engine(e: engine_t): engine_t;
begin
  if e = 0 then
    return 1;
  end;
  return 0;
end;

-- The header port carries bins 0 and 2, the post port bins 0 and 1.
function header_bin(i: input_t): bin_t;
begin
  if i = 1 then
    return 0;
  end;
  return 2;
end;

function post_bin(i: input_t): bin_t;
begin
  if i = 1 then
    return 0;
  end;
  return 1;
end;

-- Order unit decisions

function window_candidate(e: engine_t; var index: 0..WINDOW-1): boolean;
var held: boolean;
begin
  alias window: u.window[e] do
    for i: 0..WINDOW-1 do
      if i < window.count then
        held := u.in_flight[window.item[i].bin];
        for j: 0..WINDOW-1 do
          if j < i & window.item[j].bin = window.item[i].bin then
            held := true;
          end;
        end;
        if !held then
          index := i;
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function free_walker(e: engine_t; var w: walker_t): boolean;
begin
  for x: walker_t do
    if walker_engine(x) = e & u.credit[x].phase = CREDIT_FREE then
      w := x;
      return true;
    end;
  end;
  return false;
end;

function read_eligible(e: engine_t): boolean;
var index: 0..WINDOW-1;
var w: walker_t;
begin
  return window_candidate(e, index) & free_walker(e, w) & u.slots_used[e] < result_slots(e);
end;

function words_in(s: sram_t): 0..6;
var n: 0..6;
begin
  n := 0;
  for w: walker_t do
    for k: slot_t do
      if u.storage[w][k].valid then
        if sram_of(u.storage[w][k].bin, u.storage[w][k].list) = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- A cycle writes when no read is eligible, when two words fall in
-- different SRAMs, when the threshold is reached, or when the last cycle
-- set force_write.
function port_action(): action_t;
var waiting: 0..6;
var reads: boolean;
begin
  waiting := words_in(0) + words_in(1);
  reads := read_eligible(0) | read_eligible(1);
  if waiting > 0 then
    if !reads | (words_in(0) > 0 & words_in(1) > 0) | waiting >= WRITE_THRESHOLD | u.force_write then
      return PORT_WRITE;
    end;
  end;
  if reads & !u.force_write then
    return PORT_READ;
  end;
  return PORT_IDLE;
end;

function read_engine(): engine_t;
begin
  if read_eligible(u.read_turn) then
    return u.read_turn;
  end;
  return other_engine(u.read_turn);
end;

-- Decisions of the coming cycle

procedure derive();
begin
  u.action := port_action();

  -- one request of the burst sees a head-table error
  u.ecc_free := HEAD_ERRORS & !u.ecc_seen;
  for w: walker_t do
    if u.credit[w].phase = CREDIT_ENGINE | u.credit[w].phase = CREDIT_WRITE then
      if u.credit[w].ecc != ECC_CLEAN then
        u.ecc_free := false;
      end;
    end;
  end;

  u.loading := false;
  undefine u.hit_limit;
  for w: walker_t do
    if u.credit[w].phase = CREDIT_DISPATCH then
      u.loading := true;
      if w = 2 then
        u.hit_limit := 2;
      else
        u.hit_limit := u.credit[w].search.count;
      end;
    end;
  end;
end;

-- Rank bookkeeping

procedure retire(b: bin_t);
begin
  u.outstanding[b] := u.outstanding[b] - 1;
  for k: kind_t do
    for i: 0..PORT_DEPTH-1 do
      if i < u.port[k].count & u.port[k].item[i].bin = b then
        u.port[k].item[i].rank := u.port[k].item[i].rank - 1;
      end;
    end;
  end;
  for e: engine_t do
    for i: 0..WINDOW-1 do
      if i < u.window[e].count & u.window[e].item[i].bin = b then
        u.window[e].item[i].rank := u.window[e].item[i].rank - 1;
      end;
    end;
    for i: 0..1 do
      if i < u.queue[e].count & u.queue[e].item[i].bin = b then
        u.queue[e].item[i].rank := u.queue[e].item[i].rank - 1;
      end;
    end;
    if u.response[e].valid & u.response[e].request.bin = b then
      u.response[e].request.rank := u.response[e].request.rank - 1;
    end;
  end;
  for w: walker_t do
    if u.credit[w].phase != CREDIT_FREE & u.credit[w].phase != CREDIT_WRITE & u.credit[w].request.bin = b then
      u.credit[w].request.rank := u.credit[w].request.rank - 1;
    end;
    if u.walker[w].phase != WALKER_IDLE & u.walker[w].request.bin = b then
      u.walker[w].request.rank := u.walker[w].request.rank - 1;
    end;
  end;
  if u.result.valid & u.result.request.bin = b then
    u.result.request.rank := u.result.request.rank - 1;
  end;
end;

procedure accept(kind: kind_t; b: bin_t);
begin
  alias port: u.port[kind] do
    port.item[port.count].bin := b;
    port.item[port.count].kind := kind;
    port.item[port.count].rank := u.outstanding[b];
    port.count := port.count + 1;
  end;
  u.outstanding[b] := u.outstanding[b] + 1;
  u.accepted := u.accepted + 1;
  u.arrival.port[u.arrival.count] := kind;
  u.arrival.count := u.arrival.count + 1;
end;

-- Front end pick

procedure pick(var old: unit_t);
var chosen: kind_t;
var picked: boolean;
var older: kind_t;
var younger: kind_t;
var blocked: boolean;
var found: boolean;
begin
  picked := false;
  if old.arrival.count > 0 then
    older := old.arrival.port[0];
    if older = HEADER then
      younger := POST;
    else
      younger := HEADER;
    end;
    if old.window[engine_of(old.port[older].item[0].bin)].count < window_size(engine_of(old.port[older].item[0].bin)) then
      chosen := older;
      picked := true;
    elsif old.port[younger].count > 0 then
      -- pass only if no request of the older port has the same bin
      blocked := old.window[engine_of(old.port[younger].item[0].bin)].count = window_size(engine_of(old.port[younger].item[0].bin));
      for i: 0..PORT_DEPTH-1 do
        if i < old.port[older].count & old.port[older].item[i].bin = old.port[younger].item[0].bin then
          cover "pass refused for a bin of the older port" !blocked;
          blocked := true;
        end;
      end;
      if !blocked then
        cover "younger request passes a blocked head" true;
        chosen := younger;
        picked := true;
      end;
    end;
  end;

  if picked then
    alias window: u.window[engine_of(old.port[chosen].item[0].bin)] do
      window.item[window.count] := old.port[chosen].item[0];
      window.count := window.count + 1;
    end;
    alias port: u.port[chosen] do
      for i: 0..PORT_DEPTH-1 do
        if i + 1 < port.count then
          port.item[i] := port.item[i + 1];
        end;
      end;
      port.count := port.count - 1;
      undefine port.item[port.count];
    end;
    found := false;
    for i: 0..2*PORT_DEPTH-1 do
      if !found & u.arrival.port[i] = chosen then
        found := true;
      end;
      if found & i + 1 < u.arrival.count then
        u.arrival.port[i] := u.arrival.port[i + 1];
      end;
    end;
    u.arrival.count := u.arrival.count - 1;
    undefine u.arrival.port[u.arrival.count];
  end;
end;

-- Head-table port: read

procedure head_read(var old: unit_t; e: engine_t; index: 0..WINDOW-1; w: walker_t);
var request: request_t;
begin
  request := old.window[e].item[index];

  for x: walker_t do
    for k: slot_t do
      if old.storage[x][k].valid & old.storage[x][k].bin = request.bin then
        error "bin read while a write to it is pending";
      end;
    end;
  end;

  alias window: u.window[e] do
    for i: 0..WINDOW-1 do
      if i >= index & i + 1 < window.count then
        window.item[i] := window.item[i + 1];
      end;
    end;
    window.count := window.count - 1;
    undefine window.item[window.count];
  end;

  u.in_flight[request.bin] := true;
  u.slots_used[e] := u.slots_used[e] + 1;
  u.read_turn := other_engine(e);
  u.credit[w].phase := CREDIT_READ;
  u.credit[w].request := request;
  if e = 0 then
    u.credit[w].search := old.head_table[request.bin][search_list(request.kind)];
    u.credit[w].other := old.head_table[request.bin][other_list(request.kind)];
  end;
end;

-- Head-table port: write one word into each SRAM that has one

procedure release_walker(w: walker_t; b: bin_t);
begin
  u.in_flight[b] := false;
  undefine u.credit[w];
  u.credit[w].phase := CREDIT_FREE;
end;

procedure head_write(var old: unit_t);
var done: boolean;
begin
  for s: sram_t do
    done := false;
    for w: walker_t do
      for k: slot_t do
        alias stored: old.storage[w][k] do
          if !done & stored.valid then
            if sram_of(stored.bin, stored.list) = s then
              done := true;
              if stored.bin != 2 then
                u.head_table[stored.bin][stored.list] := stored.word;
              end;
              undefine u.storage[w][k];
              u.storage[w][k].valid := false;
              if !u.storage[w][0].valid & !u.storage[w][1].valid then
                release_walker(w, stored.bin);
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- Engine 0 walker that wins an arbitration

function older_than(a: walker_t; b: walker_t): boolean;
begin
  if u.walker[b].phase = WALKER_IDLE then
    return true;
  end;
  return u.older = a;
end;

function wants_write(w: walker_t; var bank: bank_t): boolean;
begin
  switch u.walker[w].phase
  case WALKER_WRITE_PREVIOUS:
    bank := bank_of(u.walker[w].previous);
    return true;
  case WALKER_WRITE_NEW:
    bank := bank_of(u.walker[w].entry);
    return true;
  case WALKER_TAIL_WRITE:
    bank := bank_of(u.walker[w].other.tail);
    return true;
  end;
  return false;
end;

function wants_read(w: walker_t; var bank: bank_t): boolean;
begin
  switch u.walker[w].phase
  case WALKER_READ:
    bank := bank_of(u.walker[w].pointer);
    return true;
  case WALKER_TAIL_READ:
    bank := bank_of(u.walker[w].other.tail);
    return true;
  end;
  return false;
end;

-- Writes first, then the oldest walker
function bank_granted(w: walker_t): boolean;
var bank: bank_t;
var other_bank: bank_t;
var x: walker_t;
begin
  if w = 0 then
    x := 1;
  else
    x := 0;
  end;
  if wants_write(w, bank) then
    if wants_write(x, other_bank) then
      if other_bank = bank then
        return older_than(w, x);
      end;
    end;
    return true;
  end;
  if wants_read(w, bank) then
    if wants_write(x, other_bank) then
      if other_bank = bank then
        return false;
      end;
    end;
    if wants_read(x, other_bank) then
      if other_bank = bank then
        return older_than(w, x);
      end;
    end;
    return true;
  end;
  return false;
end;

function allocation_granted(w: walker_t): boolean;
var x: walker_t;
begin
  if w = 0 then
    x := 1;
  else
    x := 0;
  end;
  if u.walker[w].phase != WALKER_ALLOCATE then
    return false;
  end;
  if u.walker[x].phase = WALKER_ALLOCATE then
    return older_than(w, x);
  end;
  return true;
end;

function response_granted(w: walker_t): boolean;
var x: walker_t;
begin
  if w = 0 then
    x := 1;
  else
    x := 0;
  end;
  if u.walker[w].phase = WALKER_ERROR then
    return true;
  end;
  if u.walker[w].phase != WALKER_RESPOND then
    return false;
  end;
  if u.walker[x].phase = WALKER_ERROR then
    return false;
  end;
  if u.walker[x].phase = WALKER_RESPOND then
    return older_than(w, x);
  end;
  return true;
end;

procedure respond(w: walker_t);
var e: engine_t;
begin
  e := walker_engine(w);
  if u.response[e].valid then
    error "two responses from one engine in a cycle";
  end;
  u.response[e].valid := true;
  u.response[e].walker := w;
  u.response[e].status := u.walker[w].status;
  u.response[e].request := u.walker[w].request;
  u.response[e].word := u.walker[w].word;
  undefine u.walker[w];
  u.walker[w].phase := WALKER_IDLE;
end;

-- Engine 0 walker step

procedure walker_step(var old: unit_t; w: walker_t; bank: boolean; allocation: boolean; response: boolean; var taken: entry_t; var took: boolean);
var hit: entry_t;
begin
  alias k: u.walker[w] do
    switch old.walker[w].phase
    case WALKER_READ:
      if bank then
        k.phase := WALKER_LATCHED;
      else
        cover "walker loses its bank" true;
      end;

    case WALKER_LATCHED:
      k.phase := WALKER_CAPTURED;

    case WALKER_CAPTURED:
      if old.free[k.pointer] | old.owner[k.pointer] != k.request.bin then
        error "walk reached an entry of no list of its bin";
      end;
      if k.step = k.outcome then
        -- hit: unlink at the head, or rewrite the previous entry
        k.status := HIT;
        k.word := k.search;
        k.word.count := k.word.count - 1;
        if k.word.count = 0 then
          undefine k.word.head;
          undefine k.word.tail;
          k.phase := WALKER_RESPOND;
        elsif k.step = 1 then
          k.word.head := old.next[k.pointer];
          k.phase := WALKER_RESPOND;
        else
          if k.search.tail = k.pointer then
            k.word.tail := k.previous;
          end;
          cover "hit behind the head" true;
          k.phase := WALKER_WRITE_PREVIOUS;
        end;
      elsif k.step < k.search.count then
        k.previous := k.pointer;
        k.pointer := old.next[k.pointer];
        k.step := k.step + 1;
        k.phase := WALKER_READ;
      else
        undefine k.pointer;
        undefine k.previous;
        k.phase := WALKER_ALLOCATE;
      end;

    case WALKER_WRITE_PREVIOUS:
      if bank then
        if k.search.tail = k.pointer then
          undefine u.next[k.previous];
        else
          u.next[k.previous] := old.next[k.pointer];
        end;
        k.phase := WALKER_RESPOND;
      end;

    case WALKER_ALLOCATE:
      if allocation then
        if old.candidate.valid then
          if !old.free[old.candidate.entry] then
            error "entry allocated twice";
          end;
          k.entry := old.candidate.entry;
          u.free[k.entry] := false;
          u.owner[k.entry] := k.request.bin;
          taken := k.entry;
          took := true;
          k.phase := WALKER_WRITE_NEW;
        else
          for e: entry_t do
            if old.free[e] & !old.freed[e] then
              error "overflow with a free entry";
            end;
          end;
          cover "overflow" true;
          k.status := OVERFLOW;
          k.phase := WALKER_RESPOND;
        end;
      else
        cover "allocation waits a cycle" true;
      end;

    case WALKER_WRITE_NEW:
      if bank then
        undefine u.next[k.entry];
        k.status := STORED;
        k.word := k.other;
        if k.other.count > 0 then
          cover "store behind an old tail" true;
          k.phase := WALKER_TAIL_READ;
        else
          k.word.head := k.entry;
          k.word.tail := k.entry;
          k.word.count := 1;
          k.phase := WALKER_RESPOND;
        end;
      end;

    case WALKER_TAIL_READ:
      if bank then
        k.phase := WALKER_TAIL_LATCHED;
      end;

    case WALKER_TAIL_LATCHED:
      k.phase := WALKER_TAIL_CAPTURED;

    case WALKER_TAIL_CAPTURED:
      if old.free[k.other.tail] | old.owner[k.other.tail] != k.request.bin then
        error "old tail is in no list of its bin";
      end;
      k.phase := WALKER_TAIL_WRITE;

    case WALKER_TAIL_WRITE:
      if bank then
        u.next[k.other.tail] := k.entry;
        k.word.tail := k.entry;
        k.word.count := k.word.count + 1;
        k.phase := WALKER_RESPOND;
      end;

    case WALKER_ERROR, WALKER_RESPOND:
      if response then
        -- free a hit entry with the response
        if k.status = HIT then
          hit := k.pointer;
          u.free[hit] := true;
          u.freed[hit] := true;
          undefine u.owner[hit];
          undefine u.next[hit];
        end;
        respond(w);
      else
        cover "response waits a cycle" true;
      end;
    end;
  end;
end;

-- Engine 1 answers after a fixed walk

procedure stub_step(var old: unit_t);
begin
  alias k: u.walker[2] do
    switch old.walker[2].phase
    case WALKER_WAIT:
      if k.delay = 0 then
        k.phase := WALKER_RESPOND;
      else
        k.delay := k.delay - 1;
      end;
    case WALKER_ERROR, WALKER_RESPOND:
      respond(2);
    end;
  end;
end;

-- Engine input register

procedure engine_load(w: walker_t);
var outcome: count_t;
begin
  outcome := u.data_outcome;
  u.credit[w].ecc := u.data_ecc;
  if u.data_ecc != ECC_CLEAN then
    u.ecc_seen := true;
  end;
  alias k: u.walker[w] do
    if k.phase != WALKER_IDLE then
      error "request for a busy walker";
    end;
    k.request := u.credit[w].request;
    if u.credit[w].ecc = ECC_UNCORRECTABLE then
      cover "uncorrectable word answered" true;
      k.status := FAILED;
      k.phase := WALKER_ERROR;
    elsif w = 2 then
      switch outcome
      case 0:
        k.status := HIT;
      case 1:
        k.status := STORED;
      else
        k.status := OVERFLOW;
      end;
      k.delay := 2;
      k.phase := WALKER_WAIT;
    else
      k.outcome := outcome;
      k.search := u.credit[w].search;
      k.other := u.credit[w].other;
      if k.search.count > 0 then
        k.step := 1;
        k.pointer := k.search.head;
        k.phase := WALKER_READ;
      else
        k.phase := WALKER_ALLOCATE;
      end;
    end;
  end;
  if w != 2 then
    -- the walker already busy is the older one
    if w = 0 then
      if u.walker[1].phase != WALKER_IDLE then
        u.older := 1;
      end;
    elsif u.walker[0].phase != WALKER_IDLE then
      u.older := 0;
    end;
  end;
  u.credit[w].phase := CREDIT_ENGINE;
end;

-- Merge input: result queue and write-back storage

procedure store_word(w: walker_t; b: bin_t; l: list_t; word: word_t);
var placed: boolean;
begin
  placed := false;
  for k: slot_t do
    if !placed & !u.storage[w][k].valid then
      u.storage[w][k].valid := true;
      u.storage[w][k].bin := b;
      u.storage[w][k].list := l;
      u.storage[w][k].word := word;
      u.storage[w][k].age := 0;
      placed := true;
    end;
  end;
  if !placed then
    error "write-back storage overflow";
  end;
end;

procedure merge_input(var old: unit_t; e: engine_t);
var w: walker_t;
var words: boolean;
begin
  alias message: old.response[e] do
    w := message.walker;
    if u.credit[w].phase != CREDIT_ENGINE then
      error "response from a walker without a request";
    end;

    alias queue: u.queue[e] do
      if queue.count = result_slots(e) then
        error "result queue overflow";
      end;
      queue.item[queue.count] := message.request;
      queue.count := queue.count + 1;
    end;

    -- response word, then corrected words of the lists not written
    words := false;
    alias b: message.request.bin do
      alias s: search_list(message.request.kind) do
        alias o: other_list(message.request.kind) do
          if message.status != FAILED then
            if message.status = HIT then
              store_word(w, b, s, message.word);
              words := true;
            elsif u.credit[w].ecc = ECC_SEARCH_CORRECTED then
              cover "corrected word written back" true;
              store_word(w, b, s, u.credit[w].search);
              words := true;
            end;
            if message.status = STORED then
              store_word(w, b, o, message.word);
              words := true;
            elsif u.credit[w].ecc = ECC_OTHER_CORRECTED then
              store_word(w, b, o, u.credit[w].other);
              words := true;
            end;
          end;
        end;
      end;
    end;

    -- a request that writes nothing leaves the in-flight set now
    if words then
      u.credit[w].phase := CREDIT_WRITE;
    else
      release_walker(w, message.request.bin);
    end;
  end;
end;

-- Result register

procedure merge_output(var old: unit_t; res_ready: boolean);
var e: engine_t;
var moved: boolean;
begin
  if old.result.valid & res_ready then
    assert "result out of arrival order" old.result.request.rank = 0;
    undefine u.result;
    u.result.valid := false;
    retire(old.result.request.bin);
  end;

  if !old.result.valid | res_ready then
    moved := false;
    for i: 0..1 do
      if i = 0 then
        e := old.merge_turn;
      else
        e := other_engine(old.merge_turn);
      end;
      if !moved & old.queue[e].count > 0 then
        moved := true;
        u.result.valid := true;
        u.result.request := u.queue[e].item[0];
        alias queue: u.queue[e] do
          queue.item[0] := queue.item[1];
          queue.count := queue.count - 1;
          undefine queue.item[queue.count];
        end;
        u.merge_turn := other_engine(e);

        -- release the slot as the result leaves its queue
        u.slots_used[e] := u.slots_used[e] - 1;
      end;
    end;
  end;
end;

-- One clock cycle

procedure clock(header: input_t; post: input_t; res_ready: boolean);
var old: unit_t;
var action: action_t;
var read_from: engine_t;
var read_index: 0..WINDOW-1;
var read_walker: walker_t;
var bank: array[0..1] of boolean;
var allocation: array[0..1] of boolean;
var response: array[0..1] of boolean;
var took: boolean;
var taken: entry_t;
var waited: boolean;
begin
  -- decide every arbitration on the registered state
  old := u;
  action := u.action;
  waited := words_in(0) + words_in(1) > 0;
  cover "write forced by its age" action = PORT_WRITE & u.force_write & (read_eligible(0) | read_eligible(1)) & words_in(0) + words_in(1) < WRITE_THRESHOLD & (words_in(0) = 0 | words_in(1) = 0);
  cover "read of an outside engine ahead of a waiting word" action = PORT_OUTSIDE;
  if action = PORT_READ then
    read_from := read_engine();
    assert "read without a candidate" window_candidate(read_from, read_index);
    assert "read without a walker" free_walker(read_from, read_walker);
  end;
  for w: 0..1 do
    bank[w] := bank_granted(w);
    allocation[w] := allocation_granted(w);
    response[w] := response_granted(w);
  end;

  -- engines
  for e: entry_t do
    u.freed[e] := false;
  end;
  for e: engine_t do
    undefine u.response[e];
    u.response[e].valid := false;
  end;
  took := false;
  for w: 0..1 do
    walker_step(old, w, bank[w], allocation[w], response[w], taken, took);
  end;
  stub_step(old);
  if u.walker[0].phase = WALKER_IDLE | u.walker[1].phase = WALKER_IDLE then
    undefine u.older;
  end;

  -- free map look-ahead, masking the entry taken in this cycle
  undefine u.candidate;
  u.candidate.valid := false;
  for e: entry_t do
    if !u.candidate.valid & old.free[e] & !(took & e = taken) then
      u.candidate.valid := true;
      u.candidate.entry := e;
    end;
  end;

  -- merge input from the response registers
  for e: engine_t do
    if old.response[e].valid then
      merge_input(old, e);
    end;
  end;

  -- head-table pipeline: read, dispatch, engine input
  for w: walker_t do
    switch old.credit[w].phase
    case CREDIT_READ:
      u.credit[w].phase := CREDIT_DISPATCH;
    case CREDIT_DISPATCH:
      engine_load(w);
    end;
  end;

  -- head-table port
  cover "two words written in one cycle" action = PORT_WRITE & words_in(0) > 0 & words_in(1) > 0;
  cover "write at the threshold ahead of a read" action = PORT_WRITE & (read_eligible(0) | read_eligible(1)) & (words_in(0) = 0 | words_in(1) = 0);
  cover "read ahead of a waiting word" action = PORT_READ & words_in(0) + words_in(1) > 0;
  cover "header and post in one cycle" header != NO_REQUEST & post != NO_REQUEST;
  cover "result queue full while res_ready is low" old.queue[0].count = 2 & old.result.valid & !res_ready;
  switch action
  case PORT_READ:
    head_read(old, read_from, read_index, read_walker);
  case PORT_WRITE:
    head_write(old);
  end;

  -- age the words that are still waiting
  for w: walker_t do
    for k: slot_t do
      if old.storage[w][k].valid & u.storage[w][k].valid then
        u.storage[w][k].age := old.storage[w][k].age + 1;
      end;
    end;
  end;

  -- count the read cycles in which a word waits
  if (action = PORT_READ | action = PORT_OUTSIDE) & waited then
    u.write_age := old.write_age + 1;
  else
    u.write_age := 0;
  end;
  u.force_write := (action = PORT_READ | action = PORT_OUTSIDE) & old.write_age >= WRITE_AGE_LIMIT - 1;

  -- front end and result port
  pick(old);
  merge_output(old, res_ready);
  if header != NO_REQUEST then
    accept(HEADER, header_bin(header));
  end;
  if post != NO_REQUEST then
    accept(POST, post_bin(post));
  end;
  undefine u.data_ecc;
  undefine u.data_outcome;
  u.data_valid := false;
  derive();
end;

function pending(): boolean;
begin
  for b: bin_t do
    if u.outstanding[b] > 0 | u.in_flight[b] then
      return true;
    end;
  end;
  return false;
end;

startstate
begin
  undefine u;
  for k: kind_t do
    u.port[k].count := 0;
  end;
  u.arrival.count := 0;
  for e: engine_t do
    u.window[e].count := 0;
    u.slots_used[e] := 0;
    u.response[e].valid := false;
    u.queue[e].count := 0;
  end;
  u.read_turn := 0;
  u.write_age := 0;
  u.force_write := false;
  u.merge_turn := 0;
  u.accepted := 0;
  u.ecc_seen := false;
  for b: bin_t do
    u.in_flight[b] := false;
    u.outstanding[b] := 0;
  end;
  for b: 0..1 do
    for l: list_t do
      u.head_table[b][l].count := 0;
    end;
  end;
  for w: walker_t do
    u.credit[w].phase := CREDIT_FREE;
    u.walker[w].phase := WALKER_IDLE;
    for k: slot_t do
      u.storage[w][k].valid := false;
    end;
  end;
  for e: entry_t do
    u.free[e] := true;
    u.freed[e] := false;
  end;
  u.candidate.valid := true;
  u.candidate.entry := 0;
  u.result.valid := false;
  u.data_valid := false;
  derive();
end;

-- The sources send REQUESTS requests after reset.
function room(): 0..REQUESTS;
begin
  return REQUESTS - u.accepted;
end;

-- Head-table error and hit position for a walk that starts in the
-- coming cycle
ruleset data: 0..DATA_CHOICES-1 do
  rule "walk data"
    u.loading & !u.data_valid &
    (data = DATA_CHOICES-1 ->  u.ecc_free) &
    (data < DATA_CHOICES-1 -> (data % (ENTRIES+1) <= u.hit_limit & (data >= ENTRIES+1 -> u.ecc_free)))
  ==>
  begin
    u.data_valid := true;
    if data = DATA_CHOICES-1 then
      u.data_ecc := ECC_UNCORRECTABLE;
      u.data_outcome := 0;
    else
      u.data_outcome := data % (ENTRIES+1);
      switch data / (ENTRIES+1)
      case 0:
        u.data_ecc := ECC_CLEAN;
      case 1:
        u.data_ecc := ECC_SEARCH_CORRECTED;
      else
        u.data_ecc := ECC_OTHER_CORRECTED;
      end;
    end;
  end;
end;

-- The two engines that the model leaves out can take any cycle in which the
-- port would write only because no read is eligible. Their requests write
-- nothing (overflows or uncorrectable words), so they touch no modelled state.
function outside_read_allowed(): boolean;
begin
  return u.action = PORT_WRITE & !u.force_write & !read_eligible(0) & !read_eligible(1) &
    words_in(0) + words_in(1) < WRITE_THRESHOLD & (words_in(0) = 0 | words_in(1) = 0);
end;

-- Port inputs that cannot change the next state are held at one value.
ruleset header: input_t; post: input_t; res_ready: boolean; outside: boolean do
  rule "clock"
    (!u.loading | u.data_valid) &
    (outside -> OUTSIDE_READS & outside_read_allowed()) &
    (res_ready -> u.result.valid) &
    (header != NO_REQUEST -> u.port[HEADER].count < PORT_DEPTH & room() > 0) &
    (post != NO_REQUEST -> u.port[POST].count < PORT_DEPTH & room() > (header != NO_REQUEST ? 1 : 0))
  ==>
  begin
    if outside then
      u.action := PORT_OUTSIDE;
    end;
    clock(header, post, res_ready);
  end;
end;

-- With no new request and res_ready at 1, every cycle must move some
-- request or word. Every change of state is a step forward, so a unit
-- that always moves drains.
rule "progress"
  pending()
==>
var saved: unit_t;
begin
  saved := u;
  if u.loading & !u.data_valid then
    u.data_valid := true;
    u.data_ecc := ECC_CLEAN;
    u.data_outcome := 0;
  end;
  clock(NO_REQUEST, NO_REQUEST, true);

  -- A cycle that only counts waits moves nothing, so compare without the counters.
  u.write_age := saved.write_age;
  u.force_write := saved.force_write;
  for w: walker_t do
    for k: slot_t do
      if saved.storage[w][k].valid & u.storage[w][k].valid then
        u.storage[w][k].age := saved.storage[w][k].age;
      end;
    end;
  end;
  if u = saved then
    error "no progress with res_ready at 1";
  end;
  u := saved;
end;

-- Each accepted request is held in exactly one place, by its rank.
function ranks_consistent(): boolean;
var seen: array[bin_t] of array[rank_t] of 0..2;
var ok: boolean;
begin
  for b: bin_t do
    for r: rank_t do
      seen[b][r] := 0;
    end;
  end;
  for k: kind_t do
    for i: 0..PORT_DEPTH-1 do
      if i < u.port[k].count then
        seen[u.port[k].item[i].bin][u.port[k].item[i].rank] := seen[u.port[k].item[i].bin][u.port[k].item[i].rank] + 1;
      end;
    end;
  end;
  for e: engine_t do
    for i: 0..WINDOW-1 do
      if i < u.window[e].count then
        seen[u.window[e].item[i].bin][u.window[e].item[i].rank] := seen[u.window[e].item[i].bin][u.window[e].item[i].rank] + 1;
      end;
    end;
    for i: 0..1 do
      if i < u.queue[e].count then
        seen[u.queue[e].item[i].bin][u.queue[e].item[i].rank] := seen[u.queue[e].item[i].bin][u.queue[e].item[i].rank] + 1;
      end;
    end;
    if u.response[e].valid then
      seen[u.response[e].request.bin][u.response[e].request.rank] := seen[u.response[e].request.bin][u.response[e].request.rank] + 1;
    end;
  end;
  for w: walker_t do
    if u.credit[w].phase = CREDIT_READ | u.credit[w].phase = CREDIT_DISPATCH then
      seen[u.credit[w].request.bin][u.credit[w].request.rank] := seen[u.credit[w].request.bin][u.credit[w].request.rank] + 1;
    end;
    if u.walker[w].phase != WALKER_IDLE then
      seen[u.walker[w].request.bin][u.walker[w].request.rank] := seen[u.walker[w].request.bin][u.walker[w].request.rank] + 1;
    end;
  end;
  if u.result.valid then
    seen[u.result.request.bin][u.result.request.rank] := seen[u.result.request.bin][u.result.request.rank] + 1;
  end;
  for b: bin_t do
    for r: rank_t do
      if r < u.outstanding[b] then
        if seen[b][r] != 1 then
          return false;
        end;
      elsif seen[b][r] != 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "result lost or duplicated"
  ranks_consistent();

-- A bin at rest holds exactly the entries that it owns.
function bin_at_rest(b: 0..1): boolean;
var visited: array[entry_t] of boolean;
var pointer: entry_t;
begin
  for e: entry_t do
    visited[e] := false;
  end;
  for l: list_t do
    alias word: u.head_table[b][l] do
      if word.count > 0 then
        pointer := word.head;
        for step: 1..ENTRIES do
          if step <= word.count then
            if visited[pointer] | u.free[pointer] | u.owner[pointer] != b then
              return false;
            end;
            visited[pointer] := true;
            if step = word.count then
              if pointer != word.tail then
                return false;
              end;
            else
              pointer := u.next[pointer];
            end;
          end;
        end;
      end;
    end;
  end;
  for e: entry_t do
    if !u.free[e] & u.owner[e] = b then
      if !visited[e] then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "entry in no list or in two lists"
  forall b: 0..1 do
    u.in_flight[b] | bin_at_rest(b)
  end;

invariant "free entry has an owner"
  forall e: entry_t do
    u.free[e] -> isundefined(u.owner[e])
  end;

invariant "word waits too long"
  forall w: walker_t do
    forall k: slot_t do
      u.storage[w][k].valid -> u.storage[w][k].age <= WAIT_BOUND
    end
  end;
