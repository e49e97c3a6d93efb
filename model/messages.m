-- Record-level model of the order table, sequences, parking, replay and expiry

const
  KEY_COUNT: 2;
  WAY_COUNT: 2;
  SEQUENCE_COUNT: 3;
  PARK_ENTRIES: 2;
  ORDER_QUEUE: 1;
  ORDER_EVENTS: 3;
  REPORTS_IN_FLIGHT: 2;
  DUPLICATES: 1;
  MAX_PRICE: 2;
  MAX_QUANTITY: 2;

  -- Exposure totals wrap, as the 64-bit ones do, at a small modulus
  EXPOSURE_MODULUS: 8;

  -- A key is reused only after its former order has been removed and every
  -- report of that order has left as a word. Without the rule a parked or
  -- late report of the former order is applied to the new one.
  REUSE_RULE: true;

type
  key_t: scalarset(KEY_COUNT);
  way_t: scalarset(WAY_COUNT);
  sequence_t: 1..SEQUENCE_COUNT;
  expected_t: 1..SEQUENCE_COUNT + 1;
  sent_t: 0..SEQUENCE_COUNT;
  price_t: 1..MAX_PRICE;
  quantity_t: 1..MAX_QUANTITY;
  open_t: 0..MAX_QUANTITY;
  copies_t: 0..2;
  code_t: 0..11;
  exposure_t: 0..EXPOSURE_MODULUS - 1;
  delta_t: -MAX_PRICE * MAX_QUANTITY..MAX_PRICE * MAX_QUANTITY;
  park_index_t: 0..PARK_ENTRIES - 1;
  park_count_t: 0..PARK_ENTRIES;
  queue_index_t: 0..ORDER_QUEUE - 1;
  queue_count_t: 0..ORDER_QUEUE;

  state_t: enum { FREE, OPEN, CANCEL_PENDING };
  order_kind_t: enum { NEW, CANCEL, REPLACE };
  report_kind_t: enum { FILL, PARTIAL, CANCEL_ACK, REJECT_NEW, REJECT_CANCEL,
                        REJECT_REPLACE, BAD_KIND };

  -- Report contents, a fill of one or two units, a partial fill of one,
  -- a cancel acknowledgment, the three rejects and an unknown kind
  variant_t: 0..7;

  entry_t: record
    state: state_t;
    key: key_t;
    price: price_t;
    open: open_t;
    expected: expected_t;
    generation: boolean;
  end;

  order_event_t: record
    kind: order_kind_t;
    key: key_t;
  end;

  report_t: record
    kind: report_kind_t;
    price: price_t;
    quantity: quantity_t;
  end;

  parked_t: record
    key: key_t;
    sequence: sequence_t;
    generation: boolean;
    marked: boolean;
  end;

  exchange_t: record
    live: boolean;
    generation: boolean;
    sent: sent_t;
  end;

var
  -- engine
  table: array[way_t] of entry_t;
  reserved: exposure_t;
  filled: exposure_t;
  park: array[park_index_t] of parked_t;
  park_count: park_count_t;

  -- streams
  order_queue: array[queue_index_t] of order_event_t;
  queue_count: queue_count_t;
  in_flight: array[key_t] of array[sequence_t] of copies_t;
  exchange: array[key_t] of exchange_t;
  events_left: 0..ORDER_EVENTS;
  duplicates_left: 0..DUPLICATES;

  -- copies taken and not yet answered by a word, reports applied, and the
  -- filled notional that the applied reports carry
  outstanding: array[key_t] of array[sequence_t] of copies_t;
  applied: array[key_t] of array[sequence_t] of boolean;
  applied_filled: exposure_t;

-- Report contents

-- The engine reads a report's contents only when it applies it, so the
-- contents are chosen there. Every copy of one report that is applied must
-- agree, and the applied-once check makes sure that only one copy is.
function contents(variant: variant_t): report_t;
var
  report: report_t;
