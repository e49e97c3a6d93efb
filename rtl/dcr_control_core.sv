// Core half of the control path
// The core half answers each request of the control half with one
// acknowledge: register accesses at once, a low-word exposure read after its
// control slot has passed the record pipeline. It also keeps PARK_AGE and the
// event counters. A request that falls before its acknowledge is abandoned:
// its slot still retires, the readback is dropped, and busy stays high until
// then so that no later request can meet the old result.
module dcr_control_core
  import dcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  // handshake with the control half
  input  logic        request,
  input  logic        request_write,
  input  logic [12:0] request_address,
  input  logic [31:0] request_data,
  input  logic [3:0]  request_strobe,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_data,
  output logic [31:0] response_high,
  output logic        busy,

  // control slot and its readback
  output logic        control_valid,
  output slot_t       control_slot,
  input  logic        control_pop,
  input  logic        readback_valid,
  input  logic [63:0] readback_value,

  // events and status
  input  logic        order_taken,
  input  logic        report_taken,
  input  logic        word_sent,
  input  logic        mismatch_sent,
  input  logic        parked,
  input  logic        replay_issued,
  input  logic        expired_issued,
  input  logic        overflow_sent,
  input  logic [5:0]  park_occupancy,

  // configuration
  output logic [15:0] park_age
);

  localparam logic [31:0] ID_VALUE = 32'h4443_5201;
  localparam logic [15:0] PARK_AGE_RESET = 16'd1024;

  // Register word numbers within the first 64 bytes
  localparam logic [3:0] WORD_ID = 4'd0;
  localparam logic [3:0] WORD_STATUS = 4'd1;
  localparam logic [3:0] WORD_PARK_AGE = 4'd2;
  localparam logic [3:0] WORD_ORDERS = 4'd4;
  localparam logic [3:0] WORD_REPORTS = 4'd5;
  localparam logic [3:0] WORD_DELTAS = 4'd6;
  localparam logic [3:0] WORD_MISMATCHES = 4'd7;
  localparam logic [3:0] WORD_PARKED = 4'd8;
  localparam logic [3:0] WORD_REPLAYS = 4'd9;
  localparam logic [3:0] WORD_EXPIRED = 4'd10;
  localparam logic [3:0] WORD_OVERFLOWS = 4'd11;

  logic        readback_pending;
  logic        idle;
  logic        start;
  logic        exposure_read;
  logic        start_slot;
  logic        start_answer;
  logic        readback_taken;
  logic        in_flight;
  logic        register_block;
  logic [3:0]  register_word;
  logic        park_age_write;
  logic [31:0] register_value;
  logic        register_mapped;
  logic        register_error;
  logic        response_load;
  logic        park_age_load;
  logic        response_clock;
  logic        park_age_clock;
  logic [15:0] park_age_next;

  logic [7:0]  events;
  logic [31:0] orders;
  logic [31:0] reports;
  logic [31:0] deltas;
  logic [31:0] mismatches;
  logic [31:0] parks;
  logic [31:0] replays;
  logic [31:0] expiries;
  logic [31:0] overflows;

  // Request decode
  assign idle = !acknowledge && !control_valid && !readback_pending;
  assign start = request && idle;
  assign exposure_read = !request_write && request_address[12];
  assign start_slot = start && core_ready && exposure_read;
  assign start_answer = start && !(core_ready && exposure_read);
  assign readback_taken = readback_pending && readback_valid;
  assign in_flight = control_valid || readback_pending;

  assign register_block = request_address[12:6] == 7'd0;
  assign register_word = request_address[5:2];
  assign park_age_write = request_write && register_block && (register_word == WORD_PARK_AGE);

  // Register read mux
  // The error alone depends on core_ready and the access type; the control
  // half returns 0 for an error, so the value mux sees only the address.
  always_comb begin
    register_value = 32'd0;
    register_mapped = 1'b1;
    case (register_word)
      WORD_ID: register_value = ID_VALUE;
      WORD_STATUS: register_value = {16'd0, 2'd0, park_occupancy, 7'd0, core_ready};
      WORD_PARK_AGE: register_value = {16'd0, park_age};
      WORD_ORDERS: register_value = orders;
      WORD_REPORTS: register_value = reports;
      WORD_DELTAS: register_value = deltas;
      WORD_MISMATCHES: register_value = mismatches;
      WORD_PARKED: register_value = parks;
      WORD_REPLAYS: register_value = replays;
      WORD_EXPIRED: register_value = expiries;
      WORD_OVERFLOWS: register_value = overflows;
      default: register_mapped = 1'b0;
    endcase
  end

  assign register_error = !core_ready || (request_write ? !park_age_write : !(register_block && register_mapped));

  // Handshake and slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      control_valid <= 1'b0;
      readback_pending <= 1'b0;
      busy <= 1'b0;
    end else begin
      acknowledge <= start_answer || (readback_taken && request && !busy) || (acknowledge && request);
      control_valid <= start_slot || (control_valid && !control_pop);
      readback_pending <= (control_valid && control_pop) || (readback_pending && !readback_valid);
      busy <= in_flight && !readback_taken && (busy || !request);
    end
  end

  // The control slot carries the window address straight from the control
  // half's request register, which holds it for the whole transaction.
  always_comb begin
    control_slot = '0;
    control_slot.source = SOURCE_CONTROL;
    control_slot.account = request_address[11:5];
    control_slot.side = request_address[4];
    control_slot.control_filled = request_address[3];
  end

  // Response word
  assign response_load = start_answer || readback_taken;

  dcr_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_error <= start_answer && register_error;
    response_data <= start_answer ? register_value : readback_value[31:0];
    response_high <= readback_value[63:32];
  end

  // Expiry age
  assign park_age_load = !rst_n || (start_answer && core_ready && park_age_write);

  always_comb begin
    park_age_next = park_age;
    if (request_strobe[0]) begin
      park_age_next[7:0] = request_data[7:0];
    end
    if (request_strobe[1]) begin
      park_age_next[15:8] = request_data[15:8];
    end
  end

  dcr_clock_gate u_park_age_gate (
    .clk         (clk),
    .enable      (park_age_load),
    .test_enable (scan_en),
    .gated_clk   (park_age_clock)
  );

  always_ff @(posedge park_age_clock) begin
    if (!rst_n) begin
      park_age <= PARK_AGE_RESET;
    end else begin
      park_age <= park_age_next;
    end
  end

  // Event counters
  // The event pulses come from across the block, so they are registered
  // here first and each counter path starts at a local flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= 8'd0;
    end else begin
      events <= {overflow_sent, expired_issued, replay_issued, parked, mismatch_sent, word_sent, report_taken, order_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orders <= 32'd0;
      reports <= 32'd0;
      deltas <= 32'd0;
      mismatches <= 32'd0;
      parks <= 32'd0;
      replays <= 32'd0;
      expiries <= 32'd0;
      overflows <= 32'd0;
    end else begin
      if (events[0]) begin
        orders <= orders + 32'd1;
      end
      if (events[1]) begin
        reports <= reports + 32'd1;
      end
      if (events[2]) begin
        deltas <= deltas + 32'd1;
      end
      if (events[3]) begin
        mismatches <= mismatches + 32'd1;
      end
      if (events[4]) begin
        parks <= parks + 32'd1;
      end
      if (events[5]) begin
        replays <= replays + 32'd1;
      end
      if (events[6]) begin
        expiries <= expiries + 32'd1;
      end
      if (events[7]) begin
        overflows <= overflows + 32'd1;
      end
    end
  end

endmodule
