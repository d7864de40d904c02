-- Match unit lists and matching order

const
  ENTRIES: 3;
  WALKERS: 2;
  WINDOW: 2;
  BINS: 2;
  OUTSTANDING: 4;
  CONTEXTS: 2;
  SOURCES: 2;
  TAGS: 1;

type
  entry_t: scalarset(ENTRIES);
  walker_t: scalarset(WALKERS);
  context_t: scalarset(CONTEXTS);
  source_t: scalarset(SOURCES);
  tag_t: scalarset(TAGS);
  bin_t: 0..BINS-1;
  count_t: 0..ENTRIES;
  position_t: 0..ENTRIES-1;
  rank_t: 0..OUTSTANDING-1;
  outstanding_t: 0..OUTSTANDING;
  kind_t: enum {HEADER, POST};
  list_t: enum {POSTED, UNEXPECTED};
  status_t: enum {HIT, STORED, OVERFLOW};

  -- Bin 1 has a single key, so its context, source and tag stay undefined.
  key_t: record
    bin: bin_t;
    context: context_t;
    source: source_t;
    tag: tag_t;
    any_source: boolean;
    any_tag: boolean;
  end;

  request_t: record
    kind: kind_t;
    key: key_t;
    rank: rank_t;
  end;

  word_t: record
    head: entry_t;
    tail: entry_t;
    count: count_t;
  end;

  entry_word_t: record
    key: key_t;
    next: entry_t;
  end;

  dispatch_t: record
    valid: boolean;
    request: request_t;
    search: word_t;
    other: word_t;
  end;

  response_t: record
    valid: boolean;
    status: status_t;
    bin: bin_t;
    rank: rank_t;
    write: boolean;
    list: list_t;
    word: word_t;
  end;

  walker_phase_t: enum {WALK_IDLE, WALK_APPEND};

  walker_state_t: record
    phase: walker_phase_t;
    request: request_t;
    search: word_t;
    other: word_t;
  end;

  credit_phase_t: enum {CREDIT_FREE, CREDIT_RESPONSE, CREDIT_WRITE};

  credit_t: record
    phase: credit_phase_t;
    bin: bin_t;
    list: list_t;
    word: word_t;
  end;

  reference_t: record
    length: count_t;
    item: array[position_t] of entry_t;
  end;

var
  -- front end and order unit
  window: array[0..WINDOW-1] of request_t;
  window_count: 0..WINDOW;
  in_flight: array[bin_t] of boolean;
  credit: array[walker_t] of credit_t;

  -- head tables and engine
  head_table: array[bin_t] of array[list_t] of word_t;
  bank: array[entry_t] of entry_word_t;
  free: array[entry_t] of boolean;
  walker: array[walker_t] of walker_state_t;

  -- messages between top and engine
  dispatch: array[walker_t] of dispatch_t;
  response: array[walker_t] of response_t;

  -- reference lists in posting order
  reference: array[bin_t] of array[list_t] of reference_t;
  reference_key: array[entry_t] of key_t;
  outstanding: array[bin_t] of outstanding_t;
  resolved: array[bin_t] of outstanding_t;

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

-- Compare context, then source and tag under the receive's flags
function matches(stored: key_t; request: key_t): boolean;
begin
  if stored.bin != request.bin then
    return false;
  end;
  if stored.bin = 1 then
    return true;
  end;
  if stored.context != request.context then
    return false;
  end;
  if !(stored.any_source | request.any_source) then
    if stored.source != request.source then
      return false;
    end;
  end;
  if !(stored.any_tag | request.any_tag) then
    if stored.tag != request.tag then
      return false;
    end;
  end;
  return true;
end;

function entries_in_lists(): 0..ENTRIES;
var total: 0..ENTRIES;
begin
  total := 0;
  for b: bin_t do
    for l: list_t do
      total := total + reference[b][l].length;
    end;
  end;
  return total;
end;

procedure reference_remove(b: bin_t; l: list_t; p: position_t);
begin
  alias r: reference[b][l] do
    for q: position_t do
      if q >= p & q + 1 < r.length then
        r.item[q] := r.item[q + 1];
      end;
    end;
    r.length := r.length - 1;
    undefine r.item[r.length];
  end;
end;

-- Find the first match in posting order
function first_match(request: request_t; var position: position_t): boolean;
begin
  alias r: reference[request.key.bin][search_list(request.kind)] do
    for p: position_t do
      if p < r.length then
        if matches(reference_key[r.item[p]], request.key) then
          position := p;
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure check_order(request: request_t);
begin
  alias b: request.key.bin do
    assert "resolved out of arrival order" request.rank = resolved[b];
    resolved[b] := resolved[b] + 1;
  end;
