-- Cycle model of the arbiter, bank read, write buffers, U0 forwarding and parking

const
  BANK_COUNT: 2;
  WAY_COUNT: 2;
  KEY_COUNT: 3;
  SEQUENCE_COUNT: 3;
  BANK_CREDITS: 3;
  OUTPUT_WORDS: 4;
  PARK_ENTRIES: 2;
  PARK_AGE: 3;
  ORDER_COUNT: 3;
  REPORT_COUNT: 4;

  -- Forwarding history depth at U0, in cycles
  HISTORY: 6;

  -- Stages from U0 to the FIFO (M0, M1, E1, O0)
  WORD_DELAY: 4;

type
  bank_t: 0..BANK_COUNT - 1;
  way_t: 0..WAY_COUNT - 1;
  key_t: 0..KEY_COUNT - 1;
  sequence_t: 1..SEQUENCE_COUNT;
  expected_t: 1..SEQUENCE_COUNT + 1;
  order_id_t: 0..ORDER_COUNT - 1;
  order_next_t: 0..ORDER_COUNT;
  report_id_t: 0..REPORT_COUNT - 1;
  report_next_t: 0..REPORT_COUNT;
  history_index_t: 0..HISTORY - 1;
  buffer_index_t: 0..BANK_CREDITS - 1;
  buffer_count_t: 0..BANK_CREDITS;
  park_index_t: 0..PARK_ENTRIES - 1;
  park_count_t: 0..PARK_ENTRIES;
  age_t: 0..PARK_AGE;
  word_index_t: 0..WORD_DELAY - 1;

  source_t: enum { ORDER, REPORT, REPLAY };
  report_kind_t: enum { ADVANCE, CLOSE };
  park_state_t: enum { EMPTY, WAITING, MARKED, EXPIRING };

  -- An advance moves the expected sequence on, a close removes the order
  entry_t: record
    used: boolean;
    key: key_t;
    expected: expected_t;
  end;

  slot_t: record
    valid: boolean;
    source: source_t;
    order: order_id_t;
    report: report_id_t;
    expired: boolean;
  end;

  -- B1 and B2 carry hit and used for both ways and the entry of one way
  match_t: record
    hit: array[way_t] of boolean;
    used: array[way_t] of boolean;
    way: way_t;
    entry: entry_t;
  end;

  write_t: record
    valid: boolean;
    bank: bank_t;
    way: way_t;
    entry: entry_t;
  end;

  bank_pulse_t: record
    valid: boolean;
    bank: bank_t;
  end;

  report_pulse_t: record
    valid: boolean;
    report: report_id_t;
  end;

  lookup_t: record
    valid: boolean;
    key: key_t;
    sequence: expected_t;
  end;

  park_entry_t: record
    state: park_state_t;
    report: report_id_t;
    age: age_t;
  end;

  offer_t: record
    valid: boolean;
    index: park_index_t;
    expired: boolean;
  end;

  report_record_t: record
    key: key_t;
    sequence: sequence_t;
    kind: report_kind_t;
  end;

  machine_t: record
    -- input heads
    order_head: boolean;
    order_next: order_next_t;
    report_head: boolean;
    report_next: report_next_t;
    report_last: boolean;

    -- arbiter
    bank_credits: array[bank_t] of buffer_count_t;
    output_credits: 0..OUTPUT_WORDS;
    i1: slot_t;

    -- slot delay line with the bank results
    b0: slot_t;
    read_slot: slot_t;
    read_data: array[way_t] of entry_t;
    b1: slot_t;
    b1_match: match_t;
    b2: slot_t;
    b2_match: match_t;

    -- U0 outputs, with history[0] as the write request to the bank
    history: array[history_index_t] of write_t;
    nowrite: bank_pulse_t;
    park_return: boolean;
    insert: report_pulse_t;
    lookup: lookup_t;
    words: array[word_index_t] of boolean;

    -- banks
    buffer: array[bank_t] of array[buffer_index_t] of write_t;
    buffer_count: array[bank_t] of buffer_count_t;
    drain: array[bank_t] of boolean;
    ram: array[bank_t] of array[way_t] of entry_t;

    -- parking buffer
    park: array[park_index_t] of park_entry_t;
    offer: offer_t;

    -- output
    fifo: 0..OUTPUT_WORDS;
    popped: boolean;

    -- architectural table in issue order, and words per report
    shadow: array[bank_t] of array[way_t] of entry_t;
    report_words: array[report_id_t] of 0..1;
  end;

