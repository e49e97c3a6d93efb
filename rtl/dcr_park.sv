// Parking buffer. Reports that arrive ahead of their sequence or their order
// wait here. A lookup from U0 marks every entry with its key and sequence,
// and marked entries are offered one at a time to the arbiter as replays. An
// entry that waits PARK_AGE cycles unmarked starts an expiry search, which
// offers the lowest parked sequence of its key as an expired replay. Offers
// and expiry searches take the entries in turn, so none waits without bound.
// The expired replay issues only when no record of its key is in flight, and
// a lower report of the key that parks before then takes its place.
module dcr_park
  import dcr_pkg::*;
#(
  parameter int PARK_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] park_age,

  // from U0
  input  logic        insert_valid,
  input  parked_t     insert,
  input  logic        lookup_valid,
  input  logic [31:0] lookup_key,
  input  logic [15:0] lookup_sequence,

  // to the arbiter
  output logic        replay_valid,
  output slot_t       replay_slot,
  input  logic        replay_pop,

  // stream heads, and records of the held key between issue and U0
  input  logic        order_pop,
  input  logic [31:0] order_key,
  input  logic        report_pop,
  input  logic [31:0] report_key,
  input  logic        flight_match,
  output logic [31:0] hold_key,
  output logic        order_wait,
  output logic        report_wait,

  // count of taken entries, from U0
  input  logic        count_up,
  input  logic        count_down,

  output logic [5:0]  occupancy
);

  // Expiry search states
  localparam logic [1:0] EXPIRY_IDLE = 2'd0;
  localparam logic [1:0] EXPIRY_MATCH = 2'd1;
  localparam logic [1:0] EXPIRY_NARROW = 2'd2;
  localparam logic [1:0] EXPIRY_PICK = 2'd3;

  logic [PARK_ENTRIES-1:0] entry_valid;
  logic [PARK_ENTRIES-1:0] entry_marked;
  logic [PARK_ENTRIES-1:0] entry_expired;
  logic [PARK_ENTRIES-1:0] entry_aged;
  logic [PARK_ENTRIES-1:0] entry_clk;
  parked_t entry_report [PARK_ENTRIES];
  logic [31:0] entry_key [PARK_ENTRIES];
  logic [15:0] entry_sequence [PARK_ENTRIES];
  logic [15:0] entry_stamp [PARK_ENTRIES];

  logic [15:0] now;
  logic [PARK_ENTRIES-1:0] store;
  logic [PARK_ENTRIES-1:0] hit;
  logic [PARK_ENTRIES-1:0] due;
  logic [PARK_ENTRIES-1:0] pending;
  logic [PARK_ENTRIES-1:0] offer;
  logic [PARK_ENTRIES-1:0] freed;
  logic [PARK_ENTRIES-1:0] expire;

  // Lowest set bit, one-hot
  function automatic logic [PARK_ENTRIES-1:0] lowest(input logic [PARK_ENTRIES-1:0] bits);
    logic [PARK_ENTRIES-1:0] below;
    below = '0;
    for (int i = 1; i < PARK_ENTRIES; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    lowest = bits & ~below;
  endfunction

  // First set bit after the one-hot turn, wrapping round
  function automatic logic [PARK_ENTRIES-1:0] next_in_turn(input logic [PARK_ENTRIES-1:0] bits,
                                                           input logic [PARK_ENTRIES-1:0] turn);
    logic [PARK_ENTRIES-1:0] after;
    logic [PARK_ENTRIES-1:0] later;
    after = '0;
    for (int i = 1; i < PARK_ENTRIES; i++) begin
      after[i] = after[i-1] | turn[i-1];
    end
    later = lowest(bits & after);
    next_in_turn = later != '0 ? later : lowest(bits);
  endfunction

  // Insert into the lowest free entry
  assign store = insert_valid ? lowest(~entry_valid) : '0;

  // Entry data on gated clocks
  for (genvar i = 0; i < PARK_ENTRIES; i++) begin : g_entry
    dcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (store[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    parked_t     report;
    logic [15:0] stamp;

    always_ff @(posedge entry_clk[i]) begin
      report <= insert;
      stamp <= now;
    end

    assign entry_report[i] = report;
    assign entry_key[i] = report.key;
    assign entry_sequence[i] = report.sequence_number;
    assign entry_stamp[i] = stamp;
  end

  // Lookup
  // An insert and a lookup presented together come from one record, which
  // either parks or applies, so a lookup never needs the insert of its own
  // cycle: the report parked one record earlier is stored by then.
  always_comb begin
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      hit[i] = lookup_valid && entry_valid[i] && entry_key[i] == lookup_key && entry_sequence[i] == lookup_sequence;
    end
  end

  // Age
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 16'd0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // The age difference wraps 65,536 cycles after the insert, so an entry
  // stays aged once it has reached PARK_AGE, until it is stored again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_aged <= '0;
    end else begin
      for (int i = 0; i < PARK_ENTRIES; i++) begin
        entry_aged[i] <= !store[i] && (entry_aged[i] || (now - entry_stamp[i]) >= park_age);
      end
    end
  end

  assign pending = entry_marked | entry_expired;
  assign due = entry_valid & ~pending & entry_aged;

  // Replay offer, held until the arbiter takes it
  logic [PARK_ENTRIES-1:0] offer_next;
  logic [PARK_ENTRIES-1:0] offer_turn;
  logic offer_load;
  parked_t offer_report;
  logic offer_expired;
  slot_t offer_slot;
  logic offer_valid;
  logic [PARK_ENTRIES-1:0] held;
  logic hold_valid;
  logic hold_touch;
  logic held_hit;
  logic swap;
  logic withdraw;

  assign offer_load = !offer_valid || replay_pop;
  assign offer_next = next_in_turn(entry_valid & pending & ~offer & ~(hold_touch ? held : '0), offer_turn);
  assign freed = replay_pop ? offer : '0;
  assign withdraw = (swap || held_hit) && (offer & held) != '0;

  always_comb begin
    offer_report = '0;
    offer_expired = 1'b0;
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      offer_report = offer_report | (offer_next[i] ? entry_report[i] : '0);
      offer_expired = offer_expired | (offer_next[i] && entry_expired[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer <= '0;
    end else if (offer_load) begin
      offer_valid <= offer_next != '0;
      offer <= offer_next;
    end else if (withdraw) begin
      offer_valid <= 1'b0;
      offer <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_turn <= '0;
    end else if (offer_load && offer_next != '0) begin
      offer_turn <= offer_next;
    end
  end

  always_comb begin
    offer_slot = '0;
    offer_slot.source = SOURCE_REPLAY;
    offer_slot.expired = offer_expired;
    offer_slot.kind = offer_report.kind;
    offer_slot.rejected = offer_report.rejected;
    offer_slot.key = offer_report.key;
    offer_slot.price = offer_report.price;
    offer_slot.quantity = offer_report.quantity;
    offer_slot.sequence_number = offer_report.sequence_number;
    offer_slot.place = key_place(offer_report.key);
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      replay_slot <= offer_slot;
    end
  end

  // Expiry search. The source entry's key selects the candidates, and the
  // sequence bits are narrowed from the top, one bit a cycle, so the lowest
  // sequence remains. Candidates that leave meanwhile drop out.
  logic [1:0] expiry_state;
  logic [PARK_ENTRIES-1:0] expiry_source;
  logic [PARK_ENTRIES-1:0] candidate;
  logic [PARK_ENTRIES-1:0] candidate_live;
  logic [PARK_ENTRIES-1:0] candidate_zero;
  logic [PARK_ENTRIES-1:0] winner;
  logic [3:0] expiry_bit;
  logic [31:0] expiry_key;
  logic expiry_restart;

  always_comb begin
    expiry_key = '0;
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      expiry_key = expiry_key | (expiry_source[i] ? entry_key[i] : 32'd0);
    end
    candidate_live = candidate & entry_valid;
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      candidate_zero[i] = candidate_live[i] && !entry_sequence[i][expiry_bit];
    end
    winner = lowest(candidate_live);
  end

  // A report of the same key parked during the search restarts it, so that
  // a lower sequence that arrives late is not passed over. The pick waits
  // while an earlier expiry is held.
  assign expiry_restart = insert_valid && insert.key == expiry_key;
  assign expire = (expiry_state == EXPIRY_PICK && !expiry_restart && !hold_valid && (expiry_source & due) != '0) ? winner & ~pending & ~hit : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expiry_state <= EXPIRY_IDLE;
    end else if (expiry_state != EXPIRY_IDLE && expiry_restart) begin
      expiry_state <= EXPIRY_MATCH;
    end else begin
      case (expiry_state)
        EXPIRY_IDLE: begin
          if (due != '0) begin
            expiry_state <= EXPIRY_MATCH;
          end
        end
        EXPIRY_MATCH: begin
          expiry_state <= EXPIRY_NARROW;
        end
        EXPIRY_NARROW: begin
          if (expiry_bit == 4'd0) begin
            expiry_state <= EXPIRY_PICK;
          end
        end
        default: begin
          if (!hold_valid) begin
            expiry_state <= EXPIRY_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expiry_source <= '0;
    end else if (expiry_state == EXPIRY_IDLE && due != '0) begin
      expiry_source <= next_in_turn(due, expiry_source);
    end
  end

  always_ff @(posedge clk) begin
    case (expiry_state)
      EXPIRY_MATCH: begin
        for (int i = 0; i < PARK_ENTRIES; i++) begin
          candidate[i] <= entry_valid[i] && entry_key[i] == expiry_key;
        end
        expiry_bit <= 4'd15;
      end
      EXPIRY_NARROW: begin
        candidate <= candidate_zero != '0 ? candidate_zero : candidate_live;
        expiry_bit <= expiry_bit - 4'd1;
      end
      EXPIRY_PICK: begin
        candidate <= candidate_live;
      end
      default: begin
      end
    endcase
  end

  // Held expiry. A record issued before the expired replay is decided at U0
  // up to six cycles later, and only then parks. The replay is therefore held
  // while a record of its key is in flight, and records of that key wait in
  // their streams once it is offered. A lower report of the key that parks
  // meanwhile becomes the expired entry in its place, and a lookup that
  // matches the entry meanwhile makes it a plain replay.
  logic key_in_flight;
  logic [15:0] held_sequence;

  assign hold_valid = held != '0;

  always_comb begin
    held_sequence = '0;
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      held_sequence = held_sequence | (held[i] ? entry_sequence[i] : 16'd0);
    end
  end

  assign hold_touch = hold_valid && ((insert_valid && insert.key == hold_key) || (lookup_valid && lookup_key == hold_key));
  assign held_hit = (hit & held) != '0;
  assign swap = hold_valid && insert_valid && insert.key == hold_key && insert.sequence_number < held_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else if (swap) begin
      held <= store;
    end else begin
      held <= (held & ~freed & ~hit) | expire;
    end
  end

  always_ff @(posedge clk) begin
    if (expire != '0) begin
      hold_key <= expiry_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_in_flight <= 1'b0;
    end else begin
      key_in_flight <= flight_match
                    || (order_pop && order_key == hold_key)
                    || (report_pop && report_key == hold_key)
                    || (replay_pop && replay_slot.key == hold_key);
    end
  end

  assign replay_valid = offer_valid && !(replay_slot.expired && key_in_flight);
  assign order_wait = offer_valid && replay_slot.expired && order_key == hold_key;
  assign report_wait = offer_valid && replay_slot.expired && report_key == hold_key;

  // Entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_marked <= '0;
      entry_expired <= '0;
    end else begin
      entry_valid <= (entry_valid & ~freed) | store;
      entry_marked <= (entry_marked | hit) & ~freed & ~store;
      entry_expired <= ((entry_expired | expire) & ~freed & ~store & ~hit & ~(swap ? held : '0)) | (swap ? store : '0);
    end
  end

  // Taken entries. A replay keeps its entry counted until U0 has decided
  // it, so that records issued ahead of it still see the buffer full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 6'd0;
    end else begin
      occupancy <= occupancy + 6'(count_up) - 6'(count_down);
    end
  end

endmodule