end;

procedure resolve_hit(request: request_t; taken: entry_t);
var position: position_t;
begin
  check_order(request);
  assert "hit where the reference misses" first_match(request, position);
  assert "hit is not the first match in posting order"
    reference[request.key.bin][search_list(request.kind)].item[position] = taken;
  reference_remove(request.key.bin, search_list(request.kind), position);
  undefine reference_key[taken];
end;

procedure resolve_store(request: request_t; taken: entry_t);
var position: position_t;
begin
  check_order(request);
  assert "stored where the reference hits" !first_match(request, position);
  alias r: reference[request.key.bin][other_list(request.kind)] do
    r.item[r.length] := taken;
    r.length := r.length + 1;
  end;
  reference_key[taken] := request.key;
end;

procedure resolve_overflow(request: request_t);
var position: position_t;
begin
  check_order(request);
  assert "overflow where the reference hits" !first_match(request, position);
  assert "overflow with a free entry" entries_in_lists() = ENTRIES;
end;

procedure send_response(w: walker_t; status: status_t; write: boolean; l: list_t; word: word_t);
begin
  alias m: response[w] do
    if m.valid then
      error "response channel already full";
    end;
    m.valid := true;
    m.status := status;
    m.bin := walker[w].request.key.bin;
    m.rank := walker[w].request.rank;
    m.write := write;
    if write then
      m.list := l;
      m.word := word;
    end;
  end;
  undefine walker[w];
  walker[w].phase := WALK_IDLE;
end;

-- Drop one result's rank from every record of its bin
procedure retire_rank(b: bin_t);
begin
  for i: 0..WINDOW-1 do
    if i < window_count then
      if window[i].key.bin = b then
        window[i].rank := window[i].rank - 1;
      end;
    end;
  end;
  for w: walker_t do
    if dispatch[w].valid then
      if dispatch[w].request.key.bin = b then
        dispatch[w].request.rank := dispatch[w].request.rank - 1;
      end;
    end;
    if walker[w].phase != WALK_IDLE then
      if walker[w].request.key.bin = b then
        walker[w].request.rank := walker[w].request.rank - 1;
      end;
    end;
    if response[w].valid then
      if response[w].bin = b then
        response[w].rank := response[w].rank - 1;
      end;
    end;
  end;
end;

-- Return a result in arrival order
procedure return_result(b: bin_t; rank: rank_t);
begin
  assert "result out of arrival order" rank = 0;
  outstanding[b] := outstanding[b] - 1;
  resolved[b] := resolved[b] - 1;
  retire_rank(b);
end;

startstate
begin
  undefine window;
  window_count := 0;
  undefine head_table;
  undefine bank;
  undefine walker;
  undefine dispatch;
  undefine response;
  undefine credit;
  undefine reference;
  undefine reference_key;
  for b: bin_t do
    in_flight[b] := false;
    outstanding[b] := 0;
    resolved[b] := 0;
    for l: list_t do
      head_table[b][l].count := 0;
      reference[b][l].length := 0;
    end;
  end;
  for e: entry_t do
    free[e] := true;
  end;
  for w: walker_t do
    walker[w].phase := WALK_IDLE;
    credit[w].phase := CREDIT_FREE;
    dispatch[w].valid := false;
    response[w].valid := false;
  end;
end;

-- Requests at the ports

procedure accept(request: request_t);
begin
  window[window_count] := request;
  window[window_count].rank := outstanding[request.key.bin];
  outstanding[request.key.bin] := outstanding[request.key.bin] + 1;
  window_count := window_count + 1;
end;

ruleset c: context_t; s: source_t; t: tag_t do
  rule "header to bin 0"
    window_count < WINDOW
  ==>
  var request: request_t;
  begin
    undefine request;
    request.kind := HEADER;
    request.key.bin := 0;
    request.key.context := c;
    request.key.source := s;
    request.key.tag := t;
    request.key.any_source := false;
    request.key.any_tag := false;
    accept(request);
  end;
end;

-- A wildcard field is not compared, so it is left undefined.
procedure post(c: context_t; any_source: boolean; any_tag: boolean);
var request: request_t;
begin
  undefine request;
  request.kind := POST;
  request.key.bin := 0;
  request.key.context := c;
  request.key.any_source := any_source;
  request.key.any_tag := any_tag;
  accept(request);
end;

ruleset c: context_t; s: source_t; t: tag_t do
  rule "post to bin 0"
    window_count < WINDOW
  ==>
  begin
    post(c, false, false);
    window[window_count - 1].key.source := s;
    window[window_count - 1].key.tag := t;
  end;
