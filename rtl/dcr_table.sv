// Open-order table: eight banks and the join of their lookup results (B2)
module dcr_table
  import dcr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       issue_valid,
  input  slot_t      issue_slot,

  input  logic       write_valid,
  input  logic [2:0] write_bank,
  input  logic [7:0] write_index,
  input  logic       write_way,
  input  entry_t     write_entry,

  input  logic       sweep_active,
  input  logic [7:0] sweep_index,

  output logic       lookup_valid,
  output logic [1:0] lookup_hit,
  output logic [1:0] lookup_used,
  output logic       lookup_way,
  output entry_t     lookup_entry,
  output logic [7:0] drain
);

  logic       bank_valid [BANKS];
  logic [1:0] bank_hit [BANKS];
  logic [1:0] bank_used [BANKS];
  entry_t     bank_entry [BANKS];
  logic       record_issued;
  logic       join_valid;
  logic [1:0] join_hit;
  logic [1:0] join_used;
  entry_t     join_entry;

  assign record_issued = issue_valid && issue_slot.source != SOURCE_CONTROL;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    dcr_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .request_valid (record_issued && issue_slot.place.bank == 3'(b)),
      .request_index (issue_slot.place.index),
      .request_tag   (issue_slot.place.tag),
      .write_valid   (write_valid && write_bank == 3'(b)),
      .write_index   (write_index),
      .write_way     (write_way),
      .write_entry   (write_entry),
      .sweep_active  (sweep_active),
      .sweep_index   (sweep_index),
      .result_valid  (bank_valid[b]),
      .result_hit    (bank_hit[b]),
      .result_used   (bank_used[b]),
      .result_entry  (bank_entry[b]),
      .drain         (drain[b])
    );
  end

  // B2 join, at most one bank holds a result
  always_comb begin
    join_valid = 1'b0;
    join_hit = 2'b00;
    join_used = 2'b00;
    join_entry = '0;
    for (int b = 0; b < BANKS; b++) begin
      join_valid = join_valid | bank_valid[b];
      join_hit = join_hit | bank_hit[b];
      join_used = join_used | bank_used[b];
      join_entry = join_entry | bank_entry[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_hit <= 2'b00;
      lookup_used <= 2'b00;
    end else begin
      lookup_valid <= join_valid;
      lookup_hit <= join_hit;
      lookup_used <= join_used;
    end
  end

  always_ff @(posedge clk) begin
    lookup_entry <= join_entry;
  end

  // The entry given is the hit way's, else way 0's
  assign lookup_way = lookup_hit[1];

endmodule