begin
  undefine report;
  switch variant
  case 0:
    report.kind := FILL;
    report.price := 1;
    report.quantity := 1;
  case 1:
    report.kind := FILL;
    report.price := 1;
    report.quantity := 2;
  case 2:
    report.kind := PARTIAL;
    report.price := 1;
    report.quantity := 1;
  case 3:
    report.kind := CANCEL_ACK;
  case 4:
    report.kind := REJECT_NEW;
  case 5:
    report.kind := REJECT_CANCEL;
  case 6:
    report.kind := REJECT_REPLACE;
    report.price := 1;
    report.quantity := 2;
  else
    report.kind := BAD_KIND;
  end;
  return report;
end;

-- Table search

function find_way(key: key_t): boolean;
begin
  return exists w: way_t do table[w].state != FREE & table[w].key = key end;
end;

function way_of(key: key_t): way_t;
begin
  for w: way_t do
    if table[w].state != FREE & table[w].key = key then
      return w;
    end;
  end;
  error "way_of without an open order";
end;

-- Parking buffer

procedure park_insert(key: key_t; sequence: sequence_t; generation: boolean);
begin
  park[park_count].key := key;
  park[park_count].sequence := sequence;
  park[park_count].generation := generation;
  park[park_count].marked := false;
  park_count := park_count + 1;
end;

procedure park_remove(index: park_index_t);
begin
  for i: park_index_t do
    if i >= index & i < park_count - 1 then
      park[i] := park[i + 1];
    end;
  end;
  park_count := park_count - 1;
  undefine park[park_count];
end;

procedure park_lookup(key: key_t; sequence: expected_t);
begin
  for i: park_index_t do
    if i < park_count then
      if park[i].key = key & park[i].sequence = sequence then
        park[i].marked := true;
      end;
    end;
  end;
end;

-- Words

-- Once no copy of a report is left anywhere, its applied flag is dropped,
-- because nothing can test it again.
procedure report_word(key: key_t; sequence: sequence_t; code: code_t);
begin
  assert outstanding[key][sequence] > 0 "second word for one report copy";
  outstanding[key][sequence] := outstanding[key][sequence] - 1;
  if outstanding[key][sequence] = 0 & in_flight[key][sequence] = 0 then
    applied[key][sequence] := false;
  end;
end;

-- Exposure

procedure add_exposure(reserved_delta: delta_t; filled_delta: delta_t);
begin
  reserved := (reserved + reserved_delta + EXPOSURE_MODULUS) % EXPOSURE_MODULUS;
  filled := (filled + filled_delta) % EXPOSURE_MODULUS;
end;

-- Order state

-- The buffer is searched whenever the expected sequence moves, also after a
-- refused in-sequence report, or the next parked report waits for its age.
procedure advance(w: way_t; sequence: sequence_t);
begin
  assert sequence + 1 > table[w].expected "expected sequence went back";
  table[w].expected := sequence + 1;
  park_lookup(table[w].key, sequence + 1);
end;

procedure remove_order(w: way_t);
var
  key: key_t;
begin
  key := table[w].key;
  table[w].state := FREE;
  undefine table[w].key;
  undefine table[w].price;
  undefine table[w].open;
  undefine table[w].expected;
  undefine table[w].generation;
  assert !find_way(key) "removed order still in the table";
end;

-- Order events

procedure apply_order(event: order_event_t);
var
  w: way_t;
  free_found: boolean;
  entered: boolean;
  code: code_t;
begin
  switch event.kind
  case NEW:
    free_found := exists v: way_t do table[v].state = FREE end;
    if !free_found then
      code := 6;
    elsif find_way(event.key) then
      code := 10;
    else
      entered := false;
      for v: way_t do
        if table[v].state = FREE & !entered then
          entered := true;
          table[v].state := OPEN;
          table[v].key := event.key;
          table[v].price := 1;
          table[v].open := 2;
          table[v].expected := 1;
          table[v].generation := exchange[event.key].generation;
          add_exposure(2, 0);
        end;
      end;
      park_lookup(event.key, 1);
      code := 0;
    end;

  case CANCEL:
    if !find_way(event.key) then
      code := 5;
    else
      w := way_of(event.key);
      if table[w].state = CANCEL_PENDING then
        code := 9;
      else
        table[w].state := CANCEL_PENDING;
        code := 0;
      end;
    end;

  case REPLACE:
    if !find_way(event.key) then
      code := 5;
    else
      w := way_of(event.key);
      if table[w].state = CANCEL_PENDING then
        code := 9;
      else
        add_exposure(2 * 1 - table[w].price * table[w].open, 0);
        table[w].price := 2;
        table[w].open := 1;
        code := 0;
      end;
    end;

  else
    error "order event kind without a code";
  end;