end;

ruleset c: context_t; t: tag_t do
  rule "post to bin 0, any source"
    SOURCES > 1 & window_count < WINDOW
  ==>
  begin
    post(c, true, false);
    window[window_count - 1].key.tag := t;
  end;
end;

ruleset c: context_t; s: source_t do
  rule "post to bin 0, any tag"
    TAGS > 1 & window_count < WINDOW
  ==>
  begin
    post(c, false, true);
    window[window_count - 1].key.source := s;
  end;
end;

ruleset c: context_t do
  rule "post to bin 0, any source and tag"
    SOURCES > 1 & TAGS > 1 & window_count < WINDOW
  ==>
  begin
    post(c, true, true);
  end;
end;

ruleset kind: kind_t do
  rule "request to bin 1"
    window_count < WINDOW
  ==>
  var request: request_t;
  begin
    undefine request;
    request.kind := kind;
    request.key.bin := 1;
    request.key.any_source := false;
    request.key.any_tag := false;
    accept(request);
  end;
end;

-- Head-table read of the oldest eligible request

function eligible(i: 0..WINDOW-1): boolean;
begin
  if i >= window_count then
    return false;
  end;
  if in_flight[window[i].key.bin] then
    return false;
  end;
  for j: 0..WINDOW-1 do
    if j < i then
      if window[j].key.bin = window[i].key.bin then
        return false;
      end;
    end;
  end;
  return true;
end;

function oldest_eligible(i: 0..WINDOW-1): boolean;
begin
  if !eligible(i) then
    return false;
  end;
  for j: 0..WINDOW-1 do
    if j < i & eligible(j) then
      return false;
    end;
  end;
  return true;
end;

ruleset i: 0..WINDOW-1; w: walker_t do
  rule "head-table read"
    oldest_eligible(i) & credit[w].phase = CREDIT_FREE
  ==>
  var request: request_t;
  begin
    request := window[i];
    cover "request read ahead of an older one of a bin in flight" i > 0;

    -- remove from the window
    for j: 0..WINDOW-2 do
      if j >= i & j + 1 < window_count then
        window[j] := window[j + 1];
      end;
    end;
    window_count := window_count - 1;
    undefine window[window_count];

    -- reserve bin and walker
    in_flight[request.key.bin] := true;
    credit[w].phase := CREDIT_RESPONSE;
    credit[w].bin := request.key.bin;

    -- send both words to the walker
    if dispatch[w].valid then
      error "dispatch to a walker with a request pending";
    end;
    dispatch[w].valid := true;
    dispatch[w].request := request;
    dispatch[w].search := head_table[request.key.bin][search_list(request.kind)];
    dispatch[w].other := head_table[request.key.bin][other_list(request.kind)];
  end;
end;

-- Walker takes its request and searches

-- Only this walker touches the entries of a bin in flight, so the search
-- is taken as one step.
procedure search(w: walker_t);
var word: word_t;
var hit: entry_t;
var pointer: entry_t;
var previous: entry_t;
var found: boolean;
begin
  alias k: walker[w] do
    found := false;
    if k.search.count > 0 then
      pointer := k.search.head;
    end;
    for step: 0..ENTRIES-1 do
      if !found & step < k.search.count then
        if free[pointer] then
          error "walk reached a free entry";
        end;
        if matches(bank[pointer].key, k.request.key) then
          found := true;
          hit := pointer;
          cover "hit behind an entry that does not match" step > 0;
          cover "header hits a wildcard receive"
            k.request.kind = HEADER & (bank[hit].key.any_source | bank[hit].key.any_tag);
          cover "wildcard receive hits a header"
            k.request.kind = POST & (k.request.key.any_source | k.request.key.any_tag);
          word := k.search;
          word.count := word.count - 1;

          -- unlink at the head or behind the previous entry
          if word.count = 0 then
            undefine word.head;
            undefine word.tail;
          elsif step = 0 then
            word.head := bank[hit].next;
          elsif k.search.tail = hit then
            cover "hit at the tail behind the head" true;
            word.tail := previous;
            undefine bank[previous].next;
          else
            cover "hit in the middle of a list" true;
            bank[previous].next := bank[hit].next;
          end;
        elsif step + 1 < k.search.count then
          previous := pointer;
          pointer := bank[pointer].next;
        end;
      end;
    end;

    if found then
      free[hit] := true;
      undefine bank[hit];
      resolve_hit(k.request, hit);
      send_response(w, HIT, true, search_list(k.request.kind), word);
    else
      k.phase := WALK_APPEND;
    end;
  end;
