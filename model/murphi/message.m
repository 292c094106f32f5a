-- message model of the store buffer, cache refill, local memory and ordering unit

const
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  WORD_COUNT: 2;
  BYTE_COUNT: 2;
  STORE_BUFFER_DEPTH: 2;
  LMEM_QUEUE_DEPTH: 2;
  BEAT_QUEUE_DEPTH: 2;
  VECTOR_QUEUE_DEPTH: 1;
  ADDRESS_QUEUE_DEPTH: 2;

  VECTOR_PATH: true;

  -- store counts wrap at COUNT_MODULUS; DISTANCE_LIMIT scales 2^14 of 2^16
  COUNT_MODULUS: 8;
  DISTANCE_LIMIT: 2;

  -- only one word carries data, the others keep zero
  WATCHED_LINE: 0;
  WATCHED_WORD: 0;

  -- planted faults are made by setting one of these to false
  REFILL_WAITS_FOR_STORE_BUFFER: true;
  STORE_WAITS_FOR_REFILL: true;
  VICTIM_INVALID_AT_REQUEST: true;
  PARTIAL_LOAD_WAITS: true;
  STORE_DISTANCE_BOUND: true;

type
  line_t: 0..LINE_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  word_t: 0..WORD_COUNT-1;
  byte_t: 0..BYTE_COUNT-1;
  bit_t: 0..1;
  count_t: 0..COUNT_MODULUS-1;
  mask_t: 1..3;
  word_data_t: array [byte_t] of bit_t;

  way_state_t: record
    valid: boolean;
    tag: line_t;
    data: array [word_t] of word_data_t;
  end;

  store_t: record
    line: line_t;
    word: word_t;
    mask: mask_t;
    value: bit_t;
    sent: boolean;
  end;

  request_kind_t: enum { write_request, refill_request };

  request_t: record
    kind: request_kind_t;
    line: line_t;
    word: word_t;
    mask: mask_t;
    value: bit_t;
  end;

  refill_phase_t: enum { refill_idle, refill_waiting, refill_requested };

  vector_entry_t: record
    tag: count_t;
    is_load: boolean;
    stores_ahead: 0..STORE_BUFFER_DEPTH;
  end;

var
  cache: array [way_t] of way_state_t;
  lmem: array [line_t] of array [word_t] of word_data_t;

  store_buffer: array [0..STORE_BUFFER_DEPTH-1] of store_t;
  store_count: 0..STORE_BUFFER_DEPTH;

  lmem_queue: array [0..LMEM_QUEUE_DEPTH-1] of request_t;
  lmem_count: 0..LMEM_QUEUE_DEPTH;
  beat_queue: array [0..BEAT_QUEUE_DEPTH-1] of word_data_t;
  beat_count: 0..BEAT_QUEUE_DEPTH;
  ack_count: 0..STORE_BUFFER_DEPTH;

  refill_phase: refill_phase_t;
  refill_line: line_t;
  refill_way: way_t;
  refill_beats: 0..WORD_COUNT;
  refill_word: word_t;
  refill_mask: mask_t;
  refill_expected: word_data_t;

  entered: count_t;
  committed: count_t;
  vector_queue: array [0..VECTOR_QUEUE_DEPTH-1] of vector_entry_t;
  vector_count: 0..VECTOR_QUEUE_DEPTH;
  address_queue: array [0..ADDRESS_QUEUE_DEPTH-1] of vector_entry_t;
  address_count: 0..ADDRESS_QUEUE_DEPTH;

function covers(mask: mask_t; lane: byte_t): boolean;
begin
  return (lane = 0 & (mask = 1 | mask = 3)) | (lane = 1 & (mask = 2 | mask = 3));
end;

function overlaps(a: mask_t; b: mask_t): boolean;
begin
  return exists lane: byte_t do covers(a, lane) & covers(b, lane) end;
end;

function contains(outer: mask_t; inner: mask_t): boolean;
begin
  return forall lane: byte_t do covers(inner, lane) -> covers(outer, lane) end;
end;

-- local memory with every buffered store applied in order
function program_word(line: line_t; word: word_t): word_data_t;
var result: word_data_t;
begin
  result := lmem[line][word];
  for i := 0 to STORE_BUFFER_DEPTH-1 do
    if i < store_count & store_buffer[i].line = line & store_buffer[i].word = word then
      for lane: byte_t do
        if covers(store_buffer[i].mask, lane) then
          result[lane] := store_buffer[i].value;
        end;
      end;
    end;
  end;
  return result;
