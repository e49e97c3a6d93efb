// Issue stage I1. Each cycle at most one slot is issued: a replay first,
// then a control slot, then the order and report streams in turn. A record
// slot needs an output credit and a write credit of its bank and takes both
// at issue; the credits come back as registered pulses, several per cycle.
module dcr_arbiter
  import dcr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_ready,

  input  logic       order_valid,
  input  slot_t      order_slot,
  input  logic       order_wait,
  output logic       order_pop,
  input  logic       report_valid,
  input  slot_t      report_slot,
  input  logic       report_wait,
  output logic       report_pop,
  input  logic       replay_valid,
  input  slot_t      replay_slot,
  output logic       replay_pop,
  input  logic       control_valid,
  input  slot_t      control_slot,
  output logic       control_pop,

  input  logic [7:0] drain,
  input  logic       nowrite_valid,
  input  logic [2:0] nowrite_bank,
  input  logic       word_popped,
  input  logic       park_return,

  output logic       issue_valid,
  output slot_t      issue_slot,
  output logic       replay_issued,
  output logic       expired_issued
);

  logic [1:0] bank_credit [BANKS];
  logic [7:0] bank_open;
  logic [4:0] output_credit;
  logic output_open;
  logic report_turn;
  logic replay_ok;
  logic order_ok;
  logic report_ok;
  logic streams_free;
  logic take;
  logic [2:0] take_bank;

  // Credits available
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b] = bank_credit[b] != 2'd0;
    end
  end

  assign output_open = output_credit != 5'd0;

  // Candidates
  assign replay_ok = core_ready & replay_valid & output_open & bank_open[replay_slot.place.bank];
  assign order_ok = core_ready & order_valid & !order_wait & output_open & bank_open[order_slot.place.bank];
  assign report_ok = core_ready & report_valid & !report_wait & output_open & bank_open[report_slot.place.bank];

  // Grant
  assign replay_pop = replay_ok;
  assign control_pop = core_ready & control_valid & !replay_ok;
  assign streams_free = !replay_ok & !(control_valid & core_ready);
  assign order_pop = streams_free & order_ok & (!report_ok | !report_turn);
  assign report_pop = streams_free & report_ok & (!order_ok | report_turn);

  assign take = replay_pop | order_pop | report_pop;

  always_comb begin
    if (replay_pop) begin
      take_bank = replay_slot.place.bank;
    end else if (order_pop) begin
      take_bank = order_slot.place.bank;
    end else begin
      take_bank = report_slot.place.bank;
    end
  end

  // Credit counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_credit <= 5'(OUTPUT_WORDS);
      for (int b = 0; b < BANKS; b++) begin
        bank_credit[b] <= 2'(BANK_CREDITS);
      end
    end else begin
      output_credit <= output_credit + 5'(word_popped) + 5'(park_return) - 5'(take);
      for (int b = 0; b < BANKS; b++) begin
        bank_credit[b] <= bank_credit[b]
                        + 2'(drain[b])
                        + 2'(nowrite_valid && nowrite_bank == 3'(b))
                        - 2'(take && take_bank == 3'(b));
      end
    end
  end

  // Round robin between the streams
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_turn <= 1'b0;
    end else if (order_pop) begin
      report_turn <= 1'b1;
    end else if (report_pop) begin
      report_turn <= 1'b0;
    end
  end

  // I1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      replay_issued <= 1'b0;
      expired_issued <= 1'b0;
    end else begin
      issue_valid <= take | control_pop;
      replay_issued <= replay_pop;
      expired_issued <= replay_pop & replay_slot.expired;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_pop) begin
      issue_slot <= replay_slot;
    end else if (control_pop) begin
      issue_slot <= control_slot;
    end else if (order_pop) begin
      issue_slot <= order_slot;
    end else begin
      issue_slot <= report_slot;
    end
  end

endmodule