end;

ruleset w: walker_t do
  rule "walker takes request"
    dispatch[w].valid
  ==>
  begin
    switch walker[w].phase
    case WALK_IDLE:
      walker[w].request := dispatch[w].request;
      walker[w].search := dispatch[w].search;
      walker[w].other := dispatch[w].other;
      undefine dispatch[w];
      dispatch[w].valid := false;
      search(w);
    else
      error "request for a busy walker";
    end;
  end;
end;

-- Walker appends on a miss

ruleset w: walker_t; e: entry_t do
  rule "walker stores"
    walker[w].phase = WALK_APPEND & free[e]
  ==>
  var word: word_t;
  begin
    alias k: walker[w] do
      free[e] := false;
      bank[e].key := k.request.key;
      undefine bank[e].next;

      -- link behind the old tail
      word := k.other;
      if word.count = 0 then
        word.head := e;
      else
        if free[word.tail] then
          error "old tail is a free entry";
        end;
        bank[word.tail].next := e;
      end;
      word.tail := e;
      word.count := word.count + 1;

      resolve_store(k.request, e);
      send_response(w, STORED, true, other_list(k.request.kind), word);
    end;
  end;
end;

ruleset w: walker_t do
  rule "walker overflows"
    walker[w].phase = WALK_APPEND & forall e: entry_t do !free[e] end
  ==>
  var word: word_t;
  begin
    undefine word;
    cover "overflow" true;
    resolve_overflow(walker[w].request);
    send_response(w, OVERFLOW, false, POSTED, word);
  end;
end;

-- Top takes a response

ruleset w: walker_t do
  rule "top takes response"
    response[w].valid
  ==>
  var message: response_t;
  begin
    message := response[w];
    undefine response[w];
    response[w].valid := false;

    switch credit[w].phase
    case CREDIT_RESPONSE:
      if credit[w].bin != message.bin then
        error "response for another bin";
      end;
      return_result(message.bin, message.rank);

      -- hold the bin until its word is written
      if message.write then
        credit[w].phase := CREDIT_WRITE;
        credit[w].list := message.list;
        credit[w].word := message.word;
      else
        in_flight[credit[w].bin] := false;
        undefine credit[w];
        credit[w].phase := CREDIT_FREE;
      end;
    else
      error "response from a walker without a request";
    end;
  end;
end;

-- Head-table write-back

ruleset w: walker_t do
  rule "head-table write"
    credit[w].phase = CREDIT_WRITE
  ==>
  begin
    if !in_flight[credit[w].bin] then
      error "write to a bin that is not in flight";
    end;
    head_table[credit[w].bin][credit[w].list] := credit[w].word;
    in_flight[credit[w].bin] := false;
    undefine credit[w];
    credit[w].phase := CREDIT_FREE;
  end;
end;

-- Ownership

function entries_owned_once(): boolean;
var uses: array[entry_t] of 0..2;
begin
  for e: entry_t do
    uses[e] := 0;
  end;
  for b: bin_t do
    for l: list_t do
      for p: position_t do
        if p < reference[b][l].length then
          if uses[reference[b][l].item[p]] = 2 then
            return false;
          end;
          uses[reference[b][l].item[p]] := uses[reference[b][l].item[p]] + 1;
        end;
      end;
    end;
  end;
  for e: entry_t do
    if free[e] then
      if uses[e] != 0 then
        return false;
      end;
    elsif uses[e] != 1 then
      return false;
    end;
  end;
  return true;
end;

invariant "entry not in exactly one list or free"
  entries_owned_once();

-- A bin at rest must hold exactly its reference lists.
function bin_matches_reference(b: bin_t; l: list_t): boolean;
var pointer: entry_t;
begin
  alias word: head_table[b][l] do
    alias r: reference[b][l] do
      if word.count != r.length then
        return false;
      end;
      if word.count = 0 then
        return true;
      end;
      if word.tail != r.item[r.length - 1] then
        return false;
      end;
      pointer := word.head;
      for p: position_t do
        if p < r.length then
          if pointer != r.item[p] then
            return false;
          end;
          if bank[pointer].key != reference_key[pointer] then
            return false;
          end;
          if p + 1 < r.length then
            pointer := bank[pointer].next;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "bin at rest differs from its reference lists"
  forall b: bin_t do
    !in_flight[b] -> (bin_matches_reference(b, POSTED) & bin_matches_reference(b, UNEXPECTED))
  end;

invariant "write pending for a bin that is not in flight"
  forall w: walker_t do
    credit[w].phase = CREDIT_WRITE -> in_flight[credit[w].bin]
  end;