end;

function line_matches(way: way_t): boolean;
var expected: word_data_t;
begin
  for word: word_t do
    expected := program_word(cache[way].tag, word);
    if cache[way].data[word] != expected then
      return false;
    end;
  end;
  return true;
end;

function hit_way(line: line_t): 0..WAY_COUNT;
begin
  for way: way_t do
    if cache[way].valid & cache[way].tag = line then
      return way;
    end;
  end;
  return WAY_COUNT;
end;

function store_buffer_has_line(line: line_t): boolean;
begin
  return exists i: 0..STORE_BUFFER_DEPTH-1 do i < store_count & store_buffer[i].line = line end;
end;

function oldest_tag_held(): 0..COUNT_MODULUS;
begin
  if address_count > 0 then
    return address_queue[0].tag;
  elsif vector_count > 0 then
    return vector_queue[0].tag;
  end;
  return COUNT_MODULUS;
end;

function store_held_by_distance(): boolean;
var oldest: 0..COUNT_MODULUS;
begin
  oldest := oldest_tag_held();
  return STORE_DISTANCE_BOUND & oldest != COUNT_MODULUS
         & (entered - oldest + COUNT_MODULUS) % COUNT_MODULUS >= DISTANCE_LIMIT;
end;

function reached(tag: count_t): boolean;
begin
  return (committed - tag + COUNT_MODULUS) % COUNT_MODULUS < COUNT_MODULUS / 2;
end;

procedure check_load(value: word_data_t; expected: word_data_t; mask: mask_t);
begin
  for lane: byte_t do
    if covers(mask, lane) then
      assert value[lane] = expected[lane] "load returns the latest store";
    end;
  end;
end;

procedure push_vector(is_load: boolean);
begin
  vector_queue[vector_count].tag := entered;
  vector_queue[vector_count].is_load := is_load;
  vector_queue[vector_count].stores_ahead := store_count;
  vector_count := vector_count + 1;
end;

procedure enter_store(line: line_t; word: word_t; mask: mask_t; value: bit_t);
var way: 0..WAY_COUNT;
begin
  way := hit_way(line);
  if way != WAY_COUNT then
    for lane: byte_t do
      if covers(mask, lane) then
        cache[way].data[word][lane] := value;
      end;
    end;
  end;
  store_buffer[store_count].line := line;
  store_buffer[store_count].word := word;
  store_buffer[store_count].mask := mask;
  store_buffer[store_count].value := value;
  store_buffer[store_count].sent := false;
  store_count := store_count + 1;
  entered := (entered + 1) % COUNT_MODULUS;
end;

function store_may_enter(line: line_t): boolean;
begin
  return store_count < STORE_BUFFER_DEPTH
         & !(STORE_WAITS_FOR_REFILL & refill_phase != refill_idle & refill_line = line)
         & !store_held_by_distance();
end;

-- bundles in program order

ruleset line: line_t; word: word_t; mask: mask_t do
  rule "load"
    (line = WATCHED_LINE & word = WATCHED_WORD | word = 0 & mask = 3 & line != WATCHED_LINE)
    & (refill_phase = refill_idle | hit_way(line) != WAY_COUNT)
  ==>
  var
    youngest: 0..STORE_BUFFER_DEPTH;
    value: word_data_t;
    way: 0..WAY_COUNT;
  begin
    youngest := STORE_BUFFER_DEPTH;
    for i := 0 to STORE_BUFFER_DEPTH-1 do
      if i < store_count & store_buffer[i].line = line & store_buffer[i].word = word
         & overlaps(store_buffer[i].mask, mask) then
        youngest := i;
      end;
    end;

    if PARTIAL_LOAD_WAITS & youngest != STORE_BUFFER_DEPTH
       & !contains(store_buffer[youngest].mask, mask) then
      return;
    end;

    way := hit_way(line);
    if way = WAY_COUNT then
      refill_phase := refill_waiting;
      refill_line := line;
      refill_word := word;
      refill_mask := mask;
      refill_expected := program_word(line, word);
      for lane: byte_t do
        if !covers(mask, lane) then
          undefine refill_expected[lane];
        end;
      end;
      return;
    end;

    value := cache[way].data[word];
    if youngest != STORE_BUFFER_DEPTH then
      for lane: byte_t do
        if covers(store_buffer[youngest].mask, lane) then
          value[lane] := store_buffer[youngest].value;
        end;
      end;
    end;
    check_load(value, program_word(line, word), mask);
  end;
