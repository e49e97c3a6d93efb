// Record formats, codes and the buses between the engine's units
package dcr_pkg;

  // Order event kinds (order_data[99:96])
  localparam logic [3:0] ORDER_NEW = 4'd1;
  localparam logic [3:0] ORDER_CANCEL = 4'd2;
  localparam logic [3:0] ORDER_REPLACE = 4'd3;

  // Execution report kinds (report_data[107:104])
  localparam logic [3:0] REPORT_FILL = 4'd1;
  localparam logic [3:0] REPORT_PARTIAL = 4'd2;
  localparam logic [3:0] REPORT_CANCEL_ACK = 4'd3;
  localparam logic [3:0] REPORT_REJECT = 4'd4;

  // Request named by a reject (report_data[109:108])
  localparam logic [1:0] REJECTED_NEW = 2'd1;
  localparam logic [1:0] REJECTED_CANCEL = 2'd2;
  localparam logic [1:0] REJECTED_REPLACE = 2'd3;

  // Kind field of a delta word (delta_data[123:121])
  localparam logic [2:0] DELTA_NONE = 3'd0;
  localparam logic [2:0] DELTA_NEW = 3'd1;
  localparam logic [2:0] DELTA_CANCEL = 3'd2;
  localparam logic [2:0] DELTA_REPLACE = 3'd3;
  localparam logic [2:0] DELTA_FILL = 3'd4;
  localparam logic [2:0] DELTA_PARTIAL = 3'd5;
  localparam logic [2:0] DELTA_CANCEL_ACK = 3'd6;
  localparam logic [2:0] DELTA_REJECT = 3'd7;

  // Outcome codes (delta_data[127:124]); codes below CODE_DUPLICATE were applied
  localparam logic [3:0] CODE_APPLIED = 4'd0;
  localparam logic [3:0] CODE_GAP = 4'd1;
  localparam logic [3:0] CODE_OVERFILL = 4'd2;
  localparam logic [3:0] CODE_SHORT_FILL = 4'd3;
  localparam logic [3:0] CODE_DUPLICATE = 4'd4;
  localparam logic [3:0] CODE_UNKNOWN_ORDER = 4'd5;
  localparam logic [3:0] CODE_FULL_SET = 4'd6;
  localparam logic [3:0] CODE_OVERFLOW = 4'd7;
  localparam logic [3:0] CODE_STALE = 4'd8;
  localparam logic [3:0] CODE_BAD_STATE = 4'd9;
  localparam logic [3:0] CODE_DUPLICATE_KEY = 4'd10;
  localparam logic [3:0] CODE_BAD_KIND = 4'd11;

  // Order states held in a table entry
  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_OPEN = 3'd1;
  localparam logic [2:0] STATE_CANCEL_PENDING = 3'd2;

  // Where an issued slot came from
  localparam logic [1:0] SOURCE_ORDER = 2'd0;
  localparam logic [1:0] SOURCE_REPORT = 2'd1;
  localparam logic [1:0] SOURCE_REPLAY = 2'd2;
  localparam logic [1:0] SOURCE_CONTROL = 2'd3;

  localparam int BANKS = 8;
  localparam int SETS = 256;
  localparam int ACCOUNTS = 128;
  localparam int OUTPUT_WORDS = 16;
  localparam int BANK_CREDITS = 3;
  localparam int SWEEP_CYCLES = 256;

  // Order event as it arrives
  typedef struct packed {
    logic [27:0] unused;
    logic [3:0]  kind;
    logic        side;
    logic [6:0]  account;
    logic [23:0] quantity;
    logic [31:0] price;
    logic [31:0] key;
  } order_record_t;

  // Execution report as it arrives
  typedef struct packed {
    logic [17:0] unused;
    logic [1:0]  rejected;
    logic [3:0]  kind;
    logic [15:0] sequence_number;
    logic [23:0] quantity;
    logic [31:0] price;
    logic [31:0] key;
  } report_record_t;

  // Delta word as it leaves
  typedef struct packed {
    logic [3:0]  code;
    logic [2:0]  kind;
    logic        side;
    logic [6:0]  account;
    logic [55:0] filled;
    logic [56:0] reserved;
  } delta_record_t;

  // Table entry, exactly one SRAM word
  typedef struct packed {
    logic [2:0]  state;
    logic [15:0] next_sequence;
    logic [23:0] filled_quantity;
    logic [23:0] open_quantity;
    logic [31:0] price;
    logic        side;
    logic [6:0]  account;
    logic [20:0] tag;
  } entry_t;

  // Key hash: the upper 21 bits are the tag, folded onto the lower 11
  typedef struct packed {
    logic [20:0] tag;
    logic [7:0]  index;
    logic [2:0]  bank;
  } place_t;

  function automatic place_t key_place(input logic [31:0] key);
    logic [10:0] folded;
    folded = key[10:0] ^ key[21:11] ^ {1'b0, key[31:22]};
    key_place.tag = key[31:11];
    key_place.index = folded[10:3];
    key_place.bank = folded[2:0];
  endfunction

  // One issued slot, from the arbiter down the pipeline. Orders and
  // reports share the fields; a control slot uses account, side and
  // control_filled only.
  typedef struct packed {
    logic [1:0]  source;
    logic        expired;
    logic        control_filled;
    logic [3:0]  kind;
    logic [1:0]  rejected;
    logic [31:0] key;
    logic [31:0] price;
    logic [23:0] quantity;
    logic [6:0]  account;
    logic        side;
    logic [15:0] sequence_number;
    place_t      place;
  } slot_t;

  // A report held in the parking buffer
  typedef struct packed {
    logic [1:0]  rejected;
    logic [3:0]  kind;
    logic [15:0] sequence_number;
    logic [23:0] quantity;
    logic [31:0] price;
    logic [31:0] key;
  } parked_t;

endpackage
