// Exposure store and stage E1. Four register files hold the reserved and
// filled totals of each account and side. A record reads the two totals of
// its side at the end of M1, adds its deltas in E1 and writes both back at
// the end of E1. The record just before it writes at the edge of that read,
// so its result is taken from the E1 register instead of the read data.
module dcr_exposure
  import dcr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // reset sweep
  input  logic          sweep_active,
  input  logic [7:0]    sweep_index,

  // read address (M0)
  input  logic          m0_valid,
  input  logic [6:0]    m0_account,
  input  logic          m0_side,

  // deltas and word (M1)
  input  logic          m1_valid,
  input  logic          m1_control,
  input  logic          m1_control_filled,
  input  logic signed [56:0] m1_reserved,
  input  logic [55:0]   m1_filled,
  input  delta_record_t m1_word,

  // results (E1)
  output logic          word_valid,
  output delta_record_t word,
  output logic          readback_valid,
  output logic [63:0]   readback_value
);

  logic        m1_write;
  logic        forward;
  logic [63:0] result_reserved;
  logic [63:0] result_filled;

  assign m1_write = m1_valid && m1_word.code < CODE_DUPLICATE;

  // Forward decision, a cycle ahead of E1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else begin
      forward <= m0_valid && m1_write && m0_account == m1_word.account && m0_side == m1_word.side;
    end
  end

  // Register files
  logic [1:0]  read_enable;
  logic [1:0]  write_enable;
  logic [6:0]  write_address;
  logic [63:0] reserved_data [2];
  logic [63:0] filled_data [2];
  logic [63:0] reserved_sum;
  logic [63:0] filled_sum;
  logic [63:0] reserved_write;
  logic [63:0] filled_write;

  assign read_enable[0] = m0_valid && !m0_side;
  assign read_enable[1] = m0_valid && m0_side;
  assign write_enable[0] = sweep_active || (m1_write && !m1_word.side);
  assign write_enable[1] = sweep_active || (m1_write && m1_word.side);
  assign write_address = sweep_active ? sweep_index[6:0] : m1_word.account;
  assign reserved_write = sweep_active ? 64'd0 : reserved_sum;
  assign filled_write = sweep_active ? 64'd0 : filled_sum;

  dcr_regfile u_reserved_buy (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (m0_account),
    .read_data     (reserved_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (reserved_write)
  );

  dcr_regfile u_reserved_sell (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (m0_account),
    .read_data     (reserved_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (reserved_write)
  );

  dcr_regfile u_filled_buy (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (m0_account),
    .read_data     (filled_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (filled_write)
  );

  dcr_regfile u_filled_sell (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (m0_account),
    .read_data     (filled_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (filled_write)
  );

  // E1 update
  logic [63:0] reserved_total;
  logic [63:0] filled_total;

  always_comb begin
    reserved_total = forward ? result_reserved : reserved_data[m1_word.side];
    filled_total = forward ? result_filled : filled_data[m1_word.side];
    reserved_sum = reserved_total + {{7{m1_reserved[56]}}, m1_reserved};
    filled_sum = filled_total + 64'(m1_filled);
  end

  always_ff @(posedge clk) begin
    result_reserved <= reserved_sum;
    result_filled <= filled_sum;
  end

  // Word and readback
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      readback_valid <= 1'b0;
    end else begin
      word_valid <= m1_valid;
      readback_valid <= m1_control;
    end
  end

  always_ff @(posedge clk) begin
    word <= m1_word;
    readback_value <= m1_control_filled ? filled_total : reserved_total;
  end

endmodule
