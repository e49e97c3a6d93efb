// One order-table bank: two SRAM ways, the request register, the tag compare
// and a three-entry write buffer. Reads win the SRAMs, so the oldest buffered
// write drains in any cycle without a read and sends a drain notice back to
// the arbiter's write credits.
module dcr_bank
  import dcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic [7:0]  request_index,
  input  logic [20:0] request_tag,

  input  logic        write_valid,
  input  logic [7:0]  write_index,
  input  logic        write_way,
  input  entry_t      write_entry,

  input  logic        sweep_active,
  input  logic [7:0]  sweep_index,

  output logic        result_valid,
  output logic [1:0]  result_hit,
  output logic [1:0]  result_used,
  output entry_t      result_entry,
  output logic        drain
);

  localparam int BUFFER_ENTRIES = BANK_CREDITS;

  logic read_valid;
  logic [7:0] read_index;
  logic [20:0] read_tag;
  logic pending_valid;
  logic [20:0] pending_tag;

  logic [7:0] buffer_index [BUFFER_ENTRIES];
  logic buffer_way [BUFFER_ENTRIES];
  entry_t buffer_entry [BUFFER_ENTRIES];
  logic [BUFFER_ENTRIES-1:0] buffer_load;
  logic [BUFFER_ENTRIES-1:0] buffer_clk;
  logic [1:0] write_pointer;
  logic [1:0] drain_pointer;
  logic [1:0] buffer_count;
  logic drain_now;

  logic [7:0] ram_address;
  logic [127:0] ram_write_data;
  logic [1:0] ram_enable;
  logic ram_write;
  entry_t way0_data;
  entry_t way1_data;
  logic [1:0] way_used;
  logic [1:0] way_hit;

  // B0 request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      read_index <= request_index;
      read_tag <= request_tag;
    end
  end

  // Tag held for the compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      pending_tag <= read_tag;
    end
  end

  // Write buffer
  always_comb begin
    for (int e = 0; e < BUFFER_ENTRIES; e++) begin
      buffer_load[e] = write_valid && write_pointer == 2'(e);
    end
  end

  for (genvar e = 0; e < BUFFER_ENTRIES; e++) begin : g_buffer
    logic [7:0] index;
    logic way;
    entry_t entry;

    dcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_load[e]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[e])
    );

    always_ff @(posedge buffer_clk[e]) begin
      index <= write_index;
      way <= write_way;
      entry <= write_entry;
    end

    assign buffer_index[e] = index;
    assign buffer_way[e] = way;
    assign buffer_entry[e] = entry;
  end

  assign drain_now = !sweep_active && !read_valid && buffer_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      drain_pointer <= 2'd0;
      buffer_count <= 2'd0;
      drain <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer == 2'(BUFFER_ENTRIES - 1) ? 2'd0 : write_pointer + 2'd1;
      end
      if (drain_now) begin
        drain_pointer <= drain_pointer == 2'(BUFFER_ENTRIES - 1) ? 2'd0 : drain_pointer + 2'd1;
      end
      buffer_count <= buffer_count + 2'(write_valid) - 2'(drain_now);
      drain <= drain_now;
    end
  end

  // SRAM access: sweep, then read, then drain
  always_comb begin
    if (sweep_active) begin
      ram_address = sweep_index;
      ram_enable = 2'b11;
      ram_write = 1'b1;
    end else if (read_valid) begin
      ram_address = read_index;
      ram_enable = 2'b11;
      ram_write = 1'b0;
    end else begin
      ram_address = buffer_index[drain_pointer];
      ram_enable[0] = drain_now && !buffer_way[drain_pointer];
      ram_enable[1] = drain_now && buffer_way[drain_pointer];
      ram_write = 1'b1;
    end
  end

  assign ram_write_data = sweep_active ? 128'd0 : buffer_entry[drain_pointer];

  dcr_sram_way u_way0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (way0_data)
  );

  dcr_sram_way u_way1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (way1_data)
  );

  // Tag compare and way select
  assign way_used[0] = pending_valid && way0_data.state != STATE_FREE;
  assign way_used[1] = pending_valid && way1_data.state != STATE_FREE;
  assign way_hit[0] = way_used[0] && way0_data.tag == pending_tag;
  assign way_hit[1] = way_used[1] && way1_data.tag == pending_tag;

  // B1 register, zero when idle so that the table can OR the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_hit <= 2'b00;
      result_used <= 2'b00;
    end else begin
      result_valid <= pending_valid;
      result_hit <= way_hit;
      result_used <= way_used;
    end
  end

  always_ff @(posedge clk) begin
    if (!pending_valid) begin
      result_entry <= '0;
    end else if (way_hit[1]) begin
      result_entry <= way1_data;
    end else begin
      result_entry <= way0_data;
    end
  end

endmodule
