// Update stage U0. A record meets its order-table entry here, after each way
// of its set has been corrected by the writes that its SRAM read could not
// yet see. U0 then decides the outcome in one cycle: the table write-back, a
// parking insert or lookup, the credit returns and the multiplier operands.
module dcr_update
  import dcr_pkg::*;
#(
  parameter int PARK_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // issued slot (I1)
  input  logic         issue_valid,
  input  slot_t        issue_slot,

  // table results (B2)
  input  logic         lookup_valid,
  input  logic [1:0]   lookup_hit,
  input  logic [1:0]   lookup_used,
  input  logic         lookup_way,
  input  entry_t       lookup_entry,

  // table write-back
  output logic         write_valid,
  output logic [2:0]   write_bank,
  output logic [7:0]   write_index,
  output logic         write_way,
  output entry_t       write_entry,

  // credit returns
  output logic         nowrite_valid,
  output logic [2:0]   nowrite_bank,
  output logic         park_return,

  // parking buffer
  output logic         park_insert_valid,
  output parked_t      park_insert,
  output logic         park_lookup_valid,
  output logic [31:0]  park_lookup_key,
  output logic [15:0]  park_lookup_sequence,
  output logic         park_count_up,
  output logic         park_count_down,
  input  logic [5:0]   park_occupancy,
  input  logic [31:0]  hold_key,
  output logic         flight_match,

  // operands and word for M0
  output logic         product_valid,
  output logic         product_control,
  output logic [31:0]  lane_a_price,
  output logic [23:0]  lane_a_quantity,
  output logic [31:0]  lane_b_price,
  output logic [23:0]  lane_b_quantity,
  output delta_record_t product_word
);

  // A write decided at U0 in cycle s reaches its SRAM at edge s+3 at the
  // earliest, and the bank's other two credits can hold it back by at most
  // one read or older drain each, so it lands by edge s+5. A record reads its
  // ways two cycles before its own U0, so it must see the writes of the last
  // six U0 cycles: the previous one from the write register in U0 itself,
  // and the five before from the write register and HISTORY older entries,
  // matched one cycle early at B2.
  localparam int HISTORY = 4;
  localparam int CANDIDATES = HISTORY + 1;

  // Slot delay line, level with the table's B0, SRAM, B1 and B2 registers
  logic  valid_b0;
  logic  valid_ram;
  logic  valid_b1;
  logic  valid_b2;
  slot_t slot_b0;
  slot_t slot_ram;
  slot_t slot_b1;
  slot_t slot_b2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_b0 <= 1'b0;
      valid_ram <= 1'b0;
      valid_b1 <= 1'b0;
      valid_b2 <= 1'b0;
    end else begin
      valid_b0 <= issue_valid;
      valid_ram <= valid_b0;
      valid_b1 <= valid_ram;
      valid_b2 <= valid_b1;
    end
  end

  always_ff @(posedge clk) begin
    slot_b0 <= issue_slot;
    slot_ram <= slot_b0;
    slot_b1 <= slot_ram;
    slot_b2 <= slot_b1;
  end

  // Records of the held expiry's key from I1 to B2, which reach U0 within
  // the next five cycles
  assign flight_match = (issue_valid && issue_slot.source != SOURCE_CONTROL && issue_slot.key == hold_key)
                     || (valid_b0 && slot_b0.source != SOURCE_CONTROL && slot_b0.key == hold_key)
                     || (valid_ram && slot_ram.source != SOURCE_CONTROL && slot_ram.key == hold_key)
                     || (valid_b1 && slot_b1.source != SOURCE_CONTROL && slot_b1.key == hold_key)
                     || (valid_b2 && slot_b2.source != SOURCE_CONTROL && slot_b2.key == hold_key);

  // Write history, one entry per cycle
  logic        history_valid [HISTORY];
  logic [2:0]  history_bank [HISTORY];
  logic [7:0]  history_index [HISTORY];
  logic        history_way [HISTORY];
  entry_t      history_entry [HISTORY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < HISTORY; k++) begin
        history_valid[k] <= 1'b0;
      end
    end else begin
      history_valid[0] <= write_valid;
      for (int k = 1; k < HISTORY; k++) begin
        history_valid[k] <= history_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    history_bank[0] <= write_bank;
    history_index[0] <= write_index;
    history_way[0] <= write_way;
    history_entry[0] <= write_entry;
    for (int k = 1; k < HISTORY; k++) begin
      history_bank[k] <= history_bank[k-1];
      history_index[k] <= history_index[k-1];
      history_way[k] <= history_way[k-1];
      history_entry[k] <= history_entry[k-1];
    end
  end

  // B2 match against all but the newest write, newest candidate first
  logic [CANDIDATES-1:0] candidate_place;
  logic                  candidate_way [CANDIDATES];
  entry_t                candidate_entry [CANDIDATES];
  logic [CANDIDATES-1:0] candidate_select [2];
  logic [1:0]            match_valid;
  entry_t                match_entry [2];
  logic [1:0]            match_used;
  logic [1:0]            match_hit;

  always_comb begin
    candidate_place[0] = write_valid && write_bank == slot_b1.place.bank && write_index == slot_b1.place.index;
    candidate_way[0] = write_way;
    candidate_entry[0] = write_entry;
    for (int k = 0; k < HISTORY; k++) begin
      candidate_place[k+1] = history_valid[k] && history_bank[k] == slot_b1.place.bank && history_index[k] == slot_b1.place.index;
      candidate_way[k+1] = history_way[k];
      candidate_entry[k+1] = history_entry[k];
    end
  end

  logic   taken;
  entry_t chosen;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      taken = 1'b0;
      chosen = '0;
      for (int k = 0; k < CANDIDATES; k++) begin
        candidate_select[w][k] = !taken && candidate_place[k] && candidate_way[k] == 1'(w);
        taken = taken || candidate_select[w][k];
        chosen = chosen | (candidate_select[w][k] ? candidate_entry[k] : '0);
      end
      match_valid[w] = taken;
      match_entry[w] = chosen;
      match_used[w] = chosen.state != STATE_FREE;
      match_hit[w] = match_used[w] && chosen.tag == slot_b1.key[31:11];
    end
  end

  logic [1:0] forward_valid;
  logic [1:0] forward_used;
  logic [1:0] forward_hit;
  entry_t     forward_entry [2];
  logic       previous_same_set;
  logic       previous_same_tag;

  always_ff @(posedge clk) begin
    forward_valid <= match_valid;
    forward_used <= match_used;
    forward_hit <= match_hit;
    forward_entry[0] <= match_entry[0];
    forward_entry[1] <= match_entry[1];
    previous_same_set <= slot_b2.place.bank == slot_b1.place.bank && slot_b2.place.index == slot_b1.place.index;
    previous_same_tag <= slot_b2.key[31:11] == slot_b1.key[31:11];
  end

  // U0 ways: previous write, else B2 match, else SRAM
  // The previous write always carries the previous record's own tag, so its
  // hit needs only the tag compare of the two keys made at B2.
  logic       previous_used;
  logic       previous_hit;
  logic [1:0] previous_match;
  logic [1:0] way_used;
  logic [1:0] way_hit;
  entry_t     way_entry [2];

  assign previous_used = write_entry.state != STATE_FREE;
  assign previous_hit = previous_used && previous_same_tag;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      previous_match[w] = write_valid && previous_same_set && write_way == 1'(w);
      if (previous_match[w]) begin
        way_used[w] = previous_used;
        way_hit[w] = previous_hit;
        way_entry[w] = write_entry;
      end else if (forward_valid[w]) begin
        way_used[w] = forward_used[w];
        way_hit[w] = forward_hit[w];
        way_entry[w] = forward_entry[w];
      end else begin
        way_used[w] = lookup_used[w];
        way_hit[w] = lookup_hit[w];
        way_entry[w] = lookup_entry;
      end
    end
  end

  // Record class
  logic is_record;
  logic is_control;
  logic is_order;
  logic is_replay;
  logic expired;
  logic order_new;
  logic order_cancel;
  logic order_replace;
  logic report_fill;
  logic report_partial;
  logic report_cancel_ack;
  logic report_reject;
  logic reject_new;
  logic reject_cancel;
  logic reject_replace;
  logic report_known;
  logic [2:0] delta_kind;

  always_comb begin
    is_control = valid_b2 && slot_b2.source == SOURCE_CONTROL;
    is_record = valid_b2 && slot_b2.source != SOURCE_CONTROL;
    is_order = slot_b2.source == SOURCE_ORDER;
    is_replay = slot_b2.source == SOURCE_REPLAY;
    expired = slot_b2.source == SOURCE_REPLAY && slot_b2.expired;
    order_new = is_order && slot_b2.kind == ORDER_NEW;
    order_cancel = is_order && slot_b2.kind == ORDER_CANCEL;
    order_replace = is_order && slot_b2.kind == ORDER_REPLACE;
    report_fill = !is_order && slot_b2.kind == REPORT_FILL;
    report_partial = !is_order && slot_b2.kind == REPORT_PARTIAL;
    report_cancel_ack = !is_order && slot_b2.kind == REPORT_CANCEL_ACK;
    report_reject = !is_order && slot_b2.kind == REPORT_REJECT;
    reject_new = report_reject && slot_b2.rejected == REJECTED_NEW;
    reject_cancel = report_reject && slot_b2.rejected == REJECTED_CANCEL;
    reject_replace = report_reject && slot_b2.rejected == REJECTED_REPLACE;
    report_known = report_fill || report_partial || report_cancel_ack || reject_new || reject_cancel || reject_replace;

    if (is_order) begin
      delta_kind = (order_new || order_cancel || order_replace) ? slot_b2.kind[2:0] : DELTA_NONE;
    end else if (report_fill) begin
      delta_kind = DELTA_FILL;
    end else if (report_partial) begin
      delta_kind = DELTA_PARTIAL;
    end else if (report_cancel_ack) begin
      delta_kind = DELTA_CANCEL_ACK;
    end else if (report_reject) begin
      delta_kind = DELTA_REJECT;
    end else begin
      delta_kind = DELTA_NONE;
    end
  end

  // Order state
  logic        found;
  entry_t      entry;
  logic        free_way;
  logic        set_full;
  logic        cancel_pending;
  logic        sequence_equal;
  logic        sequence_below;
  logic        sequence_above;
  logic [24:0] open_left;
  logic        fill_over;
  logic        fill_short;
  logic        fill_closes;
  logic        park_full;
  logic [15:0] sequence_next;

  always_comb begin
    found = way_hit[0] || way_hit[1];
    entry = way_hit[0] ? way_entry[0] : way_entry[1];
    free_way = way_used[0];
    set_full = way_used[0] && way_used[1];
    cancel_pending = entry.state == STATE_CANCEL_PENDING;
    sequence_equal = slot_b2.sequence_number == entry.next_sequence;
    sequence_below = slot_b2.sequence_number < entry.next_sequence;
    sequence_above = !sequence_equal && !sequence_below;
    open_left = {1'b0, entry.open_quantity} - {1'b0, slot_b2.quantity};
    fill_over = open_left[24];
    fill_short = !open_left[24] && open_left[23:0] != 24'd0;
    fill_closes = !fill_short;
    park_full = 7'(park_occupancy) + 7'(park_count_up) - 7'(park_count_down) >= 7'(PARK_ENTRIES);
    sequence_next = slot_b2.sequence_number + 16'd1;
  end

  // Outcome
  logic       needs_park;
  logic       park;
  logic       write;
  logic       lookup;
  logic [3:0] code;

  always_comb begin
    needs_park = 1'b0;
    write = 1'b0;
    lookup = 1'b0;
    code = CODE_APPLIED;
    if (is_order) begin
      if (order_new) begin
        if (set_full) begin
          code = CODE_FULL_SET;
        end else if (found) begin
          code = CODE_DUPLICATE_KEY;
        end else begin
          write = 1'b1;
          lookup = 1'b1;
        end
      end else if (order_cancel || order_replace) begin
        if (!found) begin
          code = CODE_UNKNOWN_ORDER;
        end else if (cancel_pending) begin
          code = CODE_BAD_STATE;
        end else begin
          write = 1'b1;
        end
      end else begin
        code = CODE_BAD_KIND;
      end
    end else begin
      if (!found) begin
        needs_park = !expired;
        code = expired ? CODE_STALE : CODE_OVERFLOW;
      end else if (sequence_below) begin
        code = CODE_DUPLICATE;
      end else if (sequence_above && !expired) begin
        needs_park = 1'b1;
        code = CODE_OVERFLOW;
      end else begin
        write = 1'b1;
        lookup = 1'b1;
        if (sequence_above) begin
          code = CODE_GAP;
        end else if ((report_fill || report_partial) && fill_over) begin
          code = CODE_OVERFILL;
        end else if (report_fill && fill_short) begin
          code = CODE_SHORT_FILL;
        end else if (reject_cancel && !cancel_pending) begin
          code = CODE_BAD_STATE;
        end else if (!report_known) begin
          code = CODE_BAD_KIND;
        end
      end
    end
    park = needs_park && (is_replay || !park_full);
  end

  // Entry to write back
  entry_t entry_next;

  always_comb begin
    entry_next = entry;
    if (order_new) begin
      entry_next.tag = slot_b2.key[31:11];
      entry_next.account = slot_b2.account;
      entry_next.side = slot_b2.side;
      entry_next.price = slot_b2.price;
      entry_next.open_quantity = slot_b2.quantity;
      entry_next.filled_quantity = 24'd0;
      entry_next.next_sequence = 16'd1;
      entry_next.state = STATE_OPEN;
    end else if (order_cancel) begin
      entry_next.state = STATE_CANCEL_PENDING;
    end else if (order_replace) begin
      entry_next.price = slot_b2.price;
      entry_next.open_quantity = slot_b2.quantity;
    end else if (!is_order) begin
      entry_next.next_sequence = sequence_next;
      if (report_fill || report_partial) begin
        entry_next.filled_quantity = entry.filled_quantity + slot_b2.quantity;
        entry_next.open_quantity = fill_over ? 24'd0 : open_left[23:0];
      end
      if (report_fill || (report_partial && fill_closes) || report_cancel_ack || reject_new) begin
        entry_next.state = STATE_FREE;
      end
      if (reject_cancel) begin
        entry_next.state = STATE_OPEN;
      end
      if (reject_replace) begin
        entry_next.price = slot_b2.price;
        entry_next.open_quantity = slot_b2.quantity;
      end
    end
  end

  // Lane operands. Fills release reserved notional on lane A and add filled
  // notional from lane B; every other record gives reserved A minus B, so a
  // release alone goes on lane B with lane A at zero.
  logic [31:0] a_price;
  logic [23:0] a_quantity;
  logic [31:0] b_price;
  logic [23:0] b_quantity;

  always_comb begin
    a_price = slot_b2.price;
    a_quantity = 24'd0;
    b_price = entry.price;
    b_quantity = 24'd0;
    if (order_new || order_replace || reject_replace) begin
      a_quantity = slot_b2.quantity;
    end
    if (order_replace || reject_replace || report_cancel_ack || reject_new) begin
      b_quantity = entry.open_quantity;
    end
    if (report_fill || report_partial) begin
      a_price = entry.price;
      a_quantity = (report_fill || fill_over) ? entry.open_quantity : slot_b2.quantity;
      b_price = slot_b2.price;
      b_quantity = slot_b2.quantity;
    end
  end

  // Word fields. A control slot carries its total select in filled bit 0.
  delta_record_t word_next;

  always_comb begin
    word_next = '0;
    word_next.code = code;
    word_next.kind = delta_kind;
    if (is_control || order_new) begin
      word_next.account = slot_b2.account;
      word_next.side = slot_b2.side;
    end else if (found) begin
      word_next.account = entry.account;
      word_next.side = entry.side;
    end
    if (is_control) begin
      word_next.filled[0] = slot_b2.control_filled;
    end else begin
      word_next.filled[31:0] = slot_b2.key;
      word_next.filled[47:32] = is_order ? 16'd0 : slot_b2.sequence_number;
    end
  end

  // U0 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      nowrite_valid <= 1'b0;
      park_return <= 1'b0;
      park_insert_valid <= 1'b0;
      park_lookup_valid <= 1'b0;
      park_count_up <= 1'b0;
      park_count_down <= 1'b0;
      product_valid <= 1'b0;
      product_control <= 1'b0;
    end else begin
      write_valid <= is_record && write;
      nowrite_valid <= is_record && !write;
      park_return <= is_record && park;
      park_insert_valid <= is_record && park;
      park_lookup_valid <= is_record && lookup;
      park_count_up <= is_record && park && !is_replay;
      park_count_down <= is_record && is_replay && !park;
      product_valid <= is_record && !park;
      product_control <= is_control;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= slot_b2.place.bank;
    write_index <= slot_b2.place.index;
    write_way <= found ? !way_hit[0] : free_way;
    write_entry <= entry_next;
    nowrite_bank <= slot_b2.place.bank;
    park_insert.rejected <= slot_b2.rejected;
    park_insert.kind <= slot_b2.kind;
    park_insert.sequence_number <= slot_b2.sequence_number;
    park_insert.quantity <= slot_b2.quantity;
    park_insert.price <= slot_b2.price;
    park_insert.key <= slot_b2.key;
    park_lookup_key <= slot_b2.key;
    park_lookup_sequence <= order_new ? 16'd1 : sequence_next;
    lane_a_price <= a_price;
    lane_a_quantity <= a_quantity;
    lane_b_price <= b_price;
    lane_b_quantity <= b_quantity;
    product_word <= word_next;
  end

endmodule
