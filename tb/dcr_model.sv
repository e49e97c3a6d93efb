// Transaction-level reference model of the drop-copy reconciliation engine
package dcr_model;

  localparam int PARK_ENTRIES = 8;
  localparam int ACCOUNTS = 128;
  localparam int PLACES = 2048;
  localparam logic [15:0] PARK_AGE_RESET = 16'd1024;
  localparam logic [31:0] ID_VALUE = 32'h4443_5201;

  // Register map
  localparam logic [12:0] ADDRESS_ID = 13'h000;
  localparam logic [12:0] ADDRESS_STATUS = 13'h004;
  localparam logic [12:0] ADDRESS_PARK_AGE = 13'h008;
  localparam logic [12:0] ADDRESS_ORDERS = 13'h010;
  localparam logic [12:0] ADDRESS_REPORTS = 13'h014;
  localparam logic [12:0] ADDRESS_DELTAS = 13'h018;
  localparam logic [12:0] ADDRESS_MISMATCHES = 13'h01C;
  localparam logic [12:0] ADDRESS_PARKED = 13'h020;
  localparam logic [12:0] ADDRESS_REPLAYS = 13'h024;
  localparam logic [12:0] ADDRESS_EXPIRED = 13'h028;
  localparam logic [12:0] ADDRESS_OVERFLOWS = 13'h02C;
  localparam logic [12:0] ADDRESS_EXPOSURE = 13'h1000;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // Record kinds
  localparam logic [3:0] ORDER_NEW = 4'd1;
  localparam logic [3:0] ORDER_CANCEL = 4'd2;
  localparam logic [3:0] ORDER_REPLACE = 4'd3;
  localparam logic [3:0] REPORT_FILL = 4'd1;
  localparam logic [3:0] REPORT_PARTIAL = 4'd2;
  localparam logic [3:0] REPORT_CANCEL_ACK = 4'd3;
  localparam logic [3:0] REPORT_REJECT = 4'd4;
  localparam logic [1:0] REJECTED_NEW = 2'd1;
  localparam logic [1:0] REJECTED_CANCEL = 2'd2;
  localparam logic [1:0] REJECTED_REPLACE = 2'd3;

  // Outcome codes
  localparam logic [3:0] CODE_APPLIED = 4'd0;
  localparam logic [3:0] CODE_GAP = 4'd1;
  localparam logic [3:0] CODE_OVERFILL = 4'd2;
  localparam logic [3:0] CODE_SHORT_FILL = 4'd3;
  localparam logic [3:0] CODE_DUPLICATE = 4'd4;
  localparam logic [3:0] CODE_UNKNOWN_ORDER = 4'd5;
  localparam logic [3:0] CODE_FULL_SET = 4'd6;
  localparam logic [3:0] CODE_OVERFLOW = 4'd7;
  localparam logic [3:0] CODE_STALE = 4'd8;
  localparam logic [3:0] CODE_BAD_STATE = 4'd9;
  localparam logic [3:0] CODE_DUPLICATE_KEY = 4'd10;
  localparam logic [3:0] CODE_BAD_KIND = 4'd11;

  // Record builders
  function automatic logic [127:0] order_record(logic [3:0] kind, logic [31:0] key, logic [31:0] price,
                                                logic [23:0] quantity, logic [6:0] account, logic side);
    order_record = '0;
    order_record[31:0] = key;
    order_record[63:32] = price;
    order_record[87:64] = quantity;
    order_record[94:88] = account;
    order_record[95] = side;
    order_record[99:96] = kind;
  endfunction

  function automatic logic [127:0] report_record(logic [3:0] kind, logic [31:0] key, logic [15:0] sequence_number,
                                                 logic [31:0] price, logic [23:0] quantity, logic [1:0] rejected);
    report_record = '0;
    report_record[31:0] = key;
    report_record[63:32] = price;
    report_record[87:64] = quantity;
    report_record[103:88] = sequence_number;
    report_record[107:104] = kind;
    report_record[109:108] = rejected;
  endfunction

  function automatic logic [127:0] delta_word(logic [3:0] code, logic [2:0] kind, logic [6:0] account, logic side,
                                             logic [56:0] reserved, logic [55:0] filled);
    delta_word = {code, kind, side, account, filled, reserved};
  endfunction

  function automatic string describe_word(logic [127:0] word);
    return $sformatf("code %0d kind %0d account %0d side %0d filled 0x%014h reserved 0x%015h",
                     word[127:124], word[123:121], word[119:113], word[120], word[112:57], word[56:0]);
  endfunction

  function automatic string describe_record(logic [127:0] data, bit is_order);
    if (is_order)
      return $sformatf("order kind %0d key 0x%08h price %0d qty %0d account %0d side %0d",
                       data[99:96], data[31:0], data[63:32], data[87:64], data[94:88], data[95]);
    return $sformatf("report kind %0d key 0x%08h seq %0d price %0d qty %0d rejected %0d",
                     data[107:104], data[31:0], data[103:88], data[63:32], data[87:64], data[109:108]);
  endfunction

  // Key hash
  function automatic logic [10:0] key_place(logic [31:0] key);
    return key[10:0] ^ key[21:11] ^ {1'b0, key[31:22]};
  endfunction

  // Key with a given bank, set and tag
  function automatic logic [31:0] key_at(logic [2:0] bank, logic [7:0] set, logic [20:0] tag);
    logic [10:0] place;
    place = {set, bank};
    return {tag, place ^ tag[10:0] ^ {1'b0, tag[20:11]}};
  endfunction

  function automatic logic [63:0] product(logic [31:0] price, logic [23:0] quantity);
    return 64'(price) * 64'(quantity);
  endfunction

  typedef enum int {FROM_ORDER, FROM_REPORT, FROM_REPLAY, FROM_EXPIRY} source_t;

  typedef struct {
    logic [31:0] key;
    logic [6:0]  account;
    logic        side;
    logic [31:0] price;
    logic [23:0] open;
    logic [15:0] next_sequence;
    bit          cancel_pending;
  } order_t;

  // A record in a stream queue or in the parking buffer
  typedef struct {
    logic [127:0] data;
    longint       accepted;
    longint       entered;
    longint       hit;
    bit           chain;
  } item_t;

  typedef struct {
    bit           parks;
    logic [127:0] word;
    logic [31:0]  key;
    bit           exists;
    order_t       entry;
    bit           insert;
    bit           remove;
    bit           change;
    bit           lookup;
    logic [63:0]  reserved_change;
    logic [63:0]  filled_change;
  } outcome_t;

  typedef struct {
    source_t  source;
    int       index;
    int       prefix;
    outcome_t outcome;
  } candidate_t;

  class reference_model;

    order_t       orders[logic [31:0]];
    int           occupancy[PLACES];
    item_t        order_queue[$];
    item_t        report_queue[$];
    item_t        parked[$];
    item_t        pending[$];
    logic [63:0]  totals[ACCOUNTS * 4];
    logic [63:0]  history[ACCOUNTS * 4][$];
    bit           touched[ACCOUNTS];
    longint       other_change[logic [31:0]];
    logic [15:0]  park_age;
    bit           order_free;
    int           expiry_slack;
    longint       present;
    int           ambiguous;
    string        last_source;
    source_t      last_from;
    item_t        last_item;

    // Counters as the registers keep them
    logic [31:0]  orders_taken;
    logic [31:0]  reports_taken;
    logic [31:0]  deltas;
    logic [31:0]  mismatches;
    logic [31:0]  parked_reports;
    logic [31:0]  replays;
    logic [31:0]  expired;
    logic [31:0]  overflows;

    function new();
      reset();
    endfunction

    function void reset();
      orders.delete();
      other_change.delete();
      order_queue.delete();
      report_queue.delete();
      parked.delete();
      pending.delete();
      for (int i = 0; i < PLACES; i++)
        occupancy[i] = 0;
      for (int i = 0; i < ACCOUNTS * 4; i++) begin
        totals[i] = '0;
        history[i].delete();
        history[i].push_back('0);
      end
      for (int i = 0; i < ACCOUNTS; i++)
        touched[i] = 1'b0;
      park_age = PARK_AGE_RESET;
      order_free = 1'b0;
      expiry_slack = 0;
      present = 0;
      ambiguous = 0;
      orders_taken = '0;
      reports_taken = '0;
      deltas = '0;
      mismatches = '0;
      parked_reports = '0;
      replays = '0;
      expired = '0;
      overflows = '0;
    endfunction

    // Stream acceptance
    function void accept_order(logic [127:0] data, longint now);
      item_t item;
      item.data = data;
      item.accepted = now;
      item.entered = now;
      item.hit = 0;
      item.chain = 1'b0;
      order_queue.push_back(item);
      orders_taken++;
    endfunction

    function void accept_report(logic [127:0] data, longint now);
      item_t item;
      item.data = data;
      item.accepted = now;
      item.entered = now;
      item.hit = 0;
      item.chain = 1'b0;
      report_queue.push_back(item);
      reports_taken++;
    endfunction

    function int occupied();
      return parked.size() + pending.size();
    endfunction

    function bit is_open(logic [31:0] key);
      return orders.exists(key);
    endfunction

    function int total_index(logic [6:0] account, logic side, logic filled);
      return int'(account) * 4 + int'(side) * 2 + int'(filled);
    endfunction

    // Outcome of one record applied to the present state, without changing it
    function outcome_t evaluate(logic [127:0] data, bit is_order, bit expiry, int extra, bit replay = 1'b0);
      outcome_t    out;
      logic [31:0] key;
      logic [31:0] price;
      logic [23:0] quantity;
      logic [15:0] sequence_number;
      logic [3:0]  code;
      logic [2:0]  kind;
      logic [6:0]  account;
      logic        side;
      logic [63:0] reserved;
      logic [63:0] filled;
      logic [23:0] taken;
      bit          gap;

      key = data[31:0];
      price = data[63:32];
      quantity = data[87:64];
      sequence_number = is_order ? 16'd0 : data[103:88];
      out.parks = 1'b0;
      out.key = key;
      out.exists = orders.exists(key);
      out.insert = 1'b0;
      out.remove = 1'b0;
      out.change = 1'b0;
      out.lookup = 1'b0;
      out.reserved_change = '0;
      out.filled_change = '0;
      out.entry = '{default: '0};
      if (out.exists)
        out.entry = orders[key];
      account = out.exists ? out.entry.account : 7'd0;
      side = out.exists ? out.entry.side : 1'b0;
      reserved = '0;
      filled = '0;
      code = CODE_APPLIED;

      if (is_order) begin
        case (data[99:96])
          ORDER_NEW: begin
            kind = 3'd1;
            account = data[94:88];
            side = data[95];
            if (occupancy[key_place(key)] >= 2)
              code = CODE_FULL_SET;
            else if (out.exists)
              code = CODE_DUPLICATE_KEY;
            else begin
              out.exists = 1'b1;
              out.insert = 1'b1;
              out.lookup = 1'b1;
              out.entry.key = key;
              out.entry.account = account;
              out.entry.side = side;
              out.entry.price = price;
              out.entry.open = quantity;
              out.entry.next_sequence = 16'd1;
              out.entry.cancel_pending = 1'b0;
              reserved = product(price, quantity);
            end
          end
          ORDER_CANCEL: begin
            kind = 3'd2;
            if (!out.exists)
              code = CODE_UNKNOWN_ORDER;
            else if (out.entry.cancel_pending)
              code = CODE_BAD_STATE;
            else begin
              out.change = 1'b1;
              out.entry.cancel_pending = 1'b1;
            end
          end
          ORDER_REPLACE: begin
            kind = 3'd3;
            if (!out.exists)
              code = CODE_UNKNOWN_ORDER;
            else if (out.entry.cancel_pending)
              code = CODE_BAD_STATE;
            else begin
              out.change = 1'b1;
              reserved = product(price, quantity) - product(out.entry.price, out.entry.open);
              out.entry.price = price;
              out.entry.open = quantity;
            end
          end
          default: begin
            kind = 3'd0;
            code = CODE_BAD_KIND;
          end
        endcase
      end else begin
        case (data[107:104])
          REPORT_FILL: kind = 3'd4;
          REPORT_PARTIAL: kind = 3'd5;
          REPORT_CANCEL_ACK: kind = 3'd6;
          REPORT_REJECT: kind = 3'd7;
          default: kind = 3'd0;
        endcase
        gap = 1'b0;
        if (!out.exists || sequence_number > out.entry.next_sequence) begin
          if (expiry && !out.exists)
            code = CODE_STALE;
          else if (expiry)
            gap = 1'b1;
          else if (!replay && occupied() + extra >= PARK_ENTRIES)
            code = CODE_OVERFLOW;
          else
            out.parks = 1'b1;
        end else if (sequence_number < out.entry.next_sequence)
          code = CODE_DUPLICATE;
        if (!out.parks && code == CODE_APPLIED) begin
          out.change = 1'b1;
          out.lookup = 1'b1;
          out.entry.next_sequence = sequence_number + 16'd1;
          case (data[107:104])
            REPORT_FILL: begin
              reserved = -product(out.entry.price, out.entry.open);
              filled = product(price, quantity);
              if (quantity < out.entry.open)
                code = CODE_SHORT_FILL;
              else if (quantity > out.entry.open)
                code = CODE_OVERFILL;
              out.remove = 1'b1;
            end
            REPORT_PARTIAL: begin
              taken = quantity < out.entry.open ? quantity : out.entry.open;
              reserved = -product(out.entry.price, taken);
              filled = product(price, quantity);
              if (quantity > out.entry.open)
                code = CODE_OVERFILL;
              out.entry.open = out.entry.open - taken;
              if (out.entry.open == 0)
                out.remove = 1'b1;
            end
            REPORT_CANCEL_ACK: begin
              reserved = -product(out.entry.price, out.entry.open);
              out.remove = 1'b1;
            end
            REPORT_REJECT: begin
              case (data[109:108])
                REJECTED_NEW: begin
                  reserved = -product(out.entry.price, out.entry.open);
                  out.remove = 1'b1;
                end
                REJECTED_CANCEL: begin
                  if (out.entry.cancel_pending)
                    out.entry.cancel_pending = 1'b0;
                  else
                    code = CODE_BAD_STATE;
                end
                REJECTED_REPLACE: begin
                  reserved = product(price, quantity) - product(out.entry.price, out.entry.open);
                  out.entry.price = price;
                  out.entry.open = quantity;
                end
                default:
                  code = CODE_BAD_KIND;
              endcase
            end
            default:
              code = CODE_BAD_KIND;
          endcase
          if (gap && code < CODE_DUPLICATE)
            code = CODE_GAP;
        end
      end

      if (code >= CODE_DUPLICATE) begin
        reserved = '0;
        filled = {24'd0, sequence_number, key};
      end
      out.reserved_change = reserved;
      out.filled_change = code >= CODE_DUPLICATE ? 64'd0 : filled;
      out.word = delta_word(code, kind, account, side, reserved[56:0], filled[55:0]);
      return out;
    endfunction

    // Apply an outcome: table, exposure, counters and the parking lookup
    function void commit(outcome_t out, bit chain = 1'b0);
      logic [3:0] code;
      int         index;
      logic [6:0] account;
      logic       side;

      code = out.word[127:124];
      deltas++;
      if (code != CODE_APPLIED)
        mismatches++;
      if (code == CODE_OVERFLOW)
        overflows++;
      account = out.word[119:113];
      side = out.word[120];

      if (out.insert) begin
        orders[out.key] = out.entry;
        occupancy[key_place(out.key)]++;
      end else if (out.remove) begin
        orders.delete(out.key);
        occupancy[key_place(out.key)]--;
      end else if (out.change)
        orders[out.key] = out.entry;

      if (code < CODE_DUPLICATE) begin
        touched[account] = 1'b1;
        if (out.reserved_change != 0) begin
          index = total_index(account, side, 1'b0);
          totals[index] = totals[index] + {{7{out.reserved_change[56]}}, out.reserved_change[56:0]};
          history[index].push_back(totals[index]);
        end
        if (out.filled_change != 0) begin
          index = total_index(account, side, 1'b1);
          totals[index] = totals[index] + out.filled_change;
          history[index].push_back(totals[index]);
        end
      end

      if (out.lookup)
        lookup(out.key, out.entry.next_sequence, chain);
      park_again();
    endfunction

    // Every parked report that waits for this key and sequence moves to the replay list
    function void lookup(logic [31:0] key, logic [15:0] sequence_number, bit chain);
      for (int i = 0; i < parked.size(); i++)
        if (parked[i].data[31:0] == key && parked[i].data[103:88] == sequence_number) begin
          parked[i].hit = present;
          parked[i].chain = chain;
          pending.push_back(parked[i]);
          parked.delete(i);
          i--;
        end
    endfunction

    // A replay that finds no order, or one that still expects a lower
    // sequence, parks again in the entry it holds. Its order cannot come
    // back while it is owed, so the move can be made as soon as the state
    // shows it.
    function void park_again();
      outcome_t out;
      for (int i = 0; i < pending.size(); i++) begin
        out = evaluate(pending[i].data, 1'b0, 1'b0, 0, 1'b1);
        if (out.parks) begin
          pending[i].entered = present;
          pending[i].hit = 0;
          pending[i].chain = 1'b0;
          parked.push_back(pending[i]);
          pending.delete(i);
          i--;
          parked_reports++;
          replays++;
        end
      end
    endfunction

    function void park(item_t item);
      parked.push_back(item);
      parked_reports++;
    endfunction

    // Reports whose order is still in flight elsewhere may park or apply in
    // the engine, and give the same words either way.
    function void note_report_order(item_t item);
      logic [31:0] key;
      key = item.data[31:0];
      foreach (pending[i])
        if (pending[i].data[31:0] == key)
          order_free = 1'b1;
      if (other_change.exists(key) && other_change[key] >= item.accepted)
        order_free = 1'b1;
    endfunction

    // Match one observed delta word against every record that may have
    // produced it, and apply the one that did.
    function bit match_word(logic [127:0] word, longint now, output string message);
      candidate_t candidates[$];
      candidate_t candidate;
      outcome_t   out;
      int         extra;
      int         walk;
      int         chosen;
      int         match_count;
      logic [31:0] key;
      longint     oldest;
      bit         lowest;
      bit         chain;

      present = now;

      chain = 1'b0;
      // order stream head
      if (order_queue.size() > 0) begin
        candidate.source = FROM_ORDER;
        candidate.index = 0;
        candidate.prefix = 0;
        candidate.outcome = evaluate(order_queue[0].data, 1'b1, 1'b0, 0);
        candidates.push_back(candidate);
      end

      // report stream, past the reports that park
      extra = 0;
      walk = report_queue.size();
      for (int i = 0; i < report_queue.size(); i++) begin
        out = evaluate(report_queue[i].data, 1'b0, 1'b0, extra);
        if (out.parks)
          extra++;
        else begin
          candidate.source = FROM_REPORT;
          candidate.index = i;
          candidate.prefix = i;
          candidate.outcome = out;
          candidates.push_back(candidate);
          walk = i;
          break;
        end
      end

      // replays waiting to issue
      for (int i = 0; i < pending.size(); i++) begin
        candidate.source = FROM_REPLAY;
        candidate.index = i;
        candidate.prefix = 0;
        candidate.outcome = evaluate(pending[i].data, 1'b0, 1'b0, 0, 1'b1);
        candidates.push_back(candidate);
      end

      // expiry of the lowest parked sequence of a key, among the parked
      // reports and those of the stream that parked before this word
      for (int i = 0; i < parked.size(); i++) begin
        key = parked[i].data[31:0];
        lowest = 1'b1;
        oldest = parked[i].accepted;
        for (int j = 0; j < parked.size(); j++)
          if (parked[j].data[31:0] == key) begin
            if (parked[j].data[103:88] < parked[i].data[103:88])
              lowest = 1'b0;
            if (parked[j].accepted < oldest)
              oldest = parked[j].accepted;
          end
        if (lowest && now >= oldest + longint'(park_age)) begin
          candidate.source = FROM_EXPIRY;
          candidate.index = i;
          candidate.prefix = 0;
          candidate.outcome = evaluate(parked[i].data, 1'b0, 1'b1, 0);
          candidates.push_back(candidate);
        end
      end
      for (int i = 0; i < walk; i++) begin
        key = report_queue[i].data[31:0];
        lowest = 1'b1;
        oldest = report_queue[i].accepted;
        foreach (parked[j])
          if (parked[j].data[31:0] == key) begin
            if (parked[j].data[103:88] < report_queue[i].data[103:88])
              lowest = 1'b0;
            if (parked[j].accepted < oldest)
              oldest = parked[j].accepted;
          end
        for (int j = 0; j < i; j++)
          if (report_queue[j].data[31:0] == key) begin
            if (report_queue[j].data[103:88] < report_queue[i].data[103:88])
              lowest = 1'b0;
            if (report_queue[j].accepted < oldest)
              oldest = report_queue[j].accepted;
          end
        if (lowest && now >= oldest + longint'(park_age)) begin
          candidate.source = FROM_EXPIRY;
          candidate.index = -1 - i;
          candidate.prefix = i;
          candidate.outcome = evaluate(report_queue[i].data, 1'b0, 1'b1, 0);
          candidates.push_back(candidate);
        end
      end

      // pick a match: replays first, then the streams, then expiries
      chosen = -1;
      match_count = 0;
      for (int pass = 0; pass < 4; pass++)
        foreach (candidates[i])
          if (!candidates[i].outcome.parks && candidates[i].outcome.word == word &&
              (pass == 0 && candidates[i].source == FROM_REPLAY ||
               pass == 1 && candidates[i].source == FROM_ORDER ||
               pass == 2 && candidates[i].source == FROM_REPORT ||
               pass == 3 && candidates[i].source == FROM_EXPIRY)) begin
            match_count++;
            if (chosen < 0)
              chosen = i;
          end
      if (match_count > 1)
        ambiguous++;

      if (chosen < 0) begin
        message = $sformatf("no record gives the word %s (%0d candidates)", describe_word(word), candidates.size());
        foreach (candidates[i])
          message = {message, $sformatf("\n    %s: %s -> %s", candidates[i].source.name(),
                     describe_record(candidate_data(candidates[i]), candidates[i].source == FROM_ORDER),
                     describe_word(candidates[i].outcome.word))};
        return 1'b0;
      end

      candidate = candidates[chosen];
      last_from = candidate.source;
      last_item = candidate_item(candidate);
      last_source = $sformatf("%s age %0d", candidate.source.name(), now - last_item.accepted);
      case (candidate.source)
        FROM_ORDER: begin
          void'(order_queue.pop_front());
          if (candidate.outcome.insert)
            other_change[candidate.outcome.key] = now;
        end
        FROM_REPORT: begin
          for (int i = 0; i < candidate.prefix; i++) begin
            note_report_order(report_queue[0]);
            park(report_queue.pop_front());
          end
          note_report_order(report_queue[0]);
          void'(report_queue.pop_front());
        end
        FROM_REPLAY: begin
          chain = pending[candidate.index].chain;
          if (chain && pending[candidate.index].hit - pending[candidate.index].accepted >= longint'(park_age))
            expiry_slack++;
          pending.delete(candidate.index);
          replays++;
          other_change[candidate.outcome.key] = now;
        end
        FROM_EXPIRY: begin
          if (candidate.index < 0) begin
            for (int i = 0; i <= candidate.prefix; i++) begin
              note_report_order(report_queue[0]);
              park(report_queue.pop_front());
            end
            candidate.index = parked.size() - 1;
          end
          parked.delete(candidate.index);
          replays++;
          expired++;
          chain = 1'b1;
          other_change[candidate.outcome.key] = now;
        end
      endcase
      commit(candidate.outcome, chain);
      return 1'b1;
    endfunction

    function item_t candidate_item(candidate_t candidate);
      case (candidate.source)
        FROM_ORDER: return order_queue[0];
        FROM_REPORT: return report_queue[candidate.index];
        FROM_REPLAY: return pending[candidate.index];
        default: return candidate.index < 0 ? report_queue[-1 - candidate.index] : parked[candidate.index];
      endcase
    endfunction

    function logic [127:0] candidate_data(candidate_t candidate);
      case (candidate.source)
        FROM_ORDER: return order_queue[0].data;
        FROM_REPORT: return report_queue[candidate.index].data;
        FROM_REPLAY: return pending[candidate.index].data;
        default: return candidate.index < 0 ? report_queue[-1 - candidate.index].data : parked[candidate.index].data;
      endcase
    endfunction

    // At the end of traffic every record still queued must be a report that parks
    function bit settle(output string message);
      outcome_t out;
      if (order_queue.size() > 0) begin
        message = $sformatf("%0d order events gave no word, first %s", order_queue.size(),
                            describe_record(order_queue[0].data, 1'b1));
        return 1'b0;
      end
      while (report_queue.size() > 0) begin
        out = evaluate(report_queue[0].data, 1'b0, 1'b0, 0);
        if (!out.parks) begin
          message = $sformatf("%0d reports gave no word, first %s (accepted at cycle %0d) should give %s",
                              report_queue.size(), describe_record(report_queue[0].data, 1'b0),
                              report_queue[0].accepted, describe_word(out.word));
          return 1'b0;
        end
        note_report_order(report_queue[0]);
        park(report_queue.pop_front());
      end
      if (pending.size() > 0) begin
        message = $sformatf("%0d replays never came, first %s", pending.size(),
                            describe_record(pending[0].data, 1'b0));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Records still owed a word for this key (parked ones included)
    function int owed(logic [31:0] key);
      int count;
      count = 0;
      foreach (order_queue[i])
        if (order_queue[i].data[31:0] == key)
          count++;
      foreach (report_queue[i])
        if (report_queue[i].data[31:0] == key)
          count++;
      foreach (parked[i])
        if (parked[i].data[31:0] == key)
          count++;
      foreach (pending[i])
        if (pending[i].data[31:0] == key)
          count++;
      return count;
    endfunction

    // Exposure readback: the total read must be one that existed at or after
    // the point given by the history length when the read was issued.
    function int history_length(logic [6:0] account, logic side, logic filled);
      return history[total_index(account, side, filled)].size();
    endfunction

    function bit total_existed(logic [6:0] account, logic side, logic filled, logic [63:0] value, int from);
      int index;
      index = total_index(account, side, filled);
      for (int i = (from > 0 ? from - 1 : 0); i < history[index].size(); i++)
        if (history[index][i] == value)
          return 1'b1;
      return 1'b0;
    endfunction

    function logic [63:0] total(logic [6:0] account, logic side, logic filled);
      return totals[total_index(account, side, filled)];
    endfunction

    // Expected value of a counter register
    function logic [31:0] counter(logic [12:0] address);
      case (address)
        ADDRESS_ORDERS: return orders_taken;
        ADDRESS_REPORTS: return reports_taken;
        ADDRESS_DELTAS: return deltas;
        ADDRESS_MISMATCHES: return mismatches;
        ADDRESS_PARKED: return parked_reports;
        ADDRESS_REPLAYS: return replays;
        ADDRESS_EXPIRED: return expired;
        ADDRESS_OVERFLOWS: return overflows;
        default: return '0;
      endcase
    endfunction

  endclass

endpackage