end;

ruleset line: line_t; word: word_t; mask: mask_t; value: bit_t; vector: 0..2 do
  rule "store"
    (line = WATCHED_LINE & word = WATCHED_WORD | word = 0 & mask = 3 & value = 0 & line != WATCHED_LINE)
    & store_may_enter(line) & (vector = 0 | VECTOR_PATH & vector_count < VECTOR_QUEUE_DEPTH)
  ==>
  begin
    enter_store(line, word, mask, value);
    if vector != 0 then
      push_vector(vector = 1);
    end;
  end;
end;

ruleset is_load: boolean do
  rule "vector instruction without store"
    VECTOR_PATH & vector_count < VECTOR_QUEUE_DEPTH
  ==>
  begin
    push_vector(is_load);
  end;
end;

-- store buffer and refill requests

rule "send oldest store"
  lmem_count < LMEM_QUEUE_DEPTH
  & exists i: 0..STORE_BUFFER_DEPTH-1 do i < store_count & !store_buffer[i].sent end
==>
var next: 0..STORE_BUFFER_DEPTH;
begin
  next := STORE_BUFFER_DEPTH;
  for i := STORE_BUFFER_DEPTH-1 to 0 by -1 do
    if i < store_count & !store_buffer[i].sent then
      next := i;
    end;
  end;
  assert next = 0 | store_buffer[next-1].sent "stores leave in order";
  store_buffer[next].sent := true;
  lmem_queue[lmem_count].kind := write_request;
  lmem_queue[lmem_count].line := store_buffer[next].line;
  lmem_queue[lmem_count].word := store_buffer[next].word;
  lmem_queue[lmem_count].mask := store_buffer[next].mask;
  lmem_queue[lmem_count].value := store_buffer[next].value;
  lmem_count := lmem_count + 1;
end;

ruleset victim: way_t do
  rule "send refill request"
    refill_phase = refill_waiting & lmem_count < LMEM_QUEUE_DEPTH
    & !(REFILL_WAITS_FOR_STORE_BUFFER & store_buffer_has_line(refill_line))
  ==>
  begin
    if VICTIM_INVALID_AT_REQUEST then
      cache[victim].valid := false;
    end;
    refill_way := victim;
    refill_beats := 0;
    refill_phase := refill_requested;
    lmem_queue[lmem_count].kind := refill_request;
    lmem_queue[lmem_count].line := refill_line;
    undefine lmem_queue[lmem_count].word;
    undefine lmem_queue[lmem_count].mask;
    undefine lmem_queue[lmem_count].value;
    lmem_count := lmem_count + 1;
  end;
end;

-- local memory, in request order

rule "local memory serves a write"
  lmem_count > 0 & lmem_queue[0].kind = write_request & ack_count < STORE_BUFFER_DEPTH
==>
begin
  for lane: byte_t do
    if covers(lmem_queue[0].mask, lane) then
      lmem[lmem_queue[0].line][lmem_queue[0].word][lane] := lmem_queue[0].value;
    end;
  end;
  ack_count := ack_count + 1;
  for i := 0 to LMEM_QUEUE_DEPTH-2 do
    lmem_queue[i] := lmem_queue[i+1];
  end;
  undefine lmem_queue[LMEM_QUEUE_DEPTH-1];
  lmem_count := lmem_count - 1;
end;

rule "local memory serves a refill"
  lmem_count > 0 & lmem_queue[0].kind = refill_request & beat_count = 0
==>
begin
  for word: word_t do
    beat_queue[word] := lmem[lmem_queue[0].line][word];
  end;
  beat_count := WORD_COUNT;
  for i := 0 to LMEM_QUEUE_DEPTH-2 do
    lmem_queue[i] := lmem_queue[i+1];
  end;
  undefine lmem_queue[LMEM_QUEUE_DEPTH-1];
  lmem_count := lmem_count - 1;
end;

-- responses; neither has a ready

rule "refill beat"
  beat_count > 0
==>
begin
  assert refill_phase = refill_requested "refill beat without a request";
  assert !cache[refill_way].valid | !VICTIM_INVALID_AT_REQUEST "refill into a valid way";
  cache[refill_way].data[refill_beats] := beat_queue[0];
  if refill_beats = refill_word then
    check_load(beat_queue[0], refill_expected, refill_mask);
  end;
  for i := 0 to BEAT_QUEUE_DEPTH-2 do
    beat_queue[i] := beat_queue[i+1];
  end;
  undefine beat_queue[BEAT_QUEUE_DEPTH-1];
  beat_count := beat_count - 1;
  refill_beats := refill_beats + 1;

  if refill_beats = WORD_COUNT then
    cache[refill_way].tag := refill_line;
    cache[refill_way].valid := true;
    refill_phase := refill_idle;
    undefine refill_line;
    undefine refill_way;
    undefine refill_beats;
    undefine refill_word;
    undefine refill_mask;
    undefine refill_expected;
  end;
