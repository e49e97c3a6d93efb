// Multiplier stages M0 and M1. Each lane's 32x24 product is split on the
// quantity into two 32x12 products in M0, and M1 joins the halves and forms
// the deltas: a fill gives reserved minus A and filled B, every other
// applied record gives reserved A minus B. Refused records keep their key
// and sequence in the filled field and a zero reserved delta.
module dcr_multiplier
  import dcr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // operands from U0
  input  logic          product_valid,
  input  logic          product_control,
  input  logic [31:0]   lane_a_price,
  input  logic [23:0]   lane_a_quantity,
  input  logic [31:0]   lane_b_price,
  input  logic [23:0]   lane_b_quantity,
  input  delta_record_t product_word,

  // exposure read address (M0)
  output logic          m0_valid,
  output logic [6:0]    m0_account,
  output logic          m0_side,

  // deltas and word (M1)
  output logic          m1_valid,
  output logic          m1_control,
  output logic          m1_control_filled,
  output logic signed [56:0] m1_reserved,
  output logic [55:0]   m1_filled,
  output delta_record_t m1_word
);

  // M0: half products
  logic          record_m0;
  logic          control_m0;
  logic [43:0]   a_low;
  logic [43:0]   a_high;
  logic [43:0]   b_low;
  logic [43:0]   b_high;
  delta_record_t word_m0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_m0 <= 1'b0;
      control_m0 <= 1'b0;
      m0_valid <= 1'b0;
    end else begin
      record_m0 <= product_valid;
      control_m0 <= product_control;
      m0_valid <= (product_valid && product_word.code < CODE_DUPLICATE) || product_control;
    end
  end

  always_ff @(posedge clk) begin
    a_low <= lane_a_price * lane_a_quantity[11:0];
    a_high <= lane_a_price * lane_a_quantity[23:12];
    b_low <= lane_b_price * lane_b_quantity[11:0];
    b_high <= lane_b_price * lane_b_quantity[23:12];
    word_m0 <= product_word;
  end

  assign m0_account = word_m0.account;
  assign m0_side = word_m0.side;

  // M1: products joined, deltas formed
  logic [55:0] product_a;
  logic [55:0] product_b;
  logic        applied;
  logic        fill;
  logic [56:0] reserved_plus;
  logic [56:0] reserved_minus;
  logic [56:0] reserved_next;
  logic [55:0] filled_next;

  always_comb begin
    product_a = 56'(a_low) + {a_high, 12'd0};
    product_b = 56'(b_low) + {b_high, 12'd0};
    applied = word_m0.code < CODE_DUPLICATE;
    fill = word_m0.kind == DELTA_FILL || word_m0.kind == DELTA_PARTIAL;
    reserved_plus = (applied && !fill) ? 57'(product_a) : 57'd0;
    if (!applied) begin
      reserved_minus = 57'd0;
    end else if (fill) begin
      reserved_minus = 57'(product_a);
    end else begin
      reserved_minus = 57'(product_b);
    end
    reserved_next = reserved_plus - reserved_minus;
    if (!applied) begin
      filled_next = word_m0.filled;
    end else if (fill) begin
      filled_next = product_b;
    end else begin
      filled_next = 56'd0;
    end
  end

  logic [3:0] code_m1;
  logic [2:0] kind_m1;
  logic       side_m1;
  logic [6:0] account_m1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_control <= 1'b0;
    end else begin
      m1_valid <= record_m0;
      m1_control <= control_m0;
    end
  end

  always_ff @(posedge clk) begin
    m1_control_filled <= word_m0.filled[0];
    m1_reserved <= reserved_next;
    m1_filled <= filled_next;
    code_m1 <= word_m0.code;
    kind_m1 <= word_m0.kind;
    side_m1 <= word_m0.side;
    account_m1 <= word_m0.account;
  end

  always_comb begin
    m1_word.code = code_m1;
    m1_word.kind = kind_m1;
    m1_word.side = side_m1;
    m1_word.account = account_m1;
    m1_word.filled = m1_filled;
    m1_word.reserved = m1_reserved;
  end

endmodule
