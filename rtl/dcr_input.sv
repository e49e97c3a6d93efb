// Input stream register with a two-entry skid and the key hash. The ready
// output comes straight from a register, so a record taken while the head is
// held goes into the skid entry, and ready stays low until the skid empties.
module dcr_input
  import dcr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   source,
  input  logic         core_ready,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic         ready,
  output logic         taken,
  output logic         head_valid,
  output slot_t        head_slot,
  input  logic         head_pop
);

  order_record_t order_record;
  report_record_t report_record;
  slot_t in_slot;
  slot_t skid_slot;
  logic skid_valid;
  logic accept;
  logic head_free;

  // Record to slot
  assign order_record = order_record_t'(in_data);
  assign report_record = report_record_t'(in_data);

  always_comb begin
    in_slot = '0;
    in_slot.source = source;
    in_slot.key = order_record.key;
    in_slot.price = order_record.price;
    in_slot.quantity = order_record.quantity;
    in_slot.place = key_place(order_record.key);
    if (source == SOURCE_REPORT) begin
      in_slot.kind = report_record.kind;
      in_slot.rejected = report_record.rejected;
      in_slot.sequence_number = report_record.sequence_number;
    end else begin
      in_slot.kind = order_record.kind;
      in_slot.account = order_record.account;
      in_slot.side = order_record.side;
    end
  end

  // Skid control
  assign accept = in_valid & ready & core_ready;
  assign head_free = !head_valid | head_pop;
  assign skid_valid = !ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      ready <= 1'b1;
      taken <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
        ready <= 1'b1;
      end else if (accept) begin
        ready <= 1'b0;
      end
      taken <= accept;
    end
  end

  // Slot registers
  always_ff @(posedge clk) begin
    if (head_free && (skid_valid || accept)) begin
      if (skid_valid) begin
        head_slot <= skid_slot;
      end else begin
        head_slot <= in_slot;
      end
    end
    if (accept) begin
      skid_slot <= in_slot;
    end
  end

endmodule