end;

rule "store acknowledge"
  ack_count > 0
==>
begin
  assert store_count > 0 & store_buffer[0].sent "acknowledge without a sent store";
  for i := 0 to STORE_BUFFER_DEPTH-2 do
    store_buffer[i] := store_buffer[i+1];
  end;
  undefine store_buffer[STORE_BUFFER_DEPTH-1];
  store_count := store_count - 1;
  ack_count := ack_count - 1;
  committed := (committed + 1) % COUNT_MODULUS;
  for i := 0 to VECTOR_QUEUE_DEPTH-1 do
    if i < vector_count & vector_queue[i].stores_ahead > 0 then
      vector_queue[i].stores_ahead := vector_queue[i].stores_ahead - 1;
    end;
  end;
  for i := 0 to ADDRESS_QUEUE_DEPTH-1 do
    if i < address_count & address_queue[i].stores_ahead > 0 then
      address_queue[i].stores_ahead := address_queue[i].stores_ahead - 1;
    end;
  end;
end;

-- vector output and ordering unit

rule "send vector instruction east"
  vector_count > 0 & (!vector_queue[0].is_load | address_count < ADDRESS_QUEUE_DEPTH)
==>
begin
  if vector_queue[0].is_load then
    address_queue[address_count] := vector_queue[0];
    address_count := address_count + 1;
  end;
  for i: 0..VECTOR_QUEUE_DEPTH-1 do
    if i < VECTOR_QUEUE_DEPTH-1 then
      vector_queue[i] := vector_queue[i+1];
    end;
  end;
  undefine vector_queue[VECTOR_QUEUE_DEPTH-1];
  vector_count := vector_count - 1;
end;

rule "release token"
  address_count > 0
  & reached(address_queue[0].tag)
==>
begin
  assert address_queue[0].stores_ahead = 0 "token before the stores ahead are committed";
  for i := 0 to ADDRESS_QUEUE_DEPTH-2 do
    address_queue[i] := address_queue[i+1];
  end;
  undefine address_queue[ADDRESS_QUEUE_DEPTH-1];
  address_count := address_count - 1;
end;

startstate
begin
  for way: way_t do
    cache[way].valid := false;
    undefine cache[way].tag;
    undefine cache[way].data;
  end;
  for line: line_t do
    for word: word_t do
      for lane: byte_t do
        lmem[line][word][lane] := 0;
      end;
    end;
  end;
  undefine store_buffer;
  store_count := 0;
  undefine lmem_queue;
  lmem_count := 0;
  undefine beat_queue;
  beat_count := 0;
  ack_count := 0;
  refill_phase := refill_idle;
  undefine refill_line;
  undefine refill_way;
  undefine refill_beats;
  undefine refill_word;
  undefine refill_mask;
  undefine refill_expected;
  entered := 0;
  committed := 0;
  undefine vector_queue;
  vector_count := 0;
  undefine address_queue;
  address_count := 0;
end;

-- data

invariant "valid line equals local memory with buffered stores"
  forall way: way_t do cache[way].valid -> line_matches(way) end;

invariant "line held in one way"
  forall a: way_t do forall b: way_t do
    (a != b & cache[a].valid & cache[b].valid) -> cache[a].tag != cache[b].tag
  end end;

invariant "refilling way invalid"
  refill_phase = refill_requested & VICTIM_INVALID_AT_REQUEST -> !cache[refill_way].valid;

-- order

invariant "committed count trails entered count"
  (entered - committed + COUNT_MODULUS) % COUNT_MODULUS = store_count;

invariant "store-count compare is exact"
  forall i: 0..ADDRESS_QUEUE_DEPTH-1 do
    i < address_count -> (reached(address_queue[i].tag) = (address_queue[i].stores_ahead = 0))
  end
  & forall i: 0..VECTOR_QUEUE_DEPTH-1 do
    (i < vector_count & vector_queue[i].is_load)
    -> (reached(vector_queue[i].tag) = (vector_queue[i].stores_ahead = 0))
  end;
