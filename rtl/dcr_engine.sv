// Drop-copy reconciliation engine
module dcr_engine
  import dcr_pkg::*;
#(
  parameter int PARK_ENTRIES = 8
) (
  // clocks and resets
  input  logic         clk,
  input  logic         clk_ctl,
  input  logic         rst_n,
  input  logic         rst_ctl_n,

  // order events
  input  logic [127:0] order_data,
  input  logic         order_valid,
  output logic         order_ready,

  // execution reports
  input  logic [127:0] report_data,
  input  logic         report_valid,
  output logic         report_ready,

  // deltas to the risk gate
  output logic [127:0] delta_data,
  output logic         delta_valid,
  input  logic         delta_ready,

  // AXI4-Lite slave on clk_ctl
  input  logic [12:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [12:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Reset sweep
  logic sweep_active;
  logic [7:0] sweep_index;
  logic core_ready;

  // Input streams
  logic order_stream_ready;
  logic order_taken;
  logic order_head_valid;
  slot_t order_head_slot;
  logic order_pop;
  logic report_stream_ready;
  logic report_taken;
  logic report_head_valid;
  slot_t report_head_slot;
  logic report_pop;

  // Issue
  logic replay_valid;
  slot_t replay_slot;
  logic replay_pop;
  logic control_valid;
  slot_t control_slot;
  logic control_pop;
  logic issue_valid;
  slot_t issue_slot;
  logic replay_issued;
  logic expired_issued;

  // Credit returns
  logic [7:0] drain;
  logic nowrite_valid;
  logic [2:0] nowrite_bank;
  logic word_popped;
  logic park_return;

  // Order table
  logic lookup_valid;
  logic [1:0] lookup_hit;
  logic [1:0] lookup_used;
  logic lookup_way;
  entry_t lookup_entry;
  logic write_valid;
  logic [2:0] write_bank;
  logic [7:0] write_index;
  logic write_way;
  entry_t write_entry;

  // Parking buffer
  logic park_insert_valid;
  parked_t park_insert;
  logic park_lookup_valid;
  logic [31:0] park_lookup_key;
  logic [15:0] park_lookup_sequence;
  logic park_count_up;
  logic park_count_down;
  logic [5:0] park_occupancy;
  logic [15:0] park_age;
  logic [31:0] hold_key;
  logic flight_match;
  logic order_wait;
  logic report_wait;

  // Multiplier and exposure store
  logic product_valid;
  logic [31:0] lane_a_price;
  logic [23:0] lane_a_quantity;
  logic [31:0] lane_b_price;
  logic [23:0] lane_b_quantity;
  delta_record_t product_word;
  logic product_control;
  logic m0_valid;
  logic [6:0] m0_account;
  logic m0_side;
  logic m1_valid;
  logic m1_control;
  logic m1_control_filled;
  logic signed [56:0] m1_reserved;
  logic [55:0] m1_filled;
  delta_record_t m1_word;
  logic word_valid;
  delta_record_t word;
  logic readback_valid;
  logic [63:0] readback_value;

  // Output
  logic output_valid;
  logic mismatch_popped;
  logic overflow_entered;

  // Control handshake
  logic request;
  logic request_write;
  logic [12:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic acknowledge;
  logic response_error;
  logic [31:0] response_data;
  logic [31:0] response_high;
  logic busy;

  // Port gating
  // Each ready output also falls with its own reset input, because the
  // registered ready is still high in the first cycle of a synchronous reset.
  // delta_valid is not gated: a word offered in that cycle was complete
  // before the reset, and rst_n has no time to cross the die to its pin.
  assign order_ready = order_stream_ready & rst_n & core_ready;
  assign report_ready = report_stream_ready & rst_n & core_ready;
  assign delta_valid = output_valid;
  assign scan_out = 16'd0;

  dcr_init u_init (
    .clk          (clk),
    .rst_n        (rst_n),
    .sweep_active (sweep_active),
    .sweep_index  (sweep_index),
    .core_ready   (core_ready)
  );

  dcr_input u_order_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .source     (SOURCE_ORDER),
    .core_ready (core_ready),
    .in_data    (order_data),
    .in_valid   (order_valid),
    .ready      (order_stream_ready),
    .taken      (order_taken),
    .head_valid (order_head_valid),
    .head_slot  (order_head_slot),
    .head_pop   (order_pop)
  );

  dcr_input u_report_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .source     (SOURCE_REPORT),
    .core_ready (core_ready),
    .in_data    (report_data),
    .in_valid   (report_valid),
    .ready      (report_stream_ready),
    .taken      (report_taken),
    .head_valid (report_head_valid),
    .head_slot  (report_head_slot),
    .head_pop   (report_pop)
  );

  dcr_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_ready     (core_ready),
    .order_valid    (order_head_valid),
    .order_slot     (order_head_slot),
    .order_wait     (order_wait),
    .order_pop      (order_pop),
    .report_valid   (report_head_valid),
    .report_slot    (report_head_slot),
    .report_wait    (report_wait),
    .report_pop     (report_pop),
    .replay_valid   (replay_valid),
    .replay_slot    (replay_slot),
    .replay_pop     (replay_pop),
    .control_valid  (control_valid),
    .control_slot   (control_slot),
    .control_pop    (control_pop),
    .drain          (drain),
    .nowrite_valid  (nowrite_valid),
    .nowrite_bank   (nowrite_bank),
    .word_popped    (word_popped),
    .park_return    (park_return),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .replay_issued  (replay_issued),
    .expired_issued (expired_issued)
  );

  dcr_table u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_slot   (issue_slot),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_index  (write_index),
    .write_way    (write_way),
    .write_entry  (write_entry),
    .sweep_active (sweep_active),
    .sweep_index  (sweep_index),
    .lookup_valid (lookup_valid),
    .lookup_hit   (lookup_hit),
    .lookup_used  (lookup_used),
    .lookup_way   (lookup_way),
    .lookup_entry (lookup_entry),
    .drain        (drain)
  );

  dcr_update #(
    .PARK_ENTRIES (PARK_ENTRIES)
  ) u_update (
    .clk                  (clk),
    .rst_n                (rst_n),
    .issue_valid          (issue_valid),
    .issue_slot           (issue_slot),
    .lookup_valid         (lookup_valid),
    .lookup_hit           (lookup_hit),
    .lookup_used          (lookup_used),
    .lookup_way           (lookup_way),
    .lookup_entry         (lookup_entry),
    .write_valid          (write_valid),
    .write_bank           (write_bank),
    .write_index          (write_index),
    .write_way            (write_way),
    .write_entry          (write_entry),
    .nowrite_valid        (nowrite_valid),
    .nowrite_bank         (nowrite_bank),
    .park_return          (park_return),
    .park_insert_valid    (park_insert_valid),
    .park_insert          (park_insert),
    .park_lookup_valid    (park_lookup_valid),
    .park_lookup_key      (park_lookup_key),
    .park_lookup_sequence (park_lookup_sequence),
    .park_count_up        (park_count_up),
    .park_count_down      (park_count_down),
    .park_occupancy       (park_occupancy),
    .hold_key             (hold_key),
    .flight_match         (flight_match),
    .product_valid        (product_valid),
    .product_control      (product_control),
    .lane_a_price         (lane_a_price),
    .lane_a_quantity      (lane_a_quantity),
    .lane_b_price         (lane_b_price),
    .lane_b_quantity      (lane_b_quantity),
    .product_word         (product_word)
  );

  dcr_multiplier u_multiplier (
    .clk               (clk),
    .rst_n             (rst_n),
    .product_valid     (product_valid),
    .product_control   (product_control),
    .lane_a_price      (lane_a_price),
    .lane_a_quantity   (lane_a_quantity),
    .lane_b_price      (lane_b_price),
    .lane_b_quantity   (lane_b_quantity),
    .product_word      (product_word),
    .m0_valid          (m0_valid),
    .m0_account        (m0_account),
    .m0_side           (m0_side),
    .m1_valid          (m1_valid),
    .m1_control        (m1_control),
    .m1_control_filled (m1_control_filled),
    .m1_reserved       (m1_reserved),
    .m1_filled         (m1_filled),
    .m1_word           (m1_word)
  );

  dcr_exposure u_exposure (
    .clk               (clk),
    .rst_n             (rst_n),
    .sweep_active      (sweep_active),
    .sweep_index       (sweep_index),
    .m0_valid          (m0_valid),
    .m0_account        (m0_account),
    .m0_side           (m0_side),
    .m1_valid          (m1_valid),
    .m1_control        (m1_control),
    .m1_control_filled (m1_control_filled),
    .m1_reserved       (m1_reserved),
    .m1_filled         (m1_filled),
    .m1_word           (m1_word),
    .word_valid        (word_valid),
    .word              (word),
    .readback_valid    (readback_valid),
    .readback_value    (readback_value)
  );

  dcr_park #(
    .PARK_ENTRIES (PARK_ENTRIES)
  ) u_park (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .park_age          (park_age),
    .insert_valid      (park_insert_valid),
    .insert            (park_insert),
    .lookup_valid      (park_lookup_valid),
    .lookup_key        (park_lookup_key),
    .lookup_sequence   (park_lookup_sequence),
    .replay_valid      (replay_valid),
    .replay_slot       (replay_slot),
    .replay_pop        (replay_pop),
    .order_pop         (order_pop),
    .order_key         (order_head_slot.key),
    .report_pop        (report_pop),
    .report_key        (report_head_slot.key),
    .flight_match      (flight_match),
    .hold_key          (hold_key),
    .order_wait        (order_wait),
    .report_wait       (report_wait),
    .count_up          (park_count_up),
    .count_down        (park_count_down),
    .occupancy         (park_occupancy)
  );

  dcr_output u_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word             (word),
    .delta_data       (delta_data),
    .delta_valid      (output_valid),
    .delta_ready      (delta_ready),
    .word_popped      (word_popped),
    .mismatch_popped  (mismatch_popped),
    .overflow_entered (overflow_entered)
  );

  dcr_control u_control (
    .clk_ctl         (clk_ctl),
    .rst_ctl_n       (rst_ctl_n),
    .scan_en         (scan_en),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .core_ready      (core_ready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data),
    .response_high   (response_high),
    .busy            (busy)
  );

  dcr_control_core u_control_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data),
    .response_high   (response_high),
    .busy            (busy),
    .control_valid   (control_valid),
    .control_slot    (control_slot),
    .control_pop     (control_pop),
    .readback_valid  (readback_valid),
    .readback_value  (readback_value),
    .order_taken     (order_taken),
    .report_taken    (report_taken),
    .word_sent       (word_popped),
    .mismatch_sent   (mismatch_popped),
    .parked          (park_return),
    .replay_issued   (replay_issued),
    .expired_issued  (expired_issued),
    .overflow_sent   (overflow_entered),
    .park_occupancy  (park_occupancy),
    .park_age        (park_age)
  );

endmodule