end;

-- Execution reports

-- Apply an in-sequence report, or an expired one past a gap, to its order.
-- The gap code is the lowest that applies, so it also stands over the
-- refusal codes, as the specification gives the lower code.
procedure apply_report(w: way_t; key: key_t; sequence: sequence_t;
                       report: report_t; gap: boolean);
var
  price: price_t;
  open: open_t;
  taken: open_t;
  code: code_t;
  removed: boolean;
  refused: boolean;
begin
  price := table[w].price;
  open := table[w].open;
  removed := false;
  refused := false;
  code := 0;
  assert table[w].generation = exchange[key].generation
    "report applied to another order of the same key";

  switch report.kind
  case FILL:
    add_exposure(-price * open, report.price * report.quantity);
    if report.quantity > open then
      code := 2;
    elsif report.quantity < open then
      code := 3;
    end;
    removed := true;

  case PARTIAL:
    if report.quantity > open then
      taken := open;
      code := 2;
    else
      taken := report.quantity;
    end;
    add_exposure(-price * taken, report.price * report.quantity);
    table[w].open := open - taken;
    removed := open = taken;

  case CANCEL_ACK, REJECT_NEW:
    add_exposure(-price * open, 0);
    removed := true;

  case REJECT_CANCEL:
    if table[w].state = CANCEL_PENDING then
      table[w].state := OPEN;
    else
      code := 9;
      refused := true;
    end;

  case REJECT_REPLACE:
    add_exposure(report.price * report.quantity - price * open, 0);
    table[w].price := report.price;
    table[w].open := report.quantity;

  case BAD_KIND:
    code := 11;
    refused := true;

  else
    error "report kind without a code";
  end;

  if gap then
    code := 1;
  end;

  if !refused then
    assert !applied[key][sequence] "report applied twice";
    applied[key][sequence] := true;
    if report.kind = FILL | report.kind = PARTIAL then
      applied_filled := (applied_filled + report.price * report.quantity)
                        % EXPOSURE_MODULUS;
    end;
  end;

  if removed then
    remove_order(w);
  else
    advance(w, sequence);
  end;

  report_word(key, sequence, code);
end;

procedure take_report(key: key_t; sequence: sequence_t; generation: boolean;
                      variant: variant_t; expired: boolean);
var
  w: way_t;
  must_park: boolean;
begin
  must_park := false;
  if find_way(key) then
    w := way_of(key);
    if sequence < table[w].expected then
      report_word(key, sequence, 4);
    elsif sequence = table[w].expected then
      apply_report(w, key, sequence, contents(variant), false);
    elsif expired then
      apply_report(w, key, sequence, contents(variant), true);
    else
      must_park := true;
    end;
  elsif expired then
    report_word(key, sequence, 8);
  else
    must_park := true;
  end;

  if must_park then
    if park_count < PARK_ENTRIES then
      park_insert(key, sequence, generation);
    else
      report_word(key, sequence, 7);
    end;
  end;
end;

-- Only a report that will be applied needs its contents, so the other
-- variants are left out there to save work.
function needs_contents(key: key_t; sequence: sequence_t; expired: boolean;
                        variant: variant_t): boolean;
begin
  if variant = 0 then
    return true;
  end;
  if !find_way(key) then
    return false;
  end;
  return sequence = table[way_of(key)].expected
         | (expired & sequence > table[way_of(key)].expected);
end;

-- Replay and expiry

procedure replay_entry(index: park_index_t; variant: variant_t);
var
  entry: parked_t;
begin
  entry := park[index];
  park_remove(index);
  take_report(entry.key, entry.sequence, entry.generation, variant, false);
end;