var
  -- scenario, fixed from the start state
  order_count: order_next_t;
  order_keys: array[order_id_t] of key_t;
  report_count: report_next_t;
  reports: array[report_id_t] of report_record_t;

  m: machine_t;

-- Keys 0 and 1 share bank 0, key 2 is in bank 1

function bank_of_key(key: key_t): bank_t;
begin
  return key = 2 ? 1 : 0;
end;

function slot_key(slot: slot_t): key_t;
begin
  if slot.source = ORDER then
    return order_keys[slot.order];
  else
    return reports[slot.report].key;
  end;
end;

function slot_bank(slot: slot_t): bank_t;
begin
  return bank_of_key(slot_key(slot));
end;

procedure clear_slot(var slot: slot_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure clear_write(var write: write_t);
begin
  undefine write;
  write.valid := false;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.used := false;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.used != b.used then
    return false;
  end;
  return !a.used | (a.key = b.key & a.expected = b.expected);
end;

-- B1 tag compare on both ways, carrying the hit way's entry or way 0's

function compare(key: key_t; data: array[way_t] of entry_t): match_t;
var
  result: match_t;
begin
  result.way := 0;
  for w: way_t do
    result.used[w] := data[w].used;
    result.hit[w] := data[w].used & data[w].key = key;
    if result.hit[w] then
      result.way := w;
    end;
  end;
  result.entry := data[result.way];
  if !result.entry.used then
    clear_entry(result.entry);
  end;
  return result;
end;

-- U0 view of one way, from the newest matching write in the history or
-- else from the bank's result

function history_hit(bank: bank_t; way: way_t): boolean;
begin
  return exists i: history_index_t do
           m.history[i].valid & m.history[i].bank = bank & m.history[i].way = way
         end;
end;

function history_entry(bank: bank_t; way: way_t): entry_t;
begin
  for i: history_index_t do
    if m.history[i].valid & m.history[i].bank = bank & m.history[i].way = way then
      return m.history[i].entry;
    end;
  end;
  error "no history entry";
end;

-- Parking buffer search

function parked_count(): park_count_t;
var
  count: park_count_t;
begin
  count := 0;
  for i: park_index_t do
    if m.park[i].state != EMPTY then
      count := count + 1;
    end;
  end;
  return count;
end;

function lowest_of_key(index: park_index_t): park_index_t;
var
  lowest: park_index_t;
  key: key_t;
begin
  lowest := index;
  key := reports[m.park[index].report].key;
  for i: park_index_t do
    if m.park[i].state != EMPTY then
      if reports[m.park[i].report].key = key
         & reports[m.park[i].report].sequence
           < reports[m.park[lowest].report].sequence then
        lowest := i;
      end;
    end;
  end;
  return lowest;
end;

-- One clock cycle. The environment chooses whether each stream has its next
-- record ready and whether delta_ready is high. A ready choice for a head
-- that is still waiting changes nothing. Everything below reads the
-- registers as they were (m) and loads the next values (next).

ruleset order_ready: boolean; report_ready: boolean; delta_ready: boolean do
  rule "clock"
    (!order_ready | m.order_next + (m.order_head ? 1 : 0) < order_count)
    & (!report_ready | m.report_next + (m.report_head ? 1 : 0) < report_count)
  ==>
  var
    next: machine_t;
    slot: slot_t;
    issue: slot_t;
    bank: bank_t;
    key: key_t;
    report: report_record_t;
    view_used: array[way_t] of boolean;
    view_hit: array[way_t] of boolean;
    view_entry: array[way_t] of entry_t;
    hit_found: boolean;
    hit_way: way_t;
    free_found: boolean;
    free_way: way_t;
    writes: boolean;
    word: boolean;
    must_park: boolean;
    full: boolean;
    apply: boolean;
    took: boolean;
    pick: park_index_t;
    free_entry: park_index_t;
    found: boolean;
  begin
    next := m;

    -- Output FIFO

    next.popped := delta_ready & m.fifo > 0;
    next.fifo := m.fifo - (next.popped ? 1 : 0);
    if m.words[WORD_DELAY - 1] then
      assert next.fifo < OUTPUT_WORDS "output FIFO overflow";
      next.fifo := next.fifo + 1;
    end;
    for i: word_index_t do
      if i > 0 then
        next.words[i] := m.words[i - 1];
      end;
    end;

    -- Banks, where a read at B0 wins over the oldest buffered write

    for b: bank_t do
      next.drain[b] := false;
      if m.b0.valid & slot_bank(m.b0) = b then
      elsif m.buffer_count[b] > 0 then
        next.ram[b][m.buffer[b][0].way] := m.buffer[b][0].entry;
        next.drain[b] := true;
        for i: buffer_index_t do
          if i < BANK_CREDITS - 1 then
            next.buffer[b][i] := m.buffer[b][i + 1];
          end;
        end;
        clear_write(next.buffer[b][BANK_CREDITS - 1]);
        next.buffer_count[b] := m.buffer_count[b] - 1;
      end;

      if m.history[0].valid & m.history[0].bank = b then
        assert next.buffer_count[b] < BANK_CREDITS "write buffer overflow";
        next.buffer[b][next.buffer_count[b]] := m.history[0];
        next.buffer_count[b] := next.buffer_count[b] + 1;
      end;
    end;

    -- Slot delay line, with the SRAM read at the end of B0

    next.b2 := m.b1;
    next.b2_match := m.b1_match;
    next.b1 := m.read_slot;
    if m.read_slot.valid then
      next.b1_match := compare(slot_key(m.read_slot), m.read_data);
    else
      undefine next.b1_match;
    end;
    next.read_slot := m.b0;
    if m.b0.valid then
      next.read_data := m.ram[slot_bank(m.b0)];
    else
      undefine next.read_data;
    end;
    next.b0 := m.i1;

    -- U0

    for i: history_index_t do
      if i > 0 then
        next.history[i] := m.history[i - 1];
      end;
    end;
    clear_write(next.history[0]);
    next.nowrite.valid := false;
    undefine next.nowrite.bank;
    next.park_return := false;
    next.insert.valid := false;
    undefine next.insert.report;
    next.lookup.valid := false;
    undefine next.lookup.key;
    undefine next.lookup.sequence;
    next.words[0] := false;

    slot := m.b2;
    if slot.valid then
      key := slot_key(slot);
      bank := bank_of_key(key);

      -- forward from recent writes
      for w: way_t do
        if history_hit(bank, w) then
          view_entry[w] := history_entry(bank, w);
          view_used[w] := view_entry[w].used;
          view_hit[w] := view_entry[w].used & view_entry[w].key = key;
        else
          view_used[w] := m.b2_match.used[w];
          view_hit[w] := m.b2_match.hit[w];
          if view_hit[w] then
            assert m.b2_match.way = w "hit way not carried";
            view_entry[w] := m.b2_match.entry;
          else
            undefine view_entry[w];
          end;
        end;
      end;

      -- the view must be the table as left by every earlier record
      for w: way_t do
        assert view_used[w] = m.shadow[bank][w].used "U0 sees a stale used bit";
        assert view_hit[w] = (m.shadow[bank][w].used & m.shadow[bank][w].key = key)
          "U0 sees a stale tag";
        if view_hit[w] then
          assert same_entry(view_entry[w], m.shadow[bank][w]) "U0 sees a stale entry";
        end;
      end;

      hit_found := false;
      free_found := false;
      for w: way_t do
        if view_hit[w] then
          assert !hit_found "key in two ways";
          hit_found := true;
          hit_way := w;
        end;
        if !view_used[w] & !free_found then
          free_found := true;
          free_way := w;
        end;
      end;

      writes := false;
      word := true;
      must_park := false;
      full := parked_count() + (m.insert.valid ? 1 : 0) >= PARK_ENTRIES;

      if slot.source = ORDER then
        -- new order, refused for a duplicate key or a full set
        if !hit_found & free_found then
          writes := true;
          next.history[0].way := free_way;
          next.history[0].entry.used := true;
          next.history[0].entry.key := key;
          next.history[0].entry.expected := 1;
          next.lookup.valid := true;
          next.lookup.key := key;
          next.lookup.sequence := 1;
        end;
      else
        report := reports[slot.report];
        apply := false;
        if hit_found then
          if report.sequence < view_entry[hit_way].expected then
            apply := false;
          elsif report.sequence = view_entry[hit_way].expected | slot.expired then
            apply := true;
          else
            must_park := true;
          end;
        elsif !slot.expired then
          must_park := true;
        end;

        if apply then
          writes := true;
          next.history[0].way := hit_way;
          if report.kind = CLOSE then
            clear_entry(next.history[0].entry);
          else
            next.history[0].entry.used := true;
            next.history[0].entry.key := key;
            next.history[0].entry.expected := report.sequence + 1;
            next.lookup.valid := true;
            next.lookup.key := key;
            next.lookup.sequence := report.sequence + 1;
          end;
        end;

        if must_park & !full then
          word := false;
          next.insert.valid := true;
          next.insert.report := slot.report;
          next.park_return := true;
        end;

        if word then
          assert m.report_words[slot.report] = 0 "second word for one report";
          next.report_words[slot.report] := 1;
        end;
      end;

      if writes then
        next.history[0].valid := true;
        next.history[0].bank := bank;
        next.shadow[bank][next.history[0].way] := next.history[0].entry;
      else
        next.nowrite.valid := true;
        next.nowrite.bank := bank;
      end;
      next.words[0] := word;
    end;

    -- Parking buffer insert, lookup, ages and expiry

    for i: park_index_t do
      if m.park[i].state = WAITING & m.park[i].age < PARK_AGE then
        next.park[i].age := m.park[i].age + 1;
      end;
    end;

    found := false;
    for i: park_index_t do
      if !found & m.park[i].state = WAITING & m.park[i].age = PARK_AGE then
        found := true;
        pick := lowest_of_key(i);
        if m.park[pick].state = WAITING then
          next.park[pick].state := EXPIRING;
          undefine next.park[pick].age;
        end;
      end;
    end;

    if m.lookup.valid then
      for i: park_index_t do
        if m.park[i].state = WAITING
           & reports[m.park[i].report].key = m.lookup.key
           & reports[m.park[i].report].sequence = m.lookup.sequence then
          next.park[i].state := MARKED;
          undefine next.park[i].age;
        end;
      end;
    end;

    if m.insert.valid then
      found := false;
      for i: park_index_t do
        if !found & m.park[i].state = EMPTY then
          found := true;
          free_entry := i;
        end;
      end;
      assert found "insert into a full parking buffer";
      next.park[free_entry].state := WAITING;
      next.park[free_entry].report := m.insert.report;
      next.park[free_entry].age := 0;
      if m.lookup.valid
         & reports[m.insert.report].key = m.lookup.key
         & reports[m.insert.report].sequence = m.lookup.sequence then
        next.park[free_entry].state := MARKED;
        undefine next.park[free_entry].age;
      end;
    end;

    -- Arbiter, with replay first and then round-robin between the streams,
    -- each slot only with an output credit and a credit of its bank

    clear_slot(issue);
    took := false;
    if m.offer.valid & m.output_credits > 0 then
      slot.valid := true;
      slot.source := REPLAY;
      undefine slot.order;
      slot.report := m.park[m.offer.index].report;
      slot.expired := m.offer.expired;
      if m.bank_credits[slot_bank(slot)] > 0 then
        issue := slot;
        took := true;
        undefine next.park[m.offer.index];
        next.park[m.offer.index].state := EMPTY;
      end;
    end;

    for turn: 0..1 do
      if !took & m.output_credits > 0 then
        if (turn = 0) = m.report_last then
          if m.order_head then
            slot.valid := true;
            slot.source := ORDER;
            slot.order := m.order_next;
            undefine slot.report;
            slot.expired := false;
            if m.bank_credits[slot_bank(slot)] > 0 then
              issue := slot;
              took := true;
              next.order_head := false;
              next.order_next := m.order_next + 1;
              next.report_last := false;
            end;
          end;
        else
          if m.report_head then
            slot.valid := true;
            slot.source := REPORT;
            undefine slot.order;
            slot.report := m.report_next;
            slot.expired := false;
            if m.bank_credits[slot_bank(slot)] > 0 then
              issue := slot;
              took := true;
              next.report_head := false;
              next.report_next := m.report_next + 1;
              next.report_last := true;
            end;
          end;
        end;
      end;
    end;
    next.i1 := issue;

    -- Credits taken at issue and returned by registered pulses

    for b: bank_t do
      next.bank_credits[b] := m.bank_credits[b];
      if took & slot_bank(issue) = b then
        assert next.bank_credits[b] > 0 "bank credit underflow";
        next.bank_credits[b] := next.bank_credits[b] - 1;
      end;
      if m.drain[b] then
        assert next.bank_credits[b] < BANK_CREDITS "bank credit overflow";
        next.bank_credits[b] := next.bank_credits[b] + 1;
      end;
      if m.nowrite.valid & m.nowrite.bank = b then
        assert next.bank_credits[b] < BANK_CREDITS "bank credit overflow";
        next.bank_credits[b] := next.bank_credits[b] + 1;
      end;
    end;

    next.output_credits := m.output_credits - (took ? 1 : 0);
    if m.popped then
      assert next.output_credits < OUTPUT_WORDS "output credit overflow";
      next.output_credits := next.output_credits + 1;
    end;
    if m.park_return then
      assert next.output_credits < OUTPUT_WORDS "output credit overflow";
      next.output_credits := next.output_credits + 1;
    end;

    -- The replay offer is kept until it issues and is then reloaded, from
    -- marked entries before expiring ones. The entry that issues at this
    -- edge is still marked in m and must be skipped, or it replays twice.

    if !m.offer.valid | took & issue.source = REPLAY then
      undefine next.offer;
      next.offer.valid := false;
      for i: park_index_t do
        if !next.offer.valid & m.park[i].state = MARKED
           & !(m.offer.valid & m.offer.index = i) then
          next.offer.valid := true;
          next.offer.index := i;
          next.offer.expired := false;
        end;
      end;
      for i: park_index_t do
        if !next.offer.valid & m.park[i].state = EXPIRING
           & !(m.offer.valid & m.offer.index = i) then
          next.offer.valid := true;
          next.offer.index := i;
          next.offer.expired := true;
        end;
      end;
    end;

    -- Streams, where a head taken at this edge can be followed at once

    if order_ready then
      next.order_head := true;
    end;
    if report_ready then
      next.report_head := true;
    end;

    m := next;
  end;
end;

-- Scenarios, each with its own records, all under free timing

procedure reset_machine();
begin
  undefine m;
  m.order_head := false;
  m.order_next := 0;
  m.report_head := false;
  m.report_next := 0;
  m.report_last := true;
  for b: bank_t do
    m.bank_credits[b] := BANK_CREDITS;
    m.buffer_count[b] := 0;
    m.drain[b] := false;
    for i: buffer_index_t do
      clear_write(m.buffer[b][i]);
    end;
    for w: way_t do
      clear_entry(m.ram[b][w]);
      clear_entry(m.shadow[b][w]);
    end;
  end;
  m.output_credits := OUTPUT_WORDS;
  clear_slot(m.i1);
  clear_slot(m.b0);
  clear_slot(m.read_slot);
  clear_slot(m.b1);
  clear_slot(m.b2);
  for i: history_index_t do
    clear_write(m.history[i]);
  end;
  m.nowrite.valid := false;
  m.park_return := false;
  m.insert.valid := false;
  m.lookup.valid := false;
  for i: word_index_t do
    m.words[i] := false;
  end;
  for i: park_index_t do
    m.park[i].state := EMPTY;
  end;
  m.offer.valid := false;
  m.fifo := 0;
  m.popped := false;
  for r: report_id_t do
    m.report_words[r] := 0;
  end;
  undefine order_keys;
  undefine reports;
end;

procedure add_report(index: report_id_t; key: key_t; sequence: sequence_t;
                     kind: report_kind_t);
begin
  reports[index].key := key;
  reports[index].sequence := sequence;
  reports[index].kind := kind;
end;

-- Two orders and their reports, all in bank 0, back to back
startstate "same-bank burst"
begin
  reset_machine();
  order_count := 2;
  order_keys[0] := 0;
  order_keys[1] := 1;
  report_count := 4;
  add_report(0, 0, 1, ADVANCE);
  add_report(1, 1, 1, ADVANCE);
  add_report(2, 0, 2, ADVANCE);
  add_report(3, 1, 2, CLOSE);
end;

-- Report 2 ahead of report 1, then report 3
startstate "swapped pair"
begin
  reset_machine();
  order_count := 1;
  order_keys[0] := 0;
  report_count := 3;
  add_report(0, 0, 2, ADVANCE);
  add_report(1, 0, 1, ADVANCE);
  add_report(2, 0, 3, CLOSE);
end;

-- Reports that can run ahead of their new orders in both banks
startstate "report ahead of its new order"
begin
  reset_machine();
  order_count := 2;
  order_keys[0] := 2;
  order_keys[1] := 0;
  report_count := 3;
  add_report(0, 0, 1, ADVANCE);
  add_report(1, 2, 1, CLOSE);
  add_report(2, 0, 2, ADVANCE);
end;

-- Two reports park, and each replay releases the next
startstate "replay chain"
begin
  reset_machine();
  order_count := 1;
  order_keys[0] := 0;
  report_count := 3;
  add_report(0, 0, 3, ADVANCE);
  add_report(1, 0, 2, ADVANCE);
  add_report(2, 0, 1, ADVANCE);
end;

-- Report 1 never comes, report 2 arrives twice, and a report has no order
startstate "expiry, overflow and stale"
begin
  reset_machine();
  order_count := 1;
  order_keys[0] := 0;
  report_count := 4;
  add_report(0, 0, 3, ADVANCE);
  add_report(1, 0, 2, ADVANCE);
  add_report(2, 0, 2, ADVANCE);
  add_report(3, 2, 1, ADVANCE);
end;

-- Properties

-- The newest of the U0 write, the buffered writes and the SRAM word must
-- be the architectural entry.
function write_kept(bank: bank_t; way: way_t): boolean;
var
  entry: entry_t;
begin
  entry := m.ram[bank][way];
  for i: buffer_index_t do
    if i < m.buffer_count[bank] then
      if m.buffer[bank][i].way = way then
        entry := m.buffer[bank][i].entry;
      end;
    end;
  end;
  if m.history[0].valid & m.history[0].bank = bank & m.history[0].way = way then
    entry := m.history[0].entry;
  end;
  return same_entry(entry, m.shadow[bank][way]);
end;

invariant "no write is lost"
  forall b: bank_t do forall w: way_t do
    write_kept(b, w)
  end end;

invariant "bank credits cover the buffered writes"
  forall b: bank_t do
    m.buffer_count[b] + m.bank_credits[b] <= BANK_CREDITS
  end;

-- A parked report that its order now expects is marked, or the lookup that
-- will mark it is being compared in this cycle.
function lookup_missed(index: park_index_t): boolean;
var
  report: report_record_t;
  bank: bank_t;
begin
  if m.park[index].state != WAITING then
    return false;
  end;
  report := reports[m.park[index].report];
  bank := bank_of_key(report.key);
  for w: way_t do
    if m.shadow[bank][w].used & m.shadow[bank][w].key = report.key then
      if m.shadow[bank][w].expected = report.sequence then
        return !(m.lookup.valid & m.lookup.key = report.key
                 & m.lookup.sequence = report.sequence);
      end;
    end;
  end;
  return false;
end;

invariant "no lookup is missed"
  forall i: park_index_t do !lookup_missed(i) end;

liveness "every record leaves and the engine goes idle"
  m.order_next = order_count & m.report_next = report_count
  & !m.order_head & !m.report_head
  & !m.i1.valid & !m.b0.valid & !m.read_slot.valid & !m.b1.valid & !m.b2.valid
  & (forall b: bank_t do m.buffer_count[b] = 0 end)
  & (forall i: park_index_t do m.park[i].state = EMPTY end)
  & !m.offer.valid & m.fifo = 0
  & (forall i: word_index_t do !m.words[i] end)
  & (forall r: report_id_t do r >= report_count | m.report_words[r] = 1 end);
