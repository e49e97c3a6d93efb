// Output FIFO of delta words. The head word sits in the output register that
// drives delta_data, and the other words wait in a store behind it, so the
// FIFO holds OUTPUT_WORDS words in all. The output credits at the arbiter
// keep it from overflowing.
module dcr_output
  import dcr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          word_valid,
  input  delta_record_t word,

  output logic [127:0]  delta_data,
  output logic          delta_valid,
  input  logic          delta_ready,
  output logic          word_popped,
  output logic          mismatch_popped,
  output logic          overflow_entered
);

  localparam int STORE_WORDS = OUTPUT_WORDS - 1;

  delta_record_t store_word [STORE_WORDS];
  logic [STORE_WORDS-1:0] store_load;
  logic [STORE_WORDS-1:0] store_clk;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] store_count;
  logic store_empty;
  logic store_write;
  logic store_read;
  logic pop;
  logic head_free;
  logic head_load;
  logic head_clk;

  // Flow control
  assign pop = delta_valid & delta_ready;
  assign head_free = !delta_valid | pop;
  assign store_empty = store_count == 4'd0;
  assign store_read = head_free & !store_empty;
  assign store_write = word_valid & !(head_free & store_empty);
  assign head_load = head_free & (word_valid | !store_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      word_popped <= 1'b0;
      mismatch_popped <= 1'b0;
      overflow_entered <= 1'b0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      store_count <= 4'd0;
    end else begin
      if (head_free) begin
        delta_valid <= word_valid | !store_empty;
      end
      word_popped <= pop;
      mismatch_popped <= pop && delta_data[127:124] != CODE_APPLIED;
      overflow_entered <= word_valid && word.code == CODE_OVERFLOW;
      if (store_write) begin
        write_pointer <= write_pointer == 4'(STORE_WORDS - 1) ? 4'd0 : write_pointer + 4'd1;
      end
      if (store_read) begin
        read_pointer <= read_pointer == 4'(STORE_WORDS - 1) ? 4'd0 : read_pointer + 4'd1;
      end
      store_count <= store_count + 4'(store_write) - 4'(store_read);
    end
  end

  // Store words
  always_comb begin
    for (int i = 0; i < STORE_WORDS; i++) begin
      store_load[i] = store_write && write_pointer == 4'(i);
    end
  end

  for (genvar i = 0; i < STORE_WORDS; i++) begin : g_word
    delta_record_t data;

    dcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_load[i]),
      .test_enable (scan_en),
      .gated_clk   (store_clk[i])
    );

    always_ff @(posedge store_clk[i]) begin
      data <= word;
    end

    assign store_word[i] = data;
  end

  // Output register
  dcr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (store_empty) begin
      delta_data <= word;
    end else begin
      delta_data <= store_word[read_pointer];
    end
  end

endmodule