-- The expired entry stands for its key, and the key's lowest parked
-- sequence is replayed, marked or not.
function lowest_entry(index: park_index_t): park_index_t;
var
  lowest: park_index_t;
begin
  lowest := index;
  for i: park_index_t do
    if i < park_count then
      if park[i].key = park[index].key
         & park[i].sequence < park[lowest].sequence then
        lowest := i;
      end;
    end;
  end;
  return lowest;
end;

function lowest_parked(index: park_index_t): sequence_t;
begin
  return park[lowest_entry(index)].sequence;
end;

procedure expire_entry(index: park_index_t; variant: variant_t);
var
  lowest: park_index_t;
  entry: parked_t;
begin
  lowest := lowest_entry(index);
  entry := park[lowest];
  park_remove(lowest);
  take_report(entry.key, entry.sequence, entry.generation, variant, true);
end;

-- Order path

function key_retired(key: key_t): boolean;
begin
  if !exchange[key].live then
    return true;
  end;
  if find_way(key) then
    return false;
  end;
  if exists i: queue_index_t do i < queue_count & order_queue[i].key = key end then
    return false;
  end;
  if !REUSE_RULE then
    return true;
  end;
  return forall s: sequence_t do
           in_flight[key][s] = 0 & outstanding[key][s] = 0
         end;
end;

procedure push_order(kind: order_kind_t; key: key_t);
begin
  order_queue[queue_count].kind := kind;
  order_queue[queue_count].key := key;
  queue_count := queue_count + 1;
  events_left := events_left - 1;
end;

-- A new order is for two units at price 1, and a replace moves an order to
-- one unit at price 2, so that fills can be short, exact or over.
ruleset key: key_t do
  rule "order path sends new"
    events_left > 0 & queue_count < ORDER_QUEUE & key_retired(key)
  ==>
  begin
    if exchange[key].live then
      exchange[key].generation := !exchange[key].generation;
    end;
    exchange[key].live := true;
    exchange[key].sent := 0;
    push_order(NEW, key);
  end;

  rule "order path sends cancel"
    events_left > 0 & queue_count < ORDER_QUEUE & exchange[key].live
  ==>
  begin
    push_order(CANCEL, key);
  end;

  rule "order path sends replace"
    events_left > 0 & queue_count < ORDER_QUEUE & exchange[key].live
  ==>
  begin
    push_order(REPLACE, key);
  end;
end;

rule "engine takes order event"
  queue_count > 0
==>
var
  event: order_event_t;
begin
  event := order_queue[0];
  for i: queue_index_t do
    if i < queue_count - 1 then
      order_queue[i] := order_queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine order_queue[queue_count];
  apply_order(event);
end;

-- Report path

function reports_in_flight(): 0..KEY_COUNT * SEQUENCE_COUNT;
var
  count: 0..KEY_COUNT * SEQUENCE_COUNT;
begin
  count := 0;
  for k: key_t do
    for s: sequence_t do
      if in_flight[k][s] > 0 then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

ruleset key: key_t do
  rule "exchange sends report"
    exchange[key].live & exchange[key].sent < SEQUENCE_COUNT
    & reports_in_flight() < REPORTS_IN_FLIGHT
  ==>
  var
    sequence: sequence_t;
  begin
    sequence := exchange[key].sent + 1;
    exchange[key].sent := sequence;
    in_flight[key][sequence] := 1;
  end;
end;

-- A duplicated report is taken and stays on the stream for a second copy.
ruleset key: key_t; sequence: sequence_t; duplicate: boolean;
        variant: variant_t do
  rule "engine takes report"
    in_flight[key][sequence] > 0 & (!duplicate | duplicates_left > 0)
    & needs_contents(key, sequence, false, variant)
  ==>
  begin
    if duplicate then
      duplicates_left := duplicates_left - 1;
    else
      in_flight[key][sequence] := 0;
    end;
    outstanding[key][sequence] := outstanding[key][sequence] + 1;
    take_report(key, sequence, exchange[key].generation, variant, false);
  end;
end;

ruleset index: park_index_t; variant: variant_t do
  rule "replay issues"
    index < park_count & park[index].marked
    & needs_contents(park[index].key, park[index].sequence, false, variant)
  ==>
  begin
    replay_entry(index, variant);
  end;
end;

-- Any entry may reach its age first, because the age limit is a register
-- that can be lowered at any time.
ruleset index: park_index_t; variant: variant_t do
  rule "entry expires"
    index < park_count & !park[index].marked
    & needs_contents(park[index].key, lowest_parked(index), true, variant)
  ==>
  begin
    expire_entry(index, variant);
  end;
end;

-- With the streams quiet, replay a marked entry, or else let the oldest
-- entry expire, until the buffer is empty. Every path of that kind is also
-- explored by the rules above, so one path is enough here. The state is put
-- back afterwards.
rule "buffer drains with the streams quiet"
  park_count > 0
==>
var
  saved_table: array[way_t] of entry_t;
  saved_reserved: exposure_t;
  saved_filled: exposure_t;
  saved_park: array[park_index_t] of parked_t;
  saved_count: park_count_t;
  saved_outstanding: array[key_t] of array[sequence_t] of copies_t;
  saved_applied: array[key_t] of array[sequence_t] of boolean;
  saved_applied_filled: exposure_t;
  steps: 0..2 * PARK_ENTRIES;
  marked: boolean;
begin
  saved_table := table;
  saved_reserved := reserved;
  saved_filled := filled;
  saved_park := park;
  saved_count := park_count;
  saved_outstanding := outstanding;
  saved_applied := applied;
  saved_applied_filled := applied_filled;

  steps := 0;
  while park_count > 0 do
    assert steps < 2 * PARK_ENTRIES "buffer does not drain";
    steps := steps + 1;
    marked := false;
    for i: park_index_t do
      if !marked & i < park_count then
        if park[i].marked then
          marked := true;
          replay_entry(i, 2);
        end;
      end;
    end;
    if !marked then
      expire_entry(0, 2);
    end;
  end;

  table := saved_table;
  reserved := saved_reserved;
  filled := saved_filled;
  park := saved_park;
  park_count := saved_count;
  outstanding := saved_outstanding;
  applied := saved_applied;
  applied_filled := saved_applied_filled;
end;

rule "idle"
  park_count = 0 & queue_count = 0 & reports_in_flight() = 0
==>
begin
end;

startstate
begin
  for w: way_t do
    undefine table[w];
    table[w].state := FREE;
  end;
  reserved := 0;
  filled := 0;
  undefine park;
  park_count := 0;
  undefine order_queue;
  queue_count := 0;
  for k: key_t do
    exchange[k].live := false;
    exchange[k].generation := false;
    exchange[k].sent := 0;
    for s: sequence_t do
      in_flight[k][s] := 0;
      outstanding[k][s] := 0;
      applied[k][s] := false;
    end;
  end;
  applied_filled := 0;
  events_left := ORDER_EVENTS;
  duplicates_left := DUPLICATES;
end;

-- Properties

function open_notional(): exposure_t;
var
  total: 0..WAY_COUNT * MAX_PRICE * MAX_QUANTITY;
begin
  total := 0;
  for w: way_t do
    if table[w].state != FREE then
      total := total + table[w].price * table[w].open;
    end;
  end;
  return total % EXPOSURE_MODULUS;
end;

function parked_copies(key: key_t; sequence: sequence_t): park_count_t;
var
  count: park_count_t;
begin
  count := 0;
  for i: park_index_t do
    if i < park_count then
      if park[i].key = key & park[i].sequence = sequence then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "a key is held by one way"
  forall v: way_t do forall w: way_t do
    (v != w & table[v].state != FREE & table[w].state != FREE)
    -> table[v].key != table[w].key
  end end;

invariant "reserved equals the open orders"
  reserved = open_notional();

invariant "filled equals the applied fills"
  filled = applied_filled;

invariant "every copy is parked or answered"
  forall k: key_t do forall s: sequence_t do
    outstanding[k][s] = parked_copies(k, s)
  end end;

invariant "a parked report that its order expects is marked"
  forall i: park_index_t do
    (i < park_count & find_way(park[i].key))
    -> (table[way_of(park[i].key)].expected = park[i].sequence -> park[i].marked)
  end;
