`timescale 1ns/1ps
// Self-checking testbench of dcr_engine
module dcr_tb;
  import dcr_model::*;

  localparam int AXI_LIMIT = 4000;
  localparam int RESERVED_SLOTS = 6;
  localparam int REFUSAL_REPLAY_LIMIT = 20;

  // With PARK_AGE 100 and delta_ready high, an expired replay of a lone
  // report issues between the stream takes at edges 126 and 127 after the
  // report's own take, one pipeline latency ahead of its word at edge 138.
  localparam int LOWER_REPORT_LATE = 127;

  // Expiry delay past PARK_AGE: the pipeline of a lone report, and one
  // search for each other entry that can be due ahead of it
  localparam int EXPIRY_PIPELINE = 38;
  localparam int EXPIRY_SEARCH = 19;
  localparam int EXPIRY_LIMIT = EXPIRY_SEARCH * (PARK_ENTRIES - 1) + EXPIRY_PIPELINE;

  // Clocks and resets
  real    period_ns;
  logic   clk;
  logic   clk_ctl;
  logic   rst_n;
  logic   rst_ctl_n;
  event   core_sample;
  event   control_sample;
  longint edge_count;

  // Ports of the engine
  logic [127:0] order_data;
  logic         order_valid;
  logic         order_ready;
  logic [127:0] report_data;
  logic         report_valid;
  logic         report_ready;
  logic [127:0] delta_data;
  logic         delta_valid;
  logic         delta_ready;
  logic [12:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [12:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  dcr_engine dut (
    .clk          (clk),
    .clk_ctl      (clk_ctl),
    .rst_n        (rst_n),
    .rst_ctl_n    (rst_ctl_n),
    .order_data   (order_data),
    .order_valid  (order_valid),
    .order_ready  (order_ready),
    .report_data  (report_data),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .delta_data   (delta_data),
    .delta_valid  (delta_valid),
    .delta_ready  (delta_ready),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  reference_model model;

  string  test_name;
  bit     trace;
  int     seed;
  longint cycle_limit;

  // Clocks: clk_ctl rises on every other rising edge of clk. Everything is
  // sampled a little before a rising edge and driven at the falling edge of
  // clk, so no input changes at an edge that samples it.
  initial begin
    clk = 1'b0;
    clk_ctl = 1'b0;
    edge_count = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever begin
      #(period_ns * 0.4);
      -> core_sample;
      if (!clk_ctl)
        -> control_sample;
      #(period_ns * 0.1);
      clk = 1'b1;
      clk_ctl = ~clk_ctl;
      edge_count++;
      #(period_ns * 0.5);
      clk = 1'b0;
    end
  end

  // Stop

  task automatic fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, edge_count);
    $fatal(1, "BENCH FAIL");
  endtask

  function automatic longint now();
    return edge_count + 1;
  endfunction

  // Stream drivers

  logic [127:0] order_offer[$];
  logic [127:0] report_offer[$];
  int           order_rate;
  int           report_rate;
  int           ready_rate;
  bit           ready_hold_low;
  bit           order_taken;
  bit           report_taken;

  function automatic bit roll(int rate);
    return rate >= 100 || $urandom_range(0, 99) < rate;
  endfunction

  // Valid never depends on ready, and an offered record stays until taken
  always @(negedge clk) begin
    if (!order_valid || order_taken) begin
      if (order_offer.size() > 0 && roll(order_rate)) begin
        order_valid = 1'b1;
        order_data = order_offer[0];
      end else
        order_valid = 1'b0;
    end
    if (!report_valid || report_taken) begin
      if (report_offer.size() > 0 && roll(report_rate)) begin
        report_valid = 1'b1;
        report_data = report_offer[0];
      end else
        report_valid = 1'b0;
    end
    order_taken = 1'b0;
    report_taken = 1'b0;
    delta_ready = !ready_hold_low && roll(ready_rate);
  end

  // Core monitor and scoreboard

  bit           core_checking;
  longint       release_edge;
  bit           reset_previous;
  bit           delta_waiting;
  logic [127:0] delta_held;
  longint       records_taken;
  longint       words_seen;
  longint       last_word_edge;
  longint       last_accept_edge;
  logic [127:0] last_word;
  longint       orders_handshaken;
  longint       reports_handshaken;
  bit           probe_armed;
  bit           probe_waiting;
  longint       probe_accept;
  longint       probe_latency;
  longint       first_accept_after_reset;
  bit           watch_first_accept;
  bit           touched_ever[ACCOUNTS];
  bit           deadline_checking;
  longint       expiry_delay;
  longint       expiry_worst;
  logic [31:0]  watched_key;
  longint       watched_delay;

  always @(core_sample) begin
    string message;

    if (core_checking) begin
      if (!rst_n && (order_ready || report_ready))
        fail($sformatf("ready high in a cycle with rst_n low (order %0d report %0d)", order_ready, report_ready));
      if (!rst_n && !reset_previous && delta_valid)
        fail("delta_valid high after an edge with rst_n low");
      if (rst_n && release_edge >= 0 && now() - release_edge < 256 && (order_ready || report_ready || delta_valid))
        fail($sformatf("ready or delta_valid high %0d cycles into the sweep", now() - release_edge));
      if (rst_n && reset_previous && delta_waiting && (!delta_valid || delta_data != delta_held))
        fail("delta word withdrawn or changed before it was taken");
      if (cycle_limit > 0 && now() > cycle_limit)
        fail("watchdog: the run took too long");
    end
    if (rst_n && !reset_previous)
      release_edge = now();

    // words leave before the records of this edge are taken
    delta_waiting = delta_valid && !delta_ready && rst_n;
    delta_held = delta_data;
    if (probe_waiting && delta_valid) begin
      probe_latency = now() - probe_accept;
      probe_waiting = 1'b0;
    end
    // a word offered in the cycle rst_n falls was complete and may be taken
    if ((rst_n || reset_previous) && delta_valid && delta_ready) begin
      if (!model.match_word(delta_data, now(), message))
        fail($sformatf("delta word %0d: %s", words_seen, message));
      words_seen++;
      if (trace)
        $display("%0d word %s from %s", now(), describe_word(delta_data), model.last_source);
      last_word = delta_data;
      last_word_edge = now();
      if (delta_data[127:124] < CODE_DUPLICATE)
        touched_ever[delta_data[119:113]] = 1'b1;
      if (model.last_from == FROM_EXPIRY) begin
        expiry_delay = now() - model.last_item.entered - longint'(model.park_age);
        if (deadline_checking && model.last_item.data[31:0] == watched_key)
          watched_delay = expiry_delay;
        if (deadline_checking && expiry_delay > expiry_worst)
          expiry_worst = expiry_delay;
        if (deadline_checking && expiry_delay > EXPIRY_LIMIT)
          fail($sformatf("%s expired %0d cycles after its age, %0d at most",
                         describe_record(model.last_item.data, 1'b0), expiry_delay, EXPIRY_LIMIT));
      end
    end
    if (deadline_checking)
      check_deadlines();

    if (rst_n && order_valid && order_ready) begin
      model.accept_order(order_data, now());
      if (trace)
        $display("%0d take %s", now(), describe_record(order_data, 1'b1));
      void'(order_offer.pop_front());
      order_taken = 1'b1;
      records_taken++;
      orders_handshaken++;
    end
    if (rst_n && report_valid && report_ready) begin
      model.accept_report(report_data, now());
      if (trace)
        $display("%0d take %s", now(), describe_record(report_data, 1'b0));
      void'(report_offer.pop_front());
      report_taken = 1'b1;
      records_taken++;
      reports_handshaken++;
    end
    if (order_taken || report_taken)
      last_accept_edge = now();
    if ((order_taken || report_taken) && probe_armed) begin
      probe_accept = now();
      probe_armed = 1'b0;
      probe_waiting = 1'b1;
    end
    if ((order_taken || report_taken) && watch_first_accept) begin
      first_accept_after_reset = now();
      watch_first_accept = 1'b0;
    end

    if (!rst_n) begin
      model.reset();
      release_edge = -1;
      orders_handshaken = 0;
      reports_handshaken = 0;
    end
    reset_previous = rst_n;
  end

  // Every report still parked, or taken and not yet answered, must leave
  // within EXPIRY_LIMIT cycles of its age
  task automatic check_deadlines();
    foreach (model.parked[i])
      if (now() - model.parked[i].entered - longint'(model.park_age) > EXPIRY_LIMIT)
        fail($sformatf("%s parked at cycle %0d gave no word %0d cycles after its age",
                       describe_record(model.parked[i].data, 1'b0), model.parked[i].entered, EXPIRY_LIMIT));
    foreach (model.report_queue[i])
      if (now() - model.report_queue[i].entered - longint'(model.park_age) > EXPIRY_LIMIT)
        fail($sformatf("%s taken at cycle %0d gave no word %0d cycles after its age",
                       describe_record(model.report_queue[i].data, 1'b0), model.report_queue[i].entered, EXPIRY_LIMIT));
  endtask

  // AXI4-Lite master

  int     axi_ready_rate;
  bit     control_checking;
  bit     control_reset_previous;
  int     reads_outstanding;
  int     writes_outstanding;
  bit     read_waiting;
  bit     write_waiting;
  logic [33:0] read_held;
  logic [1:0]  write_held;

  always @(negedge clk)
    if (clk_ctl) begin
      axi_rready = roll(axi_ready_rate);
      axi_bready = roll(axi_ready_rate);
    end

  always @(control_sample) begin
    if (control_checking) begin
      if (!rst_ctl_n && (axi_awready || axi_wready || axi_arready))
        fail("AXI ready high in a cycle with rst_ctl_n low");
      if (!control_reset_previous && (axi_bvalid || axi_rvalid))
        fail("AXI response valid after a clk_ctl edge with rst_ctl_n low");
      if (control_reset_previous && rst_ctl_n && read_waiting && (!axi_rvalid || {axi_rresp, axi_rdata} != read_held))
        fail("read response withdrawn or changed before it was taken");
      if (control_reset_previous && rst_ctl_n && write_waiting && (!axi_bvalid || axi_bresp != write_held))
        fail("write response withdrawn or changed before it was taken");
      if (rst_ctl_n && axi_rvalid && axi_rready) begin
        if (reads_outstanding == 0)
          fail("read response without a read in progress");
        reads_outstanding--;
      end
      if (rst_ctl_n && axi_bvalid && axi_bready) begin
        if (writes_outstanding == 0)
          fail("write response without a write in progress");
        writes_outstanding--;
      end
      if (rst_ctl_n && axi_arvalid && axi_arready)
        reads_outstanding++;
      if (rst_ctl_n && axi_awvalid && axi_awready)
        writes_outstanding++;
    end
    read_waiting = axi_rvalid && !axi_rready;
    read_held = {axi_rresp, axi_rdata};
    write_waiting = axi_bvalid && !axi_bready;
    write_held = axi_bresp;
    if (!rst_ctl_n) begin
      reads_outstanding = 0;
      writes_outstanding = 0;
    end
    control_reset_previous = rst_ctl_n;
  end

  // The drive point of clk_ctl inputs: the falling edge of clk after a rising edge of clk_ctl
  task automatic control_drive_point();
    @(posedge clk_ctl);
    @(negedge clk);
  endtask

  task automatic wait_read_response(output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    forever begin
      @(control_sample);
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        response = axi_rresp;
        break;
      end
      if (++waited > AXI_LIMIT)
        fail($sformatf("no AXI read response, last address 0x%03h", axi_araddr));
    end
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    control_drive_point();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(control_sample);
      if (axi_arready)
        break;
      if (++waited > AXI_LIMIT)
        fail($sformatf("read address 0x%03h never taken", address));
    end
    control_drive_point();
    axi_arvalid = 1'b0;
    wait_read_response(data, response);
    if (response != RESPONSE_OKAY && data != 32'd0)
      fail($sformatf("read of 0x%03h completed with SLVERR and data 0x%08h", address, data));
  endtask

  task automatic wait_write_response(output logic [1:0] response);
    int waited;
    waited = 0;
    forever begin
      @(control_sample);
      if (axi_bvalid && axi_bready) begin
        response = axi_bresp;
        break;
      end
      if (++waited > AXI_LIMIT)
        fail($sformatf("no AXI write response, last address 0x%03h", axi_awaddr));
    end
  endtask

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    int waited;
    control_drive_point();
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    waited = 0;
    while (axi_awvalid || axi_wvalid) begin
      @(control_sample);
      address_taken = axi_awvalid && axi_awready;
      data_taken = axi_wvalid && axi_wready;
      control_drive_point();
      if (address_taken)
        axi_awvalid = 1'b0;
      if (data_taken)
        axi_wvalid = 1'b0;
      if (++waited > AXI_LIMIT)
        fail($sformatf("write to 0x%03h never taken", address));
    end
    wait_write_response(response);
  endtask

  // Register access with the expected response
  task automatic read_expect(logic [12:0] address, logic [1:0] expected, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != expected)
      fail($sformatf("read of 0x%03h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic write_expect(logic [12:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != expected)
      fail($sformatf("write of 0x%03h answered %0d, expected %0d", address, response, expected));
  endtask

  // A read and a write offered at the same edge, each followed to its response
  task automatic axi_read_and_write(input logic [12:0] read_address, input logic [12:0] write_address,
                                    input logic [31:0] write_data, output logic [31:0] read_data,
                                    output logic [1:0] read_response, output logic [1:0] write_response,
                                    output longint read_edge, output longint write_edge);
    bit read_taken;
    bit address_taken;
    bit data_taken;
    bit read_done;
    bit write_done;
    int waited;
    axi_araddr = read_address;
    axi_arvalid = 1'b1;
    axi_awaddr = write_address;
    axi_awvalid = 1'b1;
    axi_wdata = write_data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    read_edge = -1;
    write_edge = -1;
    read_done = 1'b0;
    write_done = 1'b0;
    waited = 0;
    while (!read_done || !write_done) begin
      @(control_sample);
      read_taken = axi_arvalid && axi_arready;
      address_taken = axi_awvalid && axi_awready;
      data_taken = axi_wvalid && axi_wready;
      if (read_taken)
        read_edge = now();
      if (address_taken)
        write_edge = now();
      if (!axi_arvalid && !read_done && axi_rvalid && axi_rready) begin
        read_data = axi_rdata;
        read_response = axi_rresp;
        read_done = 1'b1;
      end
      if (!axi_awvalid && !axi_wvalid && !write_done && axi_bvalid && axi_bready) begin
        write_response = axi_bresp;
        write_done = 1'b1;
      end
      if (++waited > AXI_LIMIT)
        fail("a read and a write offered together were not both answered");
      control_drive_point();
      if (read_taken)
        axi_arvalid = 1'b0;
      if (address_taken)
        axi_awvalid = 1'b0;
      if (data_taken)
        axi_wvalid = 1'b0;
    end
  endtask

  task automatic check_register(logic [12:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    read_expect(address, RESPONSE_OKAY, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
  endtask

  task automatic set_park_age(logic [15:0] age);
    write_expect(ADDRESS_PARK_AGE, {16'd0, age}, 4'hF, RESPONSE_OKAY);
    model.park_age = age;
  endtask

  function automatic logic [12:0] exposure_address(logic [6:0] account, logic side, logic filled, logic high);
    return ADDRESS_EXPOSURE | {1'b0, account, side, filled, high, 2'b00};
  endfunction

  // Exposure totals, low word then high word
  typedef struct {
    logic [6:0]  account;
    logic        side;
    logic        filled;
    logic [63:0] value;
    int          from;
  } readback_t;

  readback_t readbacks[$];

  task automatic read_total(logic [6:0] account, logic side, logic filled, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_expect(exposure_address(account, side, filled, 1'b0), RESPONSE_OKAY, low);
    read_expect(exposure_address(account, side, filled, 1'b1), RESPONSE_OKAY, high);
    value = {high, low};
  endtask

  // A total read while records flow is checked once they have all been matched
  task automatic read_total_later(logic [6:0] account, logic side, logic filled);
    readback_t readback;
    readback.account = account;
    readback.side = side;
    readback.filled = filled;
    readback.from = model.history_length(account, side, filled);
    read_total(account, side, filled, readback.value);
    readbacks.push_back(readback);
  endtask

  task automatic check_readbacks();
    foreach (readbacks[i])
      if (!model.total_existed(readbacks[i].account, readbacks[i].side, readbacks[i].filled,
                               readbacks[i].value, readbacks[i].from))
        fail($sformatf("exposure readback %0d of account %0d side %0d %s gave 0x%016h, never held after the read",
                       i, readbacks[i].account, readbacks[i].side, readbacks[i].filled ? "filled" : "reserved",
                       readbacks[i].value));
    readbacks.delete();
  endtask

  task automatic check_totals();
    logic [63:0] value;
    for (int account = 0; account < ACCOUNTS; account++)
      if (model.touched[account] || touched_ever[account])
        for (int side = 0; side < 2; side++)
          for (int filled = 0; filled < 2; filled++) begin
            read_total(7'(account), 1'(side), 1'(filled), value);
            if (value != model.total(7'(account), 1'(side), 1'(filled)))
              fail($sformatf("account %0d side %0d %s total 0x%016h, expected 0x%016h", account, side,
                             filled ? "filled" : "reserved", value, model.total(7'(account), 1'(side), 1'(filled))));
          end
  endtask

  task automatic check_counters();
    logic [12:0] address;
    logic [31:0] data;
    logic [31:0] parked_read;
    logic [31:0] replays_read;
    for (int i = 0; i < 8; i++) begin
      address = ADDRESS_ORDERS + 13'(4 * i);
      read_expect(address, RESPONSE_OKAY, data);
      if (address == ADDRESS_PARKED)
        parked_read = data;
      else if (address == ADDRESS_REPLAYS)
        replays_read = data;
      else if (address == ADDRESS_EXPIRED && model.expiry_slack > 0) begin
        // a report hit after it had waited PARK_AGE cycles may have expired first
        if (data < model.expired || data > model.expired + model.expiry_slack)
          fail($sformatf("EXPIRED reads %0d, expected %0d to %0d", data, model.expired,
                         model.expired + model.expiry_slack));
        // later checks start from the value read
        $display("note: EXPIRED %0d with %0d replays hit after PARK_AGE", data, model.expiry_slack);
        model.expired = data;
        model.expiry_slack = 0;
      end else if (data != model.counter(address))
        fail($sformatf("counter 0x%03h reads %0d, expected %0d", address, data, model.counter(address)));
    end
    if (model.order_free) begin
      // the streams and replays of one order met, so a report may have parked and replayed or applied at once
      if (parked_read - replays_read != model.parked_reports - model.replays || parked_read < model.parked_reports)
        fail($sformatf("PARKED %0d and REPLAYS %0d, expected %0d and %0d or both higher by the same number",
                       parked_read, replays_read, model.parked_reports, model.replays));
      $display("note: PARKED %0d and REPLAYS %0d read, the model gives %0d and %0d", parked_read, replays_read,
               model.parked_reports, model.replays);
      model.parked_reports = parked_read;
      model.replays = replays_read;
      model.order_free = 1'b0;
    end else if (parked_read != model.parked_reports || replays_read != model.replays)
      fail($sformatf("PARKED %0d and REPLAYS %0d, expected %0d and %0d", parked_read, replays_read,
                     model.parked_reports, model.replays));
    if (orders_handshaken != longint'(model.orders_taken) || reports_handshaken != longint'(model.reports_taken))
      fail("records taken disagree with the model");
    check_register(ADDRESS_STATUS, {16'd0, 8'(model.parked.size()), 8'd1}, 32'h0000_FF01);
    check_register(ADDRESS_PARK_AGE, {16'd0, model.park_age}, 32'h0000_FFFF);
  endtask

  // Waiting

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Wait until every offered record is taken, no word has left for a while
  // and no replay is owed. Reports that are still parked may stay.
  task automatic wait_quiet(int quiet = 64, int limit = 20000);
    string  message;
    longint start;
    ready_hold_low = 1'b0;
    ready_rate = 100;
    start = now();
    forever begin
      @(posedge clk);
      if (order_offer.size() == 0 && report_offer.size() == 0 && !order_valid && !report_valid &&
          !delta_valid && now() - last_word_edge > quiet && now() - last_accept_edge > quiet &&
          model.pending.size() == 0 &&
          model.order_queue.size() == 0)
        break;
      if (now() - start > limit)
        fail($sformatf("engine never went quiet: %0d order and %0d report records unanswered, %0d replays owed",
                       model.order_queue.size(), model.report_queue.size(), model.pending.size()));
    end
    if (!model.settle(message))
      fail(message);
  endtask

  // Wait until every parked report has left by replay or expiry
  task automatic wait_parked_empty(int limit);
    longint start;
    start = now();
    wait_quiet();
    while (model.parked.size() > 0 || model.pending.size() > 0) begin
      @(posedge clk);
      if (now() - start > limit)
        fail($sformatf("%0d parked reports never left, first %s", model.parked.size(),
                       describe_record(model.parked[0].data, 1'b0)));
    end
    wait_quiet();
  endtask

  task automatic push_order(logic [127:0] data);
    order_offer.push_back(data);
  endtask

  task automatic push_report(logic [127:0] data);
    report_offer.push_back(data);
  endtask

  task automatic send_quiet(logic [127:0] data, bit is_order);
    if (is_order)
      push_order(data);
    else
      push_report(data);
    wait_quiet(24);
  endtask

  // Send one record, wait for its word and compare it with a value worked out by hand
  task automatic send_expect(logic [127:0] data, bit is_order, logic [127:0] expected);
    longint words;
    words = words_seen;
    send_quiet(data, is_order);
    if (words_seen != words + 1)
      fail($sformatf("%0d words for %s, expected one", words_seen - words, describe_record(data, is_order)));
    if (last_word != expected)
      fail($sformatf("%s gave %s, expected %s", describe_record(data, is_order), describe_word(last_word),
                     describe_word(expected)));
  endtask

  // Resets

  task automatic wait_core_ready();
    logic [31:0] data;
    logic [1:0]  response;
    int          tries;
    tries = 0;
    forever begin
      axi_read(ADDRESS_STATUS, data, response);
      if (response == RESPONSE_OKAY && data[0])
        break;
      if (++tries > 400)
        fail("STATUS never showed the core ready");
    end
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    rst_ctl_n = 1'b0;
    wait_cycles(2);
    core_checking = 1'b1;
    control_checking = 1'b1;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    control_drive_point();
    rst_ctl_n = 1'b1;
    wait_cycles(260);
    wait_core_ready();
  endtask

  task automatic finish_run();
    wait_quiet();
    check_readbacks();
    check_totals();
    check_counters();
    $display("note: %0d words, %0d mismatches, %0d parked, %0d replays, %0d expired, %0d overflows", model.deltas,
             model.mismatches, model.parked_reports, model.replays, model.expired, model.overflows);
    if (model.ambiguous > 0)
      $display("note: %0d delta words matched more than one record", model.ambiguous);
    $display("FIGURE cycles %0d", edge_count);
    $display("BENCH PASS");
    $finish;
  endtask

  // Keys and values

  bit used_key[logic [31:0]];
  bit used_price[logic [31:0]];

  function automatic logic [31:0] fresh_price();
    logic [31:0] price;
    do
      price = ($urandom() >> 1) | 32'd1;
    while (used_price.exists(price));
    used_price[price] = 1'b1;
    return price;
  endfunction

  function automatic logic [31:0] fresh_key_at(logic [2:0] bank, logic [7:0] set);
    logic [31:0] key;
    do
      key = key_at(bank, set, 21'($urandom()));
    while (used_key.exists(key));
    used_key[key] = 1'b1;
    return key;
  endfunction

  // A key never used before, in a set with a free way
  function automatic logic [31:0] fresh_key();
    logic [31:0] key;
    do
      key = fresh_key_at(3'($urandom()), 8'($urandom()));
    while (model.occupancy[key_place(key)] >= 2 || place_busy(key_place(key)));
    return key;
  endfunction

  function automatic bit offered(logic [31:0] key);
    foreach (order_offer[i])
      if (order_offer[i][31:0] == key)
        return 1'b1;
    foreach (report_offer[i])
      if (report_offer[i][31:0] == key)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit key_busy(logic [31:0] key);
    return offered(key) || model.owed(key) > 0;
  endfunction

  // A set is busy while any record of a key that maps onto it is unanswered
  function automatic bit place_busy(logic [10:0] place);
    foreach (order_offer[i])
      if (key_place(order_offer[i][31:0]) == place)
        return 1'b1;
    foreach (report_offer[i])
      if (key_place(report_offer[i][31:0]) == place)
        return 1'b1;
    foreach (model.order_queue[i])
      if (key_place(model.order_queue[i].data[31:0]) == place)
        return 1'b1;
    foreach (model.report_queue[i])
      if (key_place(model.report_queue[i].data[31:0]) == place)
        return 1'b1;
    foreach (model.parked[i])
      if (key_place(model.parked[i].data[31:0]) == place)
        return 1'b1;
    foreach (model.pending[i])
      if (key_place(model.pending[i].data[31:0]) == place)
        return 1'b1;
    return 1'b0;
  endfunction

  // Random traffic. Records of one order are sent only when all earlier
  // records of that order have been answered, so every word has one source.

  bit          generating;
  int          generate_accounts;
  int          generate_banks;
  int          generate_sets;
  bit          generate_parking;
  bit          generate_errors;
  bit          generate_crowding;
  int          reserve_limit;
  int          pool_target;
  logic [31:0] pool[$];
  int          reserved[logic [31:0]];

  function automatic int reserved_total();
    int total;
    logic [31:0] done[$];
    total = 0;
    foreach (reserved[key])
      if (!key_busy(key))
        done.push_back(key);
      else
        total += reserved[key];
    foreach (done[i])
      reserved.delete(done[i]);
    return total;
  endfunction

  function automatic logic [23:0] fresh_quantity();
    case ($urandom_range(0, 3))
      0: return 24'($urandom_range(1, 100));
      1: return 24'($urandom_range(1, 10000));
      default: return 24'($urandom_range(1, 24'hFFFFFF));
    endcase
  endfunction

  function automatic void generate_new_order();
    logic [31:0] key;
    int          tries;
    tries = 0;
    do begin
      key = key_at(3'($urandom_range(0, generate_banks - 1)), 8'($urandom_range(0, generate_sets - 1)),
                   21'($urandom()));
      tries++;
    end while ((used_key.exists(key) || model.occupancy[key_place(key)] >= 2 || place_busy(key_place(key))) &&
               tries < 20);
    if (tries >= 20)
      return;
    used_key[key] = 1'b1;
    order_offer.push_back(order_record(ORDER_NEW, key, fresh_price(), fresh_quantity(),
                                       7'($urandom_range(0, generate_accounts - 1)), 1'($urandom())));
    pool.push_back(key);
  endfunction

  function automatic void generate_error_record();
    logic [31:0] key;
    key = fresh_key();
    case ($urandom_range(0, 3))
      0: order_offer.push_back(order_record(ORDER_CANCEL, key, 0, 0, 0, 0));
      1: order_offer.push_back(order_record(ORDER_REPLACE, key, fresh_price(), fresh_quantity(), 0, 0));
      2: order_offer.push_back(order_record(4'($urandom_range(4, 15)), key, fresh_price(), fresh_quantity(),
                                            7'($urandom()), 1'($urandom())));
      default:
        generate_unknown_report(key);
    endcase
  endfunction

  function automatic void generate_unknown_report(logic [31:0] key);
    if (generate_parking && reserved_total() < reserve_limit) begin
      report_offer.push_back(report_record(REPORT_PARTIAL, key, 16'($urandom_range(1, 5)), fresh_price(),
                                           fresh_quantity(), 2'd0));
      reserved[key] = 1;
    end
  endfunction

  // Reports that arrive out of sequence: the gap filler comes last, or
  // never, or removes the order, so that the reports after it park again
  function automatic void generate_batch(logic [31:0] key, order_t entry, bit lost, bit closing = 1'b0);
    int          count;
    logic [15:0] sequence_list[$];
    logic [23:0] each;
    logic [15:0] first;
    count = $urandom_range(2, 4);
    if (entry.open < 24'(2 * count + 2) || reserved_total() + count > reserve_limit)
      return;
    each = 24'($urandom_range(1, int'(entry.open) / (count + 1)));
    first = entry.next_sequence;
    for (int i = 1; i < count; i++)
      sequence_list.push_back(first + 16'(i));
    sequence_list.shuffle();
    if (!lost && !closing)
      sequence_list.push_back(first);
    foreach (sequence_list[i])
      report_offer.push_back(report_record(REPORT_PARTIAL, key, sequence_list[i], fresh_price(), each, 2'd0));
    if (closing && $urandom_range(0, 1) == 0)
      report_offer.push_back(report_record(REPORT_FILL, key, first, fresh_price(), entry.open, 2'd0));
    else if (closing)
      report_offer.push_back(report_record(REPORT_CANCEL_ACK, key, first, 0, 0, 2'd0));
    reserved[key] = count;
  endfunction

  function automatic void generate_for_order(logic [31:0] key);
    order_t      entry;
    int          roll_value;
    logic [15:0] sequence_number;
    logic [23:0] quantity;
    entry = model.orders[key];
    sequence_number = entry.next_sequence;
    roll_value = $urandom_range(0, 99);
    if (roll_value < 8)
      order_offer.push_back(order_record(ORDER_CANCEL, key, 0, 0, 0, 0));
    else if (roll_value < 16)
      order_offer.push_back(order_record(ORDER_REPLACE, key, fresh_price(), fresh_quantity(), 0, 0));
    else if (roll_value < 24) begin
      case ($urandom_range(0, 2))
        0: quantity = entry.open;
        1: quantity = entry.open > 1 ? entry.open - 24'($urandom_range(1, int'(entry.open) - 1)) : entry.open;
        default: quantity = entry.open + 24'($urandom_range(1, 1000));
      endcase
      report_offer.push_back(report_record(REPORT_FILL, key, sequence_number, fresh_price(), quantity, 2'd0));
    end else if (roll_value < 29)
      report_offer.push_back(report_record(REPORT_CANCEL_ACK, key, sequence_number, 0, 0, 2'd0));
    else if (roll_value < 38) begin
      case ($urandom_range(0, 5))
        0: report_offer.push_back(report_record(REPORT_REJECT, key, sequence_number, 0, 0, REJECTED_NEW));
        1, 2: report_offer.push_back(report_record(REPORT_REJECT, key, sequence_number, 0, 0, REJECTED_CANCEL));
        3, 4: report_offer.push_back(report_record(REPORT_REJECT, key, sequence_number, fresh_price(), fresh_quantity(),
                                                   REJECTED_REPLACE));
        default:
          if (generate_errors)
            report_offer.push_back(report_record(REPORT_REJECT, key, sequence_number, 0, 0, 2'd0));
      endcase
    end else if (roll_value < 40 && generate_errors)
      report_offer.push_back(report_record(4'($urandom_range(5, 15)), key, sequence_number, fresh_price(),
                                           fresh_quantity(), 2'd0));
    else if (roll_value < 44 && generate_errors && sequence_number > 1)
      report_offer.push_back(report_record(REPORT_PARTIAL, key, 16'($urandom_range(1, int'(sequence_number) - 1)),
                                           fresh_price(), 24'd1, 2'd0));
    else if (roll_value < 47 && generate_errors && !place_busy(key_place(key)))
      order_offer.push_back(order_record(ORDER_NEW, key, fresh_price(), fresh_quantity(),
                                         7'($urandom_range(0, generate_accounts - 1)), 1'($urandom())));
    else if (roll_value < 60 && generate_parking)
      generate_batch(key, entry, 1'b0);
    else if (roll_value < 63 && generate_parking)
      generate_batch(key, entry, 1'b1);
    else if (roll_value < 70 && generate_crowding)
      generate_batch(key, entry, 1'b0, 1'b1);
    else begin
      quantity = $urandom_range(0, 5) == 0 ? entry.open + 24'($urandom_range(0, 50)) :
                 24'($urandom_range(1, entry.open > 4 ? int'(entry.open) / 4 : 1));
      report_offer.push_back(report_record(REPORT_PARTIAL, key, sequence_number, fresh_price(), quantity, 2'd0));
    end
  endfunction

  function automatic void generate_step(bit fill = 1'b0);
    int          roll_value;
    int          index;
    logic [31:0] key;
    if (!fill && order_offer.size() > 2 && report_offer.size() > 2)
      return;
    roll_value = $urandom_range(0, 99);
    if (pool.size() == 0 || pool.size() < pool_target && roll_value < 35) begin
      generate_new_order();
      return;
    end
    if (generate_crowding && roll_value >= 80) begin
      generate_unknown_report(fresh_key());
      return;
    end
    if (generate_errors && roll_value >= 96) begin
      generate_error_record();
      return;
    end
    for (int tries = 0; tries < 4; tries++) begin
      index = $urandom_range(0, pool.size() - 1);
      key = pool[index];
      if (key_busy(key))
        continue;
      if (!model.is_open(key)) begin
        pool.delete(index);
        return;
      end
      generate_for_order(key);
      return;
    end
  endfunction

  always @(posedge clk)
    if (generating)
      generate_step();

  // Tests

  // Sustained workload: preload, then both streams every cycle with each
  // group of eight records on the eight banks, then a latency probe.
  task automatic test_workload();
    logic [31:0] even_keys[4][$];
    logic [31:0] odd_keys[4][$];
    logic [15:0] sequence_list[logic [31:0]];
    logic [31:0] key;
    longint      window_start;
    longint      window_records;
    longint      steady_start_ns;
    int          window;
    int          steady;
    longint      latency_worst;

    // preload, every bank in turn
    for (int set = 0; set < 96; set++)
      for (int bank = 0; bank < 8; bank++) begin
        key = fresh_key_at(3'(bank), 8'(set));
        if (bank % 2 == 0)
          even_keys[bank / 2].push_back(key);
        else
          odd_keys[bank / 2].push_back(key);
        sequence_list[key] = 16'd1;
        push_order(order_record(ORDER_NEW, key, 32'($urandom_range(1, 1 << 20)),
                                24'($urandom_range(1 << 22, (1 << 23) - 1)), 7'($urandom_range(0, 31)),
                                1'($urandom())));
      end
    wait_quiet();

    // steady traffic: replaces on the even banks, partial fills on the odd banks
    steady = 6500;
    for (int i = 0; i < steady; i++) begin
      key = even_keys[i % 4][(i / 4) % even_keys[i % 4].size()];
      push_order(order_record(ORDER_REPLACE, key, 32'($urandom_range(1, 1 << 20)),
                              24'($urandom_range(1 << 22, (1 << 23) - 1)), 0, 0));
      key = odd_keys[i % 4][(i / 4) % odd_keys[i % 4].size()];
      push_report(report_record(REPORT_PARTIAL, key, sequence_list[key], 32'($urandom_range(1, 1 << 20)),
                                24'($urandom_range(1, 64)), 2'd0));
      sequence_list[key]++;
    end
    steady_start_ns = longint'($realtime);
    wait_cycles(500);
    window = 10000;
    window_start = records_taken;
    for (int i = 0; i < window; i++) begin
      @(posedge clk);
      if (order_offer.size() == 0 || report_offer.size() == 0)
        fail("the steady traffic ran out inside the window");
    end
    window_records = records_taken - window_start;
    $display("FIGURE records_per_kcycle %0d", window_records * 1000 / window);
    $display("FIGURE steady_start_ns %0d", steady_start_ns);
    $display("FIGURE steady_end_ns %0d", longint'($realtime));
    if (window_records < longint'(window) - 1)
      fail($sformatf("%0d records in %0d cycles, one a cycle is specified", window_records, window));
    wait_quiet();

    // latency probe on an idle engine, one record from each stream
    latency_worst = 0;
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      probe_armed = 1'b1;
      if (i % 2 == 0)
        push_order(order_record(ORDER_REPLACE, even_keys[i % 4][i], 32'($urandom_range(1, 1 << 20)),
                                24'($urandom_range(1 << 22, (1 << 23) - 1)), 0, 0));
      else begin
        key = odd_keys[i % 4][i];
        push_report(report_record(REPORT_PARTIAL, key, sequence_list[key], 32'($urandom_range(1, 1 << 20)), 24'd3, 2'd0));
        sequence_list[key]++;
      end
      wait_quiet(24);
      if (probe_latency > latency_worst)
        latency_worst = probe_latency;
    end
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_worst > 11)
      fail($sformatf("delta_valid %0d cycles after the record was taken, 11 at most", latency_worst));
  endtask

  // Random traffic with parking, replays, expiry, errors and random delta_ready
  task automatic test_random();
    generate_accounts = 16;

    // an even seed crowds the orders into two banks of 16 sets each
    if (seed % 2 == 0) begin
      generate_banks = 2;
      generate_sets = 16;
    end
    generate_parking = 1'b1;
    generate_errors = 1'b1;
    pool_target = 48;
    set_park_age(16'd400);
    generating = 1'b1;
    for (int step = 0; step < 60; step++) begin
      order_rate = $urandom_range(50, 100);
      report_rate = $urandom_range(50, 100);
      ready_rate = $urandom_range(0, 3) == 0 ? $urandom_range(0, 30) : $urandom_range(70, 100);
      repeat ($urandom_range(100, 400)) @(posedge clk);
      read_total_later(7'($urandom_range(0, generate_accounts - 1)), 1'($urandom()), 1'($urandom()));
    end
    generating = 1'b0;
    order_rate = 100;
    report_rate = 100;
    wait_parked_empty(4000);

    // the buffer crowded past its size, with batches whose gap filler
    // removes the order, so that replays park again while reports overflow
    generate_crowding = 1'b1;
    reserve_limit = 3 * PARK_ENTRIES;
    generating = 1'b1;
    for (int step = 0; step < 12; step++) begin
      order_rate = $urandom_range(50, 100);
      report_rate = $urandom_range(50, 100);
      ready_rate = $urandom_range(70, 100);
      repeat ($urandom_range(100, 400)) @(posedge clk);
    end
    generating = 1'b0;
    order_rate = 100;
    report_rate = 100;
    wait_parked_empty(4000);
  endtask

  // Core reset in mid-traffic. With access_at_fall, valid is high on every
  // input port in the cycle rst_n falls; without, a register read is offered
  // in the first clk_ctl cycle after rst_n rises.
  task automatic core_reset_episode(int length, bit access_at_fall);
    logic [63:0] kept;
    logic [31:0] data;
    logic [31:0] high;
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    logic [31:0] old_key;
    logic [31:0] park_age_read;
    longint      rise;
    longint      read_edge;
    longint      write_edge;

    generating = 1'b1;
    order_rate = 100;
    report_rate = 100;
    ready_rate = 80;
    wait_cycles(1500);

    // the high-word copy belongs to the control half and outlives a core reset
    read_total(7'(0), 1'b0, 1'b0, kept);
    set_park_age(16'd77);
    generating = 1'b0;
    old_key = pool.size() > 0 ? pool[0] : 32'd0;
    while (order_offer.size() < 4 || report_offer.size() < 4 || !order_valid || !report_valid) begin
      repeat (8)
        generate_step(1'b1);
      @(posedge clk);
    end

    // records on both streams, and with access_at_fall a read and a write, in the cycle rst_n falls
    control_drive_point();
    rst_n = 1'b0;
    if (!order_valid || !report_valid)
      fail("stream valid low in the reset cycle");

    // only the records on offer stay, and they are taken after the sweep
    order_offer = order_offer[0:0];
    report_offer = report_offer[0:0];
    pool.delete();
    reserved.delete();

    fork
      begin
        repeat (length) @(negedge clk);
        if (!access_at_fall)
          control_drive_point();
        rst_n = 1'b1;
        rise = now();
        watch_first_accept = 1'b1;
        if (!access_at_fall) begin
          axi_araddr = ADDRESS_STATUS;
          axi_arvalid = 1'b1;
          do
            @(control_sample);
          while (!axi_arready && now() - rise < 64);
          control_drive_point();
          axi_arvalid = 1'b0;
          wait_read_response(data, read_response);
          if (read_response != RESPONSE_SLVERR || data != 0)
            fail($sformatf("STATUS read offered as rst_n rose answered %0d with 0x%08h, expected SLVERR and 0",
                           read_response, data));
        end
      end
      if (access_at_fall) begin
        // both are taken while the core is in reset or sweeping
        axi_read_and_write(ADDRESS_ID, ADDRESS_PARK_AGE, 32'd55, data, read_response, write_response,
                           read_edge, write_edge);
        if (read_response != RESPONSE_SLVERR || data != 0)
          fail($sformatf("ID read in a core reset answered %0d with 0x%08h, expected SLVERR and 0", read_response,
                         data));
        if (write_response != RESPONSE_SLVERR)
          fail("write in a core reset did not complete with SLVERR");
      end
    join
    if (now() - rise > 64)
      fail("the accesses offered at the core reset took too long");

    // in the sweep: registers answer SLVERR, the high-word copy OKAY
    axi_read(ADDRESS_STATUS, data, response);
    if (response != RESPONSE_SLVERR)
      fail("a register read in the sweep did not complete with SLVERR");
    write_expect(ADDRESS_PARK_AGE, 32'd99, 4'hF, RESPONSE_SLVERR);
    read_expect(exposure_address(7'(0), 1'b0, 1'b0, 1'b0), RESPONSE_SLVERR, data);
    read_expect(exposure_address(7'(0), 1'b0, 1'b0, 1'b1), RESPONSE_OKAY, high);
    if (high != kept[63:32])
      fail($sformatf("high-word read in the sweep gave 0x%08h, expected 0x%08h", high, kept[63:32]));
    if (now() - rise > 250)
      fail("the sweep checks ran past the sweep");

    // the records held on offer are taken as the sweep ends, and a register
    // read offered in the next clk_ctl cycle is answered
    while (watch_first_accept && now() - rise < 400)
      @(posedge clk);
    if (watch_first_accept)
      fail("no record taken after the sweep");
    if (first_accept_after_reset - rise > 261)
      fail($sformatf("first record taken %0d cycles after rst_n rose, 260 at most", first_accept_after_reset - rise));
    axi_read(ADDRESS_STATUS, data, response);
    if (response != RESPONSE_OKAY || !data[0])
      fail($sformatf("STATUS read after the first record of the sweep's end answered %0d with 0x%08h", response,
                     data));

    // configuration and counters cleared
    read_expect(ADDRESS_PARK_AGE, RESPONSE_OKAY, park_age_read);
    if (park_age_read[15:0] != PARK_AGE_RESET)
      fail($sformatf("PARK_AGE reads %0d after a core reset", park_age_read[15:0]));
    set_park_age(16'd300);

    // the table was swept: an order open before the reset can be entered again
    if (old_key != 0)
      push_order(order_record(ORDER_NEW, old_key, fresh_price(), 24'd100, 7'd1, 1'b0));
    wait_parked_empty(3000);
    check_totals();
    check_counters();
  endtask

  task automatic test_core_reset();
    generate_accounts = 8;
    generate_parking = 1'b1;
    generate_errors = 1'b1;
    pool_target = 32;
    core_reset_episode(1, 1'b1);
    core_reset_episode(5, 1'b1);
    core_reset_episode(3, 1'b0);
    generating = 1'b1;
    wait_cycles(1000);
    generating = 1'b0;
  endtask

  // Control reset in mid-access while records flow
  task automatic test_control_reset();
    logic [31:0] data;
    logic [31:0] high;
    logic [1:0]  response;
    logic [6:0]  account;
    logic [6:0]  other;
    int          from;
    int          waited;
    bit          returned;
    int          cut;
    readback_t   readback;
    logic [12:0] address;
    logic [1:0]  write_response;
    bit          with_write;
    longint      rise;
    longint      read_edge;
    longint      write_edge;
    longint      latest_take;
    int          writes_through_reset;

    generate_accounts = 8;
    generate_parking = 1'b0;
    generate_errors = 1'b0;
    pool_target = 32;
    set_park_age(16'd600);
    generating = 1'b1;
    wait_cycles(800);
    cut = 0;
    latest_take = 0;
    writes_through_reset = 0;
    for (int delay = 0; delay < 16; delay++) begin
      account = 7'($urandom_range(0, 3));
      other = 7'($urandom_range(4, 7));

      // exposure readback cut off by the control reset
      control_drive_point();
      axi_araddr = exposure_address(account, 1'b0, 1'b0, 1'b0);
      axi_arvalid = 1'b1;
      waited = 0;
      forever begin
        @(control_sample);
        if (axi_arready)
          break;
        if (++waited > AXI_LIMIT)
          fail("exposure read never taken");
      end
      control_drive_point();
      axi_arvalid = 1'b0;
      returned = 1'b0;
      for (int i = 0; i < delay; i++) begin
        @(control_sample);
        if (axi_rvalid)
          returned = 1'b1;
        control_drive_point();
      end
      if (!returned)
        cut++;
      rst_ctl_n = 1'b0;

      // the next read, and in every other pair of episodes a PARK_AGE write,
      // are offered during the reset and stay on offer into the first cycle after it
      if (delay % 2 == 0) begin
        address = ADDRESS_ID;
        readback.from = 0;
      end else begin
        address = exposure_address(other, 1'b1, 1'b1, 1'b0);
        from = model.history_length(other, 1'b1, 1'b1);
      end
      with_write = delay % 4 >= 2;
      fork
        begin
          repeat (1 + delay % 3)
            control_drive_point();
          rst_ctl_n = 1'b1;
          rise = now();
        end
        if (with_write)
          axi_read_and_write(address, ADDRESS_PARK_AGE, 32'd600 + 32'(delay), data, response, write_response,
                             read_edge, write_edge);
        else begin
          axi_araddr = address;
          axi_arvalid = 1'b1;
          waited = 0;
          forever begin
            @(control_sample);
            if (axi_arready) begin
              read_edge = now();
              break;
            end
            if (++waited > AXI_LIMIT)
              fail("read after the control reset never taken");
          end
          control_drive_point();
          axi_arvalid = 1'b0;
          wait_read_response(data, response);
        end
      join
      if (read_edge - rise > latest_take)
        latest_take = read_edge - rise;
      if (response != RESPONSE_OKAY)
        fail("read after the control reset did not complete with OKAY");
      if (with_write) begin
        if (write_response != RESPONSE_OKAY)
          fail("PARK_AGE write after the control reset did not complete with OKAY");
        if (write_edge < read_edge)
          fail("the write offered with a read through a control reset was taken first");
        model.park_age = 16'd600 + 16'(delay);
        writes_through_reset++;
      end
      if (delay % 2 == 0) begin
        if (data != ID_VALUE)
          fail($sformatf("ID read after a control reset gave 0x%08h", data));
      end else begin
        // no low-word read since the control reset except this one
        read_expect(exposure_address(other, 1'b1, 1'b1, 1'b1), RESPONSE_OKAY, high);
        readback.account = other;
        readback.side = 1'b1;
        readback.filled = 1'b1;
        readback.value = {high, data};
        readback.from = from;
        readbacks.push_back(readback);
      end

      // a high-word read before any low-word read gives 0
      if (delay == 4) begin
        control_drive_point();
        rst_ctl_n = 1'b0;
        control_drive_point();
        rst_ctl_n = 1'b1;
        read_expect(exposure_address(account, 1'b0, 1'b0, 1'b1), RESPONSE_OKAY, high);
        if (high != 0)
          fail("high-word read before any low-word read since the control reset was not 0");
      end
      wait_cycles($urandom_range(10, 60));
    end
    if (cut == 0)
      fail("no exposure readback was cut off by the control reset");
    $display("note: %0d of 16 readbacks cut off before their data returned", cut);
    $display("note: reads offered in a control reset taken at most %0d clk cycles after rst_ctl_n rose, %0d with a write",
             latest_take, writes_through_reset);
    generating = 1'b0;

    // the core kept the configuration last written
    check_register(ADDRESS_PARK_AGE, {16'd0, model.park_age}, 32'h0000_FFFF);
  endtask

  // Registers, responses, strobes and exposure readback while records flow
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0]  response;
    logic [1:0]  write_response;
    logic [63:0] value;
    logic [12:0] read_only[$];
    logic [12:0] unmapped[$];
    longint      read_edge;
    longint      write_edge;

    // reset values
    read_expect(exposure_address(7'd3, 1'b0, 1'b0, 1'b1), RESPONSE_OKAY, data);
    if (data != 0)
      fail("high-word read before any low-word read was not 0");
    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
    check_register(ADDRESS_STATUS, 32'h0000_0001, 32'h0000_FF01);
    check_register(ADDRESS_PARK_AGE, {16'd0, PARK_AGE_RESET}, 32'h0000_FFFF);
    for (int i = 0; i < 8; i++)
      check_register(ADDRESS_ORDERS + 13'(4 * i), 32'd0, 32'hFFFF_FFFF);

    // PARK_AGE and its byte strobes
    write_expect(ADDRESS_PARK_AGE, 32'h0000_1234, 4'hF, RESPONSE_OKAY);
    check_register(ADDRESS_PARK_AGE, 32'h1234, 32'h0000_FFFF);
    write_expect(ADDRESS_PARK_AGE, 32'hFFFF_AB99, 4'b0010, RESPONSE_OKAY);
    check_register(ADDRESS_PARK_AGE, 32'hAB34, 32'h0000_FFFF);
    write_expect(ADDRESS_PARK_AGE, 32'hFFFF_FF56, 4'b0001, RESPONSE_OKAY);
    check_register(ADDRESS_PARK_AGE, 32'hAB56, 32'h0000_FFFF);
    write_expect(ADDRESS_PARK_AGE, 32'h0000_0000, 4'b0000, RESPONSE_OKAY);
    check_register(ADDRESS_PARK_AGE, 32'hAB56, 32'h0000_FFFF);
    write_expect(ADDRESS_PARK_AGE, 32'h5555_0321, 4'b1100, RESPONSE_OKAY);
    check_register(ADDRESS_PARK_AGE, 32'hAB56, 32'h0000_FFFF);
    write_expect(ADDRESS_PARK_AGE, 32'hFFFF_FFFF, 4'hF, RESPONSE_OKAY);
    check_register(ADDRESS_PARK_AGE, 32'hFFFF, 32'h0000_FFFF);
    set_park_age(16'd2000);

    // read-only and unmapped addresses
    read_only = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_ORDERS, ADDRESS_REPORTS, ADDRESS_DELTAS, ADDRESS_MISMATCHES,
                  ADDRESS_PARKED, ADDRESS_REPLAYS, ADDRESS_EXPIRED, ADDRESS_OVERFLOWS,
                  exposure_address(7'd0, 1'b0, 1'b0, 1'b0), exposure_address(7'd127, 1'b1, 1'b1, 1'b1)};
    foreach (read_only[i])
      write_expect(read_only[i], 32'hFFFF_FFFF, 4'hF, RESPONSE_SLVERR);
    unmapped = '{13'h00C, 13'h030, 13'h034, 13'h0FC, 13'h100, 13'h800, 13'h0FFC};
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'h0000_0010, 4'hF, RESPONSE_SLVERR);
      read_expect(unmapped[i], RESPONSE_SLVERR, data);
    end
    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
    check_register(ADDRESS_PARK_AGE, 32'd2000, 32'h0000_FFFF);
    for (int i = 0; i < 8; i++)
      check_register(ADDRESS_ORDERS + 13'(4 * i), 32'd0, 32'hFFFF_FFFF);
    read_expect(exposure_address(7'd0, 1'b0, 1'b0, 1'b0), RESPONSE_OKAY, data);
    if (data != 0)
      fail("exposure total not zero after reset");

    // a read and a write offered at the same edge: the read is taken first
    for (int round = 0; round < 2; round++) begin
      old_value = round == 0 ? 32'd2000 : 32'd2100;
      control_drive_point();
      axi_read_and_write(ADDRESS_PARK_AGE, ADDRESS_PARK_AGE, old_value + 32'd100, data, response, write_response,
                         read_edge, write_edge);
      if (write_edge < read_edge)
        fail("the write was taken before the read offered at the same edge");
      if (response != RESPONSE_OKAY || write_response != RESPONSE_OKAY)
        fail("read and write offered together did not both complete with OKAY");
      if (data != old_value)
        fail($sformatf("read offered with a write gave %0d, expected the old value %0d", data, old_value));
      check_register(ADDRESS_PARK_AGE, old_value + 32'd100, 32'h0000_FFFF);
    end
    model.park_age = 16'd2200;

    // exposure readback while records flow, with slow response ready
    generate_accounts = 4;
    generate_parking = 1'b0;
    generate_errors = 1'b1;
    pool_target = 40;
    generating = 1'b1;
    wait_cycles(400);
    for (int i = 0; i < 60; i++) begin
      axi_ready_rate = i % 2 == 0 ? 100 : 40;
      read_total_later(7'($urandom_range(0, 3)), 1'($urandom()), 1'($urandom()));
    end
    axi_ready_rate = 100;

    // the high word comes from the last low-word read, whatever its address
    generating = 1'b0;
    wait_quiet();
    for (int i = 0; i < 4; i++) begin
      read_expect(exposure_address(7'(i), 1'b0, 1'b1, 1'b0), RESPONSE_OKAY, data);
      value = model.total(7'(i), 1'b0, 1'b1);
      if (data != value[31:0])
        fail("low word of a quiet total is wrong");
      read_expect(exposure_address(7'(i + 1), 1'b1, 1'b0, 1'b1), RESPONSE_OKAY, data);
      if (data != value[63:32])
        fail($sformatf("high word 0x%08h after a low-word read of another total, expected 0x%08h", data,
                       value[63:32]));
    end

    // write responses held against a slow bready
    axi_ready_rate = 30;
    for (int i = 0; i < 12; i++)
      set_park_age(16'(2300 + i));
    axi_ready_rate = 100;
    check_register(ADDRESS_PARK_AGE, 32'd2311, 32'h0000_FFFF);

    // every counter, read while idle
    check_counters();
  endtask

  // Full sets, duplicate keys and ways freed by removal
  task automatic test_full_set();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] keys[$];
    logic [31:0] price;
    logic [6:0]  account;

    set_park_age(16'd500);
    for (int bank = 0; bank < 8; bank++) begin
      logic [7:0] set;
      set = 8'($urandom_range(128, 255));
      first = fresh_key_at(3'(bank), set);
      second = fresh_key_at(3'(bank), set);
      third = fresh_key_at(3'(bank), set);
      account = 7'(bank);

      // two orders in consecutive cycles take both ways, a third is refused
      @(posedge clk);
      push_order(order_record(ORDER_NEW, first, fresh_price(), 24'd100, account, 1'b0));
      push_order(order_record(ORDER_NEW, second, fresh_price(), 24'd200, account, 1'b1));
      push_order(order_record(ORDER_NEW, third, fresh_price(), 24'd300, account, 1'b0));
      wait_quiet(24);
      if (last_word[127:124] != CODE_FULL_SET)
        fail("third order to a set not refused as a full set");

      // a duplicate key in a full set: full set is the lower code
      price = fresh_price();
      send_expect(order_record(ORDER_NEW, first, price, 24'd5, 7'd99, 1'b1), 1'b1,
                  delta_word(CODE_FULL_SET, 3'd1, 7'd99, 1'b1, 57'd0, {8'd0, 16'd0, first}));

      // remove one order, four ways in turn
      case (bank % 4)
        0: send_quiet(report_record(REPORT_FILL, first, 16'd1, fresh_price(), 24'd100, 2'd0), 1'b0);
        1: send_quiet(report_record(REPORT_PARTIAL, first, 16'd1, fresh_price(), 24'd100, 2'd0), 1'b0);
        2: send_quiet(report_record(REPORT_CANCEL_ACK, first, 16'd1, 0, 0, 2'd0), 1'b0);
        default: send_quiet(report_record(REPORT_REJECT, first, 16'd1, 0, 0, REJECTED_NEW), 1'b0);
      endcase
      if (model.is_open(first))
        fail("order not removed");

      // the freed way takes a new order; then a duplicate key gives code 10
      send_quiet(order_record(ORDER_NEW, third, fresh_price(), 24'd300, account, 1'b0), 1'b1);
      if (last_word[127:124] != CODE_APPLIED)
        fail("new order not entered in a freed way");
      send_quiet(report_record(REPORT_CANCEL_ACK, second, 16'd1, 0, 0, 2'd0), 1'b0);
      price = fresh_price();
      send_expect(order_record(ORDER_NEW, third, price, 24'd7, 7'd98, 1'b0), 1'b1,
                  delta_word(CODE_DUPLICATE_KEY, 3'd1, 7'd98, 1'b0, 57'd0, {8'd0, 16'd0, third}));

      // a removed key can be entered again, and both ways serve reports
      send_quiet(order_record(ORDER_NEW, first, fresh_price(), 24'd50, account, 1'b1), 1'b1);
      if (last_word[127:124] != CODE_APPLIED)
        fail("removed key not entered again");
      @(posedge clk);
      push_report(report_record(REPORT_PARTIAL, first, 16'd1, fresh_price(), 24'd10, 2'd0));
      push_report(report_record(REPORT_PARTIAL, third, 16'd1, fresh_price(), 24'd10, 2'd0));
      wait_quiet(24);
    end

    // many full sets in one bank, refusals, then removal of every order
    keys.delete();
    for (int set = 0; set < 24; set++) begin
      keys.push_back(fresh_key_at(3'd5, 8'(set)));
      keys.push_back(fresh_key_at(3'd5, 8'(set)));
    end
    foreach (keys[i])
      push_order(order_record(ORDER_NEW, keys[i], fresh_price(), 24'd1000, 7'(i % 8), 1'(i % 2)));
    for (int set = 0; set < 24; set++)
      push_order(order_record(ORDER_NEW, fresh_key_at(3'd5, 8'(set)), fresh_price(), 24'd1, 7'd9, 1'b0));
    wait_quiet();
    foreach (keys[i])
      push_report(report_record(i % 3 == 0 ? REPORT_CANCEL_ACK : REPORT_FILL, keys[i], 16'd1, fresh_price(),
                                24'd1000, 2'd0));
    wait_quiet();
    foreach (keys[i])
      if (model.is_open(keys[i]))
        fail("order left open");
  endtask

  // Parking overflow, expiry and the gap rule
  task automatic test_overflow_expiry();
    logic [31:0] key;
    logic [31:0] stale_key;
    logic [31:0] keys[$];
    logic [31:0] price;
    logic [31:0] expired_before;
    logic [31:0] replays_before;
    logic [6:0]  account;
    longint      words;
    longint      start;
    longint      refusal_edge;

    set_park_age(16'd64);
    account = 7'd5;

    // an order that expects sequence 4
    key = fresh_key();
    send_quiet(order_record(ORDER_NEW, key, 32'd1000, 24'd100000, account, 1'b0), 1'b1);
    for (int sequence_number = 1; sequence_number <= 3; sequence_number++)
      send_quiet(report_record(REPORT_PARTIAL, key, 16'(sequence_number), fresh_price(), 24'd10, 2'd0), 1'b0);

    // sixteen reports of unknown orders fill the buffer
    @(posedge clk);
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      keys.push_back(fresh_key());
      push_report(report_record(REPORT_PARTIAL, keys[i], 16'(1 + i % 3), fresh_price(), 24'd1, 2'd0));
    end
    wait_quiet(24);
    if (model.parked.size() != PARK_ENTRIES)
      fail("the buffer did not fill");
    check_register(ADDRESS_STATUS, {16'd0, 8'(PARK_ENTRIES), 8'd1}, 32'h0000_FF01);

    // report 5 overflows; a report of an unknown order too; in-sequence records still flow
    price = fresh_price();
    stale_key = fresh_key();
    @(posedge clk);
    push_report(report_record(REPORT_PARTIAL, key, 16'd5, price, 24'd10, 2'd0));
    push_report(report_record(REPORT_CANCEL_ACK, stale_key, 16'd2, 0, 0, 2'd0));
    push_order(order_record(ORDER_REPLACE, key, 32'd1000, 24'd100000, 0, 0));
    wait_quiet(24);
    if (model.overflows != 2)
      fail("reports that met a full buffer were not refused with code 7");
    if (!model.is_open(key))
      fail("order lost");

    // the sixteen expire as stale
    wait_parked_empty(2000);
    if (model.expired != PARK_ENTRIES)
      fail("the stale reports did not all expire");

    // report 4 applies, 6 and 7 park; 6 expires with code 1 and 7 follows at once
    send_quiet(report_record(REPORT_PARTIAL, key, 16'd4, fresh_price(), 24'd10, 2'd0), 1'b0);
    expired_before = model.expired;
    replays_before = model.replays;
    send_quiet(report_record(REPORT_PARTIAL, key, 16'd6, fresh_price(), 24'd10, 2'd0), 1'b0);
    wait_cycles(30);
    send_quiet(report_record(REPORT_PARTIAL, key, 16'd7, fresh_price(), 24'd10, 2'd0), 1'b0);
    wait_parked_empty(2000);
    if (model.expired != expired_before + 1 || model.replays != replays_before + 2)
      fail("report 6 did not expire alone with report 7 replayed after it");
    if (model.orders[key].next_sequence != 16'd8)
      fail("the order does not expect sequence 8");
    check_counters();

    // a duplicate from expiry: 1 is lost, 2 parks twice
    key = fresh_key();
    send_quiet(order_record(ORDER_NEW, key, 32'd2000, 24'd5000, account, 1'b1), 1'b1);
    send_quiet(report_record(REPORT_PARTIAL, key, 16'd2, fresh_price(), 24'd10, 2'd0), 1'b0);
    wait_cycles(30);
    send_quiet(report_record(REPORT_PARTIAL, key, 16'd2, fresh_price(), 24'd10, 2'd0), 1'b0);
    wait_parked_empty(2000);
    if (last_word[127:124] != CODE_DUPLICATE)
      fail("a duplicate that expired did not give code 4");

    // a stale report of a closed order
    key = fresh_key();
    send_quiet(order_record(ORDER_NEW, key, 32'd3000, 24'd10, account, 1'b0), 1'b1);
    send_quiet(report_record(REPORT_FILL, key, 16'd1, fresh_price(), 24'd10, 2'd0), 1'b0);
    send_quiet(report_record(REPORT_PARTIAL, key, 16'd2, fresh_price(), 24'd10, 2'd0), 1'b0);
    wait_parked_empty(2000);
    if (last_word[127:124] != CODE_STALE || last_word[119:113] != 0)
      fail("a report of a closed order did not expire as stale with account 0");

    // an in-sequence report that is refused still releases the report after it
    for (int round = 0; round < 2; round++) begin
      key = fresh_key();
      send_quiet(order_record(ORDER_NEW, key, 32'd3500 + 32'(round), 24'd1000, account, 1'b1), 1'b1);
      replays_before = model.replays;
      send_quiet(report_record(REPORT_PARTIAL, key, 16'd2, fresh_price(), 24'd10, 2'd0), 1'b0);
      words = words_seen;
      if (round == 0)
        push_report(report_record(REPORT_REJECT, key, 16'd1, 0, 0, REJECTED_CANCEL));
      else
        push_report(report_record(4'd12, key, 16'd1, fresh_price(), 24'd10, 2'd0));

      // the search on the refusal replays report 2 long before it could expire
      start = now();
      while (words_seen == words && now() - start < 100)
        @(posedge clk);
      refusal_edge = last_word_edge;
      while (words_seen < words + 2 && now() - refusal_edge <= REFUSAL_REPLAY_LIMIT)
        @(posedge clk);
      if (words_seen < words + 2)
        fail($sformatf("report parked behind a refused report gave no word within %0d cycles of the refusal",
                       REFUSAL_REPLAY_LIMIT));
      wait_parked_empty(2000);
      if (model.replays != replays_before + 1 || model.orders[key].next_sequence != 16'd3)
        fail("a report parked behind a refused report was not replayed");
      check_counters();
    end

    // one search replays every parked report that matches
    key = fresh_key();
    send_quiet(order_record(ORDER_NEW, key, 32'd3600, 24'd1000, account, 1'b1), 1'b1);
    send_quiet(report_record(REPORT_PARTIAL, key, 16'd2, fresh_price(), 24'd10, 2'd0), 1'b0);
    send_quiet(report_record(REPORT_PARTIAL, key, 16'd2, fresh_price(), 24'd10, 2'd0), 1'b0);
    replays_before = model.replays;
    send_quiet(report_record(REPORT_PARTIAL, key, 16'd1, fresh_price(), 24'd10, 2'd0), 1'b0);
    wait_parked_empty(2000);
    if (model.replays != replays_before + 2 || last_word[127:124] != CODE_DUPLICATE)
      fail("a search did not replay both copies of a parked report");
    check_counters();

    // the lowest parked sequence expires first, whatever the order of parking
    for (int round = 0; round < 7; round++) begin
      logic [15:0] parked_sequences[$];
      logic [15:0] expected_sequences[$];
      int          expired_count;
      case (round)
        0: parked_sequences = '{16'd6, 16'd4};
        1: parked_sequences = '{16'd5, 16'd4};
        2: parked_sequences = '{16'd12, 16'd8};
        3: parked_sequences = '{16'd24, 16'd16};
        4: parked_sequences = '{16'd20, 16'd4};
        5: parked_sequences = '{16'd48, 16'd16};
        default: parked_sequences = '{16'd9, 16'd5, 16'd17, 16'd3};
      endcase
      key = fresh_key();
      send_quiet(order_record(ORDER_NEW, key, 32'd4000 + 32'(round), 24'd100000, account, 1'b0), 1'b1);
      if (round == 0)
        send_quiet(report_record(REPORT_PARTIAL, key, 16'd1, fresh_price(), 24'd10, 2'd0), 1'b0);
      @(posedge clk);
      foreach (parked_sequences[i])
        push_report(report_record(REPORT_PARTIAL, key, parked_sequences[i], fresh_price(), 24'd10, 2'd0));
      expected_sequences = parked_sequences;
      expected_sequences.sort();
      expired_count = 1;
      for (int i = 1; i < expected_sequences.size(); i++)
        if (expected_sequences[i] != expected_sequences[i - 1] + 16'd1)
          expired_count++;
      expired_before = model.expired;
      wait_parked_empty(2000);
      if (model.expired - expired_before != expired_count ||
          model.orders[key].next_sequence != expected_sequences[$] + 16'd1)
        fail("parked reports did not expire lowest sequence first");
    end

    // the same with pairs in every entry, the higher sequence in the lower entry
    for (int round = 0; round < 10; round++) begin
      logic [15:0] high;
      logic [15:0] low;
      logic [31:0] pair_keys[$];
      int          offset;
      case (round / 2)
        0: begin high = 16'd6; low = 16'd4; end
        1: begin high = 16'd5; low = 16'd4; end
        2: begin high = 16'd12; low = 16'd8; end
        3: begin high = 16'd24; low = 16'd16; end
        default: begin high = 16'd48; low = 16'd16; end
      endcase
      offset = round % 2;
      for (int m = 0; m < (PARK_ENTRIES - offset) / 2; m++) begin
        pair_keys.push_back(fresh_key());
        push_order(order_record(ORDER_NEW, pair_keys[m], fresh_price(), 24'd100000, account, 1'b0));
      end
      wait_quiet(24);
      @(posedge clk);
      for (int i = 0; i < offset; i++)
        push_report(report_record(REPORT_PARTIAL, fresh_key(), 16'd1, fresh_price(), 24'd1, 2'd0));
      foreach (pair_keys[m]) begin
        push_report(report_record(REPORT_PARTIAL, pair_keys[m], high, fresh_price(), 24'd10, 2'd0));
        push_report(report_record(REPORT_PARTIAL, pair_keys[m], low, fresh_price(), 24'd10, 2'd0));
      end
      wait_parked_empty(3000);
      foreach (pair_keys[m])
        if (model.orders[pair_keys[m]].next_sequence != high + 16'd1)
          fail("pairs of parked reports did not leave lowest sequence first");
    end

    // a lower report, or the gap filler, taken while the expiry of a higher
    // one is under way; then records of the key on both streams
    set_park_age(16'd100);
    for (int offset = 116; offset <= 130; offset++)
      lower_report_episode(offset, 1'b0);
    for (int offset = 116; offset <= 130; offset++)
      lower_report_episode(offset, 1'b1);
    for (int start = 95; start <= 125; start += 10)
      busy_key_episode(start);
    set_park_age(16'd64);

    // the full check counts the insert not yet stored: with one entry free,
    // three reports back to back park once and overflow twice
    @(posedge clk);
    for (int i = 0; i < PARK_ENTRIES - 1; i++)
      push_report(report_record(REPORT_PARTIAL, fresh_key(), 16'd1, fresh_price(), 24'd1, 2'd0));
    wait_quiet(24);
    key = fresh_key();
    expired_before = model.overflows;
    @(posedge clk);
    for (int s = 1; s <= 3; s++)
      push_report(report_record(REPORT_PARTIAL, key, 16'(s), fresh_price(), 24'd1, 2'd0));
    wait_quiet(24);
    if (model.overflows != expired_before + 2 || model.parked.size() != PARK_ENTRIES)
      fail("three reports with one entry free did not park once and overflow twice");
    wait_parked_empty(2000);

    // overflow while expiries leave, in a burst of unknown reports
    @(posedge clk);
    for (int i = 0; i < 40; i++)
      push_report(report_record(REPORT_PARTIAL, fresh_key(), 16'd1, fresh_price(), 24'd1, 2'd0));
    wait_parked_empty(3000);

    // a replay that parks again keeps its entry; the first case waits for
    // the full buffer to expire at the largest PARK_AGE
    park_again_episode(4, 1'b1);
    for (int offset = 1; offset <= 12; offset++)
      park_again_episode(offset, 1'b0);
  endtask

  // A full buffer holds report 2 of an order, whose cancel acknowledgment
  // then removes it and finds report 2. A report of an unknown order taken
  // offset cycles after the acknowledgment is refused with code 7, and
  // report 2 parks again and expires as stale.
  task automatic park_again_episode(int offset, bit expire_at_age);
    logic [31:0] key;
    logic [31:0] late_key;
    logic [31:0] overflows_before;
    logic [31:0] parked_before;
    logic [31:0] expired_before;
    longint      taken;
    longint      acknowledged;

    set_park_age(16'hFFFF);
    key = fresh_key();
    send_expect(order_record(ORDER_NEW, key, 32'd10, 24'd100, 7'd6, 1'b0), 1'b1,
                delta_word(CODE_APPLIED, 3'd1, 7'd6, 1'b0, 57'd1000, 56'd0));
    @(posedge clk);
    for (int i = 0; i < PARK_ENTRIES - 1; i++)
      push_report(report_record(REPORT_PARTIAL, fresh_key(), 16'd1, fresh_price(), 24'd1, 2'd0));
    push_report(report_record(REPORT_PARTIAL, key, 16'd2, fresh_price(), 24'd10, 2'd0));
    wait_quiet(24);
    check_register(ADDRESS_STATUS, {16'd0, 8'(PARK_ENTRIES), 8'd1}, 32'h0000_FF01);

    // edge 0: the acknowledgment; edge offset: the late report
    overflows_before = model.overflows;
    parked_before = model.parked_reports;
    expired_before = model.expired;
    late_key = fresh_key();
    taken = reports_handshaken;
    push_report(report_record(REPORT_CANCEL_ACK, key, 16'd1, 0, 0, 2'd0));
    while (reports_handshaken == taken)
      @(posedge clk);
    acknowledged = last_accept_edge;
    repeat (offset - 1)
      @(posedge clk);
    push_report(report_record(REPORT_PARTIAL, late_key, 16'd1, fresh_price(), 24'd1, 2'd0));
    wait_quiet(24);
    if (last_word != delta_word(CODE_OVERFLOW, 3'd5, 7'd0, 1'b0, 57'd0, {8'd0, 16'd1, late_key}))
      fail($sformatf("report taken %0d cycles after the acknowledgment (planned %0d) gave %s, expected code 7",
                     last_accept_edge - acknowledged, offset, describe_word(last_word)));
    if (model.overflows != overflows_before + 1)
      fail($sformatf("%0d reports refused with code 7 after the acknowledgment, expected one",
                     model.overflows - overflows_before));
    if (model.parked_reports != parked_before + 1 || model.parked.size() != PARK_ENTRIES)
      fail("report 2 of the removed order did not park again");
    check_counters();

    if (expire_at_age) begin
      deadline_checking = 1'b1;
      expiry_worst = 0;
      wait_parked_empty(32'hFFFF + EXPIRY_LIMIT + 100);
      deadline_checking = 1'b0;
      $display("note: a full buffer at PARK_AGE 65535 expired at most %0d cycles after its age", expiry_worst);
    end else begin
      set_park_age(16'd64);
      wait_parked_empty(3000);
    end
    if (model.expired != expired_before + PARK_ENTRIES)
      fail("the full buffer did not expire as stale");
    check_counters();
  endtask

  // Report 5 of an order parks, and a lower report of the order is taken
  // offset cycles later, while report 5 ages past PARK_AGE 100 and its expiry
  // search runs. The lower report is report 3 of an order that expects 1, or
  // with filler set report 4 of one that expects 4. Taken before report 5's
  // expired replay issues, it is issued ahead of the replay. Report 3 is
  // then the lowest parked sequence and is replayed first, and report 4
  // applies and finds report 5, which is replayed as a match. Taken later, it
  // is a duplicate.
  task automatic lower_report_episode(int offset, bit filler);
    logic [31:0]  key;
    logic [6:0]   account;
    logic [15:0]  lower;
    logic [63:0]  filled_before;
    logic [63:0]  reserved_before;
    logic [63:0]  filled_after;
    logic [63:0]  reserved_after;
    logic [127:0] lower_word;
    logic [127:0] ahead_five;
    logic [127:0] gap_five;
    logic [127:0] duplicate;
    logic [127:0] words[$];
    longint       edges[$];
    longint       taken;
    longint       first_taken;
    longint       late_taken;
    longint       words_before;
    longint       limit;
    bit           ahead;
    string        seen;

    account = 7'd20;
    lower = filler ? 16'd4 : 16'd3;
    key = fresh_key();
    send_expect(order_record(ORDER_NEW, key, 32'd10, 24'd1000, account, 1'b0), 1'b1,
                delta_word(CODE_APPLIED, 3'd1, account, 1'b0, 57'd10000, 56'd0));
    if (filler)
      for (int s = 1; s <= 3; s++)
        send_quiet(report_record(REPORT_PARTIAL, key, 16'(s), 32'd1, 24'd1, 2'd0), 1'b0);
    read_total(account, 1'b0, 1'b1, filled_before);
    read_total(account, 1'b0, 1'b0, reserved_before);

    // prices 3, 4 and 5 tell the words apart
    lower_word = delta_word(filler ? CODE_APPLIED : CODE_GAP, 3'd5, account, 1'b0, -57'sd10, 56'(lower));
    ahead_five = delta_word(filler ? CODE_APPLIED : CODE_GAP, 3'd5, account, 1'b0, -57'sd10, 56'd5);
    gap_five = delta_word(CODE_GAP, 3'd5, account, 1'b0, -57'sd10, 56'd5);
    duplicate = delta_word(CODE_DUPLICATE, 3'd5, account, 1'b0, 57'd0, {8'd0, lower, key});

    // edge 0: report 5, edge offset: the lower report
    words_before = words_seen;
    taken = reports_handshaken;
    push_report(report_record(REPORT_PARTIAL, key, 16'd5, 32'd5, 24'd1, 2'd0));
    while (reports_handshaken == taken)
      @(posedge clk);
    first_taken = last_accept_edge;
    repeat (offset - 1)
      @(posedge clk);
    push_report(report_record(REPORT_PARTIAL, key, lower, 32'(lower), 24'd1, 2'd0));
    while (reports_handshaken == taken + 1)
      @(posedge clk);
    late_taken = last_accept_edge;
    if (late_taken - first_taken != offset)
      fail($sformatf("report %0d taken %0d cycles after report 5, planned %0d", lower, late_taken - first_taken,
                     offset));

    // the two words in their order, each with its edge
    limit = late_taken + 2 * (longint'(model.park_age) + EXPIRY_LIMIT);
    while (words.size() < 2 && now() <= limit) begin
      @(posedge clk);
      if (words_seen > words_before + words.size()) begin
        words.push_back(last_word);
        edges.push_back(last_word_edge - first_taken);
      end
    end
    seen = "";
    foreach (words[i])
      seen = {seen, $sformatf("\n    edge %0d: %s", edges[i], describe_word(words[i]))};
    if (words.size() < 2)
      fail($sformatf("report %0d taken at edge %0d gave %0d words:%s", lower, offset, words.size(), seen));

    ahead = offset < LOWER_REPORT_LATE;
    if (ahead && (words[0] != lower_word || words[1] != ahead_five))
      fail($sformatf("report %0d taken at edge %0d, ahead of report 5's expired replay, gave:%s\n  expected report %0d and then report 5, each with code %0d",
                     lower, offset, seen, lower, filler ? CODE_APPLIED : CODE_GAP));
    if (!ahead && (words[0] != gap_five || words[1] != duplicate))
      fail($sformatf("report %0d taken at edge %0d, after report 5's expired replay, gave:%s\n  expected report 5 with code 1 and then report %0d with code 4",
                     lower, offset, seen, lower));

    // a duplicate that comes PARK_AGE after its take has parked and expired
    if (!ahead && edges[1] - offset >= longint'(model.park_age))
      fail($sformatf("report %0d taken at edge %0d gave its duplicate word at edge %0d, so it parked behind report 5's expired replay",
                     lower, offset, edges[1]));

    wait_parked_empty(2000);
    if (words_seen != words_before + 2)
      fail($sformatf("%0d words for reports 5 and %0d, expected two", words_seen - words_before, lower));
    read_total(account, 1'b0, 1'b1, filled_after);
    read_total(account, 1'b0, 1'b0, reserved_after);
    if (filled_after - filled_before != (ahead ? 64'(lower) + 64'd5 : 64'd5))
      fail($sformatf("report %0d taken at edge %0d moved account %0d's filled total by %0d, expected %0d", lower, offset,
                     account, filled_after - filled_before, ahead ? lower + 5 : 5));
    if (reserved_before - reserved_after != (ahead ? 64'd20 : 64'd10))
      fail($sformatf("report %0d taken at edge %0d released %0d of account %0d's reserved total, expected %0d", lower,
                     offset, reserved_before - reserved_after, account, ahead ? 20 : 10));
    if (model.orders[key].next_sequence != 16'd6)
      fail($sformatf("the order does not expect sequence 6 after reports %0d and 5", lower));
    check_counters();
  endtask

  // Report 40 of an order that expects 1 parks, and from start cycles later
  // the order stream carries 30 replaces of the order and the report stream
  // its reports 1 to 30, offered every cycle. The expiry of report 40 meets
  // records of its key in flight and waiting in both streams, and must still
  // leave within the expiry bound.
  task automatic busy_key_episode(int start);
    logic [31:0] key;
    longint      taken;

    key = fresh_key();
    send_quiet(order_record(ORDER_NEW, key, 32'd40, 24'd100000, 7'd21, 1'b1), 1'b1);
    deadline_checking = 1'b1;
    taken = reports_handshaken;
    push_report(report_record(REPORT_PARTIAL, key, 16'd40, fresh_price(), 24'd5, 2'd0));
    while (reports_handshaken == taken)
      @(posedge clk);
    repeat (start - 1)
      @(posedge clk);
    for (int s = 1; s <= 30; s++) begin
      push_order(order_record(ORDER_REPLACE, key, 32'd40 + 32'(s), 24'd100000 + 24'(s), 7'd0, 1'b0));
      push_report(report_record(REPORT_PARTIAL, key, 16'(s), fresh_price(), 24'd5, 2'd0));
    end
    wait_parked_empty(2000);
    deadline_checking = 1'b0;
    if (model.orders[key].next_sequence != 16'd41)
      fail($sformatf("order expects %0d after its reports met the expiry of report 40", model.orders[key].next_sequence));
    check_counters();
  endtask

  // One report of an unknown order alone in the buffer gives its stale word
  // a fixed delay after its age, whatever PARK_AGE is
  task automatic lone_expiry(logic [15:0] age, output longint delay);
    logic [31:0] key;
    longint      taken;
    longint      words;
    longint      accepted;

    set_park_age(age);
    key = fresh_key();
    taken = reports_handshaken;
    words = words_seen;
    push_report(report_record(REPORT_PARTIAL, key, 16'd3, fresh_price(), 24'd1, 2'd0));
    while (reports_handshaken == taken)
      @(posedge clk);
    accepted = last_accept_edge;
    while (words_seen == words && now() - accepted <= longint'(age) + EXPIRY_LIMIT)
      @(posedge clk);
    if (words_seen == words)
      fail($sformatf("a lone report at PARK_AGE %0d gave no word within %0d cycles", age,
                     longint'(age) + EXPIRY_LIMIT));
    if (last_word != delta_word(CODE_STALE, 3'd5, 7'd0, 1'b0, 57'd0, {8'd0, 16'd3, key}))
      fail($sformatf("a lone report at PARK_AGE %0d gave %s, expected a stale word", age, describe_word(last_word)));
    delay = last_word_edge - accepted - longint'(age);
    $display("note: a lone report at PARK_AGE %0d gave its stale word %0d cycles after its age", age, delay);
    if (delay > EXPIRY_PIPELINE)
      fail($sformatf("a lone report at PARK_AGE %0d expired %0d cycles after its age, %0d at most", age, delay,
                     EXPIRY_PIPELINE));
    wait_quiet(24);
  endtask

  // One report of a new key every spacing cycles keeps the buffer full, so
  // that most of them are refused; the one that lands in the highest entry
  // must still expire in its turn
  task automatic crowded_expiry(int spacing, int cycles);
    logic [31:0] key;
    logic [31:0] expired_before;

    set_park_age(16'(10 * PARK_ENTRIES));
    expired_before = model.expired;
    deadline_checking = 1'b1;
    expiry_worst = 0;
    watched_delay = -1;
    @(posedge clk);
    for (int i = 0; i * spacing < cycles; i++) begin
      key = fresh_key();
      if (i == PARK_ENTRIES - 1) begin
        watched_key = key;
        push_report(report_record(REPORT_FILL, key, 16'd7, fresh_price(), 24'd5, 2'd0));
      end else
        push_report(report_record(REPORT_PARTIAL, key, 16'($urandom_range(1, 4)), fresh_price(), 24'd1, 2'd0));
      wait_cycles(spacing);
    end
    wait_parked_empty(longint'(model.park_age) + EXPIRY_LIMIT + 1000);
    deadline_checking = 1'b0;
    if (watched_delay < 0)
      fail("the report in the highest entry never expired");
    $display("note: a report every %0d cycles: %0d expired, worst %0d cycles after the age, %0d in the highest entry",
             spacing, model.expired - expired_before, expiry_worst, watched_delay);
    check_counters();
  endtask

  // Expiry at the largest PARK_AGE, and with the buffer kept full
  task automatic test_expiry_delay();
    longint low_delay;
    longint high_delay;

    lone_expiry(16'd100, low_delay);
    lone_expiry(16'hFFFF, high_delay);
    if (high_delay != low_delay)
      fail($sformatf("a lone report expired %0d cycles after PARK_AGE 65535 and %0d after PARK_AGE 100", high_delay,
                     low_delay));
    crowded_expiry(4, 20000);
    crowded_expiry(8, 20000);
  endtask

  // Long delta_ready backpressure, and a replay that waits for a credit
  task automatic test_backpressure();
    logic [31:0] keys[$];
    logic [31:0] fillers[$];
    logic [31:0] key;

    // random traffic with long stretches of delta_ready low
    generate_accounts = 16;
    generate_parking = 1'b1;
    generate_errors = 1'b0;
    pool_target = 40;
    set_park_age(16'd1000);
    generating = 1'b1;
    for (int i = 0; i < 12; i++) begin
      ready_hold_low = 1'b1;
      wait_cycles($urandom_range(100, 500));
      ready_hold_low = 1'b0;
      ready_rate = $urandom_range(20, 100);
      wait_cycles($urandom_range(20, 200));
    end
    generating = 1'b0;
    wait_parked_empty(5000);
    check_counters();

    // a replay that finds no output credit outlives the age limit
    for (int i = 0; i < 40; i++) begin
      key = fresh_key();
      fillers.push_back(key);
      push_order(order_record(ORDER_NEW, key, fresh_price(), 24'd1000000, 7'(i % 16), 1'(i % 2)));
    end
    for (int i = 0; i < 36; i++) begin
      key = fresh_key();
      keys.push_back(key);
      push_order(order_record(ORDER_NEW, key, fresh_price(), 24'd1000000, 7'(i % 16), 1'(i % 2)));
    end
    wait_quiet();
    set_park_age(16'd24);
    for (int episode = 0; episode < 12; episode++) begin
      int count;
      count = 7 + episode;
      @(posedge clk);
      ready_hold_low = 1'b1;
      for (int i = 0; i < count; i++) begin
        key = fillers[(episode * 3 + i) % fillers.size()];
        push_report(report_record(REPORT_PARTIAL, key, model.orders[key].next_sequence + 16'(offered_count(key)),
                                  fresh_price(), 24'd1, 2'd0));
      end
      for (int i = 0; i < 3; i++)
        push_report(report_record(REPORT_PARTIAL, keys[3 * episode + i], 16'd2, fresh_price(), 24'd5, 2'd0));
      for (int i = 0; i < 3; i++)
        push_report(report_record(REPORT_PARTIAL, keys[3 * episode + i], 16'd1, fresh_price(), 24'd5, 2'd0));
      for (int i = 0; i < 6; i++) begin
        key = fillers[(episode * 3 + count + i) % fillers.size()];
        push_report(report_record(REPORT_PARTIAL, key, model.orders[key].next_sequence + 16'(offered_count(key)),
                                  fresh_price(), 24'd1, 2'd0));
      end
      wait_cycles(200);
      ready_hold_low = 1'b0;
      wait_quiet();
      for (int i = 0; i < 3; i++)
        if (model.orders[keys[3 * episode + i]].next_sequence != 16'd3)
          fail($sformatf("episode %0d: a waiting replay was lost", episode));
    end
    check_counters();
  endtask

  function automatic int offered_count(logic [31:0] key);
    int count;
    count = 0;
    foreach (report_offer[i])
      if (report_offer[i][31:0] == key)
        count++;
    return count;
  endfunction

  // Same-bank bursts and the parking races of the design review
  task automatic test_hazards();
    logic [31:0] key;
    logic [31:0] keys[$];
    logic [31:0] fillers[$];
    logic [31:0] expired_before;

    set_park_age(16'd200);

    // fill burst on one order, with replaces of it on the other stream
    key = fresh_key_at(3'd2, 8'd17);
    send_quiet(order_record(ORDER_NEW, key, 32'd5000, 24'd1000000, 7'd3, 1'b0), 1'b1);
    @(posedge clk);
    for (int i = 1; i <= 40; i++)
      push_report(report_record(REPORT_PARTIAL, key, 16'(i), fresh_price(), 24'($urandom_range(1, 50)), 2'd0));
    for (int i = 0; i < 10; i++)
      push_order(order_record(ORDER_REPLACE, key, fresh_price() >> 8, 24'd900000 + 24'(i), 0, 0));
    wait_quiet();
    check_counters();

    // a run of new orders and fills to one bank
    keys.delete();
    for (int set = 0; set < 40; set++) begin
      keys.push_back(fresh_key_at(3'd6, 8'(set)));
      push_order(order_record(ORDER_NEW, keys[set], fresh_price(), 24'd5000, 7'(set % 4), 1'(set % 2)));
    end
    wait_quiet();
    for (int round = 0; round < 3; round++) begin
      @(posedge clk);
      for (int set = 0; set < 40; set++) begin
        push_report(report_record(REPORT_PARTIAL, keys[set], 16'(round + 1), fresh_price(), 24'd7, 2'd0));
        push_order(order_record(ORDER_NEW, fresh_key_at(3'd6, 8'(64 + 40 * round + set)), fresh_price(), 24'd30,
                                7'(set % 4), 1'b0));
      end
      wait_quiet();
    end
    foreach (keys[i])
      if (!model.is_open(keys[i]) || model.orders[keys[i]].open != 24'd4979)
        fail("an order lost a fill or its insert in a same-bank burst");
    check_counters();

    // fillers for the timed cases below
    fillers.delete();
    for (int i = 0; i < 16; i++) begin
      fillers.push_back(fresh_key());
      push_order(order_record(ORDER_NEW, fillers[i], fresh_price(), 24'd1000000, 7'd8, 1'b1));
    end
    wait_quiet();
    expired_before = model.expired;

    // the swapped pair, R5 then R4 back to back
    for (int i = 0; i < 8; i++) begin
      key = fresh_key();
      send_quiet(order_record(ORDER_NEW, key, fresh_price(), 24'd100000, 7'(i), 1'b0), 1'b1);
      for (int s = 1; s <= 3; s++)
        push_report(report_record(REPORT_PARTIAL, key, 16'(s), fresh_price(), 24'd3, 2'd0));
      wait_quiet(24);
      @(posedge clk);
      for (int s = 0; s < i % 3; s++)
        push_report(report_record(REPORT_PARTIAL, fillers[s], model.orders[fillers[s]].next_sequence,
                                  fresh_price(), 24'd1, 2'd0));
      push_report(report_record(REPORT_PARTIAL, key, 16'd5, fresh_price(), 24'd3, 2'd0));
      push_report(report_record(REPORT_PARTIAL, key, 16'd4, fresh_price(), 24'd3, 2'd0));
      wait_quiet(24);
      wait_cycles(250);
      wait_quiet(24);
      if (model.orders[key].next_sequence != 16'd6)
        fail("swapped pair not both applied");
    end
    if (model.expired != expired_before)
      fail("a report of the swapped pair expired instead of replaying");
    check_counters();

    // a report ahead of its new order, by -2 to 3 cycles
    for (int offset = -2; offset <= 3; offset++) begin
      key = fresh_key();
      @(posedge clk);
      if (offset > 0) begin
        push_report(report_record(REPORT_PARTIAL, key, 16'd1, fresh_price(), 24'd4, 2'd0));
        wait_cycles(offset - 1);
        @(posedge clk);
        push_order(order_record(ORDER_NEW, key, fresh_price(), 24'd400, 7'd12, 1'b1));
      end else begin
        push_order(order_record(ORDER_NEW, key, fresh_price(), 24'd400, 7'd12, 1'b1));
        if (offset < 0)
          wait_cycles(-offset);
        push_report(report_record(REPORT_PARTIAL, key, 16'd1, fresh_price(), 24'd4, 2'd0));
      end
      wait_quiet(24);
      wait_cycles(250);
      wait_quiet(24);
      if (!model.is_open(key) || model.orders[key].next_sequence != 16'd2)
        fail($sformatf("report %0d cycles ahead of its order was not applied", offset));
    end
    if (model.expired != expired_before)
      fail("a report ahead of its order expired instead of replaying");
    check_counters();

    // a report parking in the cycle its predecessor replays
    for (int gap = 0; gap < 14; gap++) begin
      key = fresh_key();
      send_quiet(order_record(ORDER_NEW, key, fresh_price(), 24'd100000, 7'(gap % 8), 1'b1), 1'b1);
      send_quiet(report_record(REPORT_PARTIAL, key, 16'd2, fresh_price(), 24'd3, 2'd0), 1'b0);
      @(posedge clk);
      push_report(report_record(REPORT_PARTIAL, key, 16'd1, fresh_price(), 24'd3, 2'd0));
      for (int s = 0; s < gap; s++) begin
        logic [31:0] filler;
        filler = fillers[s % fillers.size()];
        push_report(report_record(REPORT_PARTIAL, filler,
                                  model.orders[filler].next_sequence + 16'(offered_count(filler)),
                                  fresh_price(), 24'd1, 2'd0));
      end
      push_report(report_record(REPORT_PARTIAL, key, 16'd3, fresh_price(), 24'd3, 2'd0));
      wait_quiet(24);
      wait_cycles(250);
      wait_quiet(24);
      if (model.orders[key].next_sequence != 16'd4)
        fail($sformatf("report parked %0d records after its predecessor was not replayed", gap));
    end
    if (model.expired != expired_before)
      fail("a report parked beside a replay expired");
    check_counters();

    // reports that read the table while their new order's write is still in flight
    for (int gap = 0; gap < 10; gap++) begin
      key = fresh_key_at(3'd4, 8'($urandom_range(0, 255)));
      @(posedge clk);
      push_order(order_record(ORDER_NEW, key, fresh_price(), 24'd1000, 7'd9, 1'b0));
      wait_cycles(gap);
      push_report(report_record(REPORT_PARTIAL, key, 16'd1, fresh_price(), 24'd3, 2'd0));
      push_report(report_record(REPORT_PARTIAL, key, 16'd2, fresh_price(), 24'd3, 2'd0));
      wait_quiet(24);
      wait_cycles(250);
      wait_quiet(24);
      if (!model.is_open(key) || model.orders[key].next_sequence != 16'd3)
        fail($sformatf("reports %0d cycles behind their new order were not both applied", gap));
    end
    if (model.expired != expired_before)
      fail("a report behind its new order expired");
    check_counters();

    // replay chains of two orders whose reports all came before them
    for (int round = 0; round < 4; round++) begin
      logic [31:0] first;
      logic [31:0] second;
      first = fresh_key();
      second = fresh_key();
      @(posedge clk);
      for (int s = 3; s >= 1; s--)
        push_report(report_record(REPORT_PARTIAL, first, 16'(s), fresh_price(), 24'd2, 2'd0));
      for (int s = 2; s >= 1; s--)
        push_report(report_record(REPORT_PARTIAL, second, 16'(s), fresh_price(), 24'd2, 2'd0));
      wait_cycles(8 + 4 * round);
      push_order(order_record(ORDER_NEW, first, fresh_price(), 24'd1000, 7'd10, 1'b1));
      if (round % 2 == 1)
        @(posedge clk);
      push_order(order_record(ORDER_NEW, second, fresh_price(), 24'd1000, 7'd11, 1'b0));
      wait_quiet(24);
      wait_cycles(250);
      wait_quiet(24);
      if (model.orders[first].next_sequence != 16'd4 || model.orders[second].next_sequence != 16'd3)
        fail("a replay chain before its new order was not applied in full");
    end
    if (model.expired != expired_before)
      fail("a report of a replay chain expired");
    check_counters();

    // a closing fill and a new order to the same set in consecutive cycles
    for (int i = 0; i < 4; i++) begin
      logic [31:0] first;
      logic [31:0] second;
      logic [7:0]  set;
      set = 8'($urandom());
      first = fresh_key_at(3'(i), set);
      second = fresh_key_at(3'(i), set);
      push_order(order_record(ORDER_NEW, first, fresh_price(), 24'd10, 7'd2, 1'b0));
      push_order(order_record(ORDER_NEW, second, fresh_price(), 24'd10, 7'd2, 1'b0));
      wait_quiet(24);
      @(posedge clk);
      push_report(report_record(REPORT_FILL, first, 16'd1, fresh_price(), 24'd10, 2'd0));
      if (i % 2 == 1)
        @(posedge clk);
      push_order(order_record(ORDER_NEW, fresh_key_at(3'(i), set), fresh_price(), 24'd20, 7'd2, 1'b1));
      wait_quiet(24);
    end
    check_counters();
  endtask

  // Exposure arithmetic, worked out by hand
  task automatic test_exposure();
    logic [31:0] key;
    logic [31:0] keys[$];
    logic [63:0] value;
    logic [63:0] big;

    // buy 100 at 10, replaced to 50, then a partial fill of 80 at 10
    key = fresh_key();
    send_expect(order_record(ORDER_NEW, key, 32'd10, 24'd100, 7'd10, 1'b0), 1'b1,
                delta_word(CODE_APPLIED, 3'd1, 7'd10, 1'b0, 57'd1000, 56'd0));
    send_expect(order_record(ORDER_REPLACE, key, 32'd10, 24'd50, 7'd0, 1'b0), 1'b1,
                delta_word(CODE_APPLIED, 3'd3, 7'd10, 1'b0, -57'sd500, 56'd0));
    send_expect(report_record(REPORT_PARTIAL, key, 16'd1, 32'd10, 24'd80, 2'd0), 1'b0,
                delta_word(CODE_OVERFILL, 3'd5, 7'd10, 1'b0, -57'sd500, 56'd800));
    if (model.is_open(key))
      fail("overfilled order not closed");
    read_total(7'd10, 1'b0, 1'b0, value);
    if (value != 64'd0)
      fail($sformatf("reserved %0d after the overfill, expected 0", value));
    read_total(7'd10, 1'b0, 1'b1, value);
    if (value != 64'd800)
      fail($sformatf("filled %0d after the overfill, expected 800", value));

    // a rejected cancel: nothing released, the order open again
    key = fresh_key();
    send_expect(order_record(ORDER_NEW, key, 32'd7, 24'd200, 7'd11, 1'b1), 1'b1,
                delta_word(CODE_APPLIED, 3'd1, 7'd11, 1'b1, 57'd1400, 56'd0));
    send_expect(order_record(ORDER_CANCEL, key, 0, 0, 0, 0), 1'b1,
                delta_word(CODE_APPLIED, 3'd2, 7'd11, 1'b1, 57'd0, 56'd0));
    send_expect(order_record(ORDER_REPLACE, key, 32'd8, 24'd10, 0, 0), 1'b1,
                delta_word(CODE_BAD_STATE, 3'd3, 7'd11, 1'b1, 57'd0, {8'd0, 16'd0, key}));
    send_expect(report_record(REPORT_REJECT, key, 16'd1, 0, 0, REJECTED_CANCEL), 1'b0,
                delta_word(CODE_APPLIED, 3'd7, 7'd11, 1'b1, 57'd0, 56'd0));
    send_expect(report_record(REPORT_REJECT, key, 16'd2, 0, 0, REJECTED_CANCEL), 1'b0,
                delta_word(CODE_BAD_STATE, 3'd7, 7'd11, 1'b1, 57'd0, {8'd0, 16'd2, key}));
    read_total(7'd11, 1'b1, 1'b0, value);
    if (value != 64'd1400)
      fail($sformatf("reserved %0d after a rejected cancel, expected 1400", value));
    send_expect(order_record(ORDER_CANCEL, key, 0, 0, 0, 0), 1'b1,
                delta_word(CODE_APPLIED, 3'd2, 7'd11, 1'b1, 57'd0, 56'd0));
    send_expect(report_record(REPORT_CANCEL_ACK, key, 16'd3, 0, 0, 2'd0), 1'b0,
                delta_word(CODE_APPLIED, 3'd6, 7'd11, 1'b1, -57'sd1400, 56'd0));
    read_total(7'd11, 1'b1, 1'b0, value);
    if (value != 64'd0)
      fail($sformatf("reserved %0d after the cancel acknowledgment, expected 0", value));

    // a rejected replace carries the surviving price and quantity
    key = fresh_key();
    send_expect(order_record(ORDER_NEW, key, 32'd10, 24'd100, 7'd12, 1'b0), 1'b1,
                delta_word(CODE_APPLIED, 3'd1, 7'd12, 1'b0, 57'd1000, 56'd0));
    send_expect(order_record(ORDER_REPLACE, key, 32'd12, 24'd60, 0, 0), 1'b1,
                delta_word(CODE_APPLIED, 3'd3, 7'd12, 1'b0, -57'sd280, 56'd0));
    send_expect(report_record(REPORT_REJECT, key, 16'd1, 32'd10, 24'd100, REJECTED_REPLACE), 1'b0,
                delta_word(CODE_APPLIED, 3'd7, 7'd12, 1'b0, 57'd280, 56'd0));
    send_expect(report_record(REPORT_FILL, key, 16'd2, 32'd11, 24'd90, 2'd0), 1'b0,
                delta_word(CODE_SHORT_FILL, 3'd4, 7'd12, 1'b0, -57'sd1000, 56'd990));
    push_report(report_record(REPORT_PARTIAL, key, 16'd3, 32'd11, 24'd90, 2'd0));
    wait_parked_empty(2000);
    if (last_word != delta_word(CODE_STALE, 3'd5, 7'd0, 1'b0, 57'd0, {8'd0, 16'd3, key}))
      fail($sformatf("report of a closed order gave %s, expected a stale word", describe_word(last_word)));
    read_total(7'd12, 1'b0, 1'b0, value);
    if (value != 64'd0)
      fail("reserved not released by a short fill");
    read_total(7'd12, 1'b0, 1'b1, value);
    if (value != 64'd990)
      fail("filled wrong after a short fill");

    // unknown orders, duplicates and bad kinds
    key = fresh_key();
    send_expect(order_record(ORDER_CANCEL, key, 0, 0, 0, 0), 1'b1,
                delta_word(CODE_UNKNOWN_ORDER, 3'd2, 7'd0, 1'b0, 57'd0, {8'd0, 16'd0, key}));
    send_expect(order_record(ORDER_REPLACE, key, 32'd5, 24'd5, 7'd4, 1'b1), 1'b1,
                delta_word(CODE_UNKNOWN_ORDER, 3'd3, 7'd0, 1'b0, 57'd0, {8'd0, 16'd0, key}));
    send_expect(order_record(4'd9, key, 32'd5, 24'd5, 7'd4, 1'b1), 1'b1,
                delta_word(CODE_BAD_KIND, 3'd0, 7'd0, 1'b0, 57'd0, {8'd0, 16'd0, key}));
    send_expect(order_record(ORDER_NEW, key, 32'd3, 24'd3, 7'd13, 1'b1), 1'b1,
                delta_word(CODE_APPLIED, 3'd1, 7'd13, 1'b1, 57'd9, 56'd0));
    send_expect(report_record(4'd6, key, 16'd1, 32'd5, 24'd5, 2'd0), 1'b0,
                delta_word(CODE_BAD_KIND, 3'd0, 7'd13, 1'b1, 57'd0, {8'd0, 16'd1, key}));
    send_expect(report_record(REPORT_REJECT, key, 16'd2, 32'd5, 24'd5, 2'd0), 1'b0,
                delta_word(CODE_BAD_KIND, 3'd7, 7'd13, 1'b1, 57'd0, {8'd0, 16'd2, key}));
    send_expect(report_record(REPORT_PARTIAL, key, 16'd1, 32'd5, 24'd1, 2'd0), 1'b0,
                delta_word(CODE_DUPLICATE, 3'd5, 7'd13, 1'b1, 57'd0, {8'd0, 16'd1, key}));
    send_expect(report_record(REPORT_REJECT, key, 16'd3, 0, 0, REJECTED_NEW), 1'b0,
                delta_word(CODE_APPLIED, 3'd7, 7'd13, 1'b1, -57'sd9, 56'd0));

    // fills and cancels on one account back to back
    keys.delete();
    for (int i = 0; i < 6; i++) begin
      keys.push_back(fresh_key());
      push_order(order_record(ORDER_NEW, keys[i], 32'd100 + 32'(i), 24'd1000, 7'd14, 1'(i / 3)));
    end
    wait_quiet(24);
    @(posedge clk);
    for (int i = 0; i < 6; i++) begin
      push_report(report_record(REPORT_PARTIAL, keys[i], 16'd1, 32'd200 + 32'(i), 24'd300, 2'd0));
      push_order(order_record(ORDER_CANCEL, keys[i], 0, 0, 0, 0));
    end
    for (int i = 0; i < 6; i++)
      push_report(report_record(i % 2 == 0 ? REPORT_CANCEL_ACK : REPORT_FILL, keys[i], 16'd2, 32'd300, 24'd700, 2'd0));
    wait_quiet(24);
    read_total(7'd14, 1'b0, 1'b0, value);
    if (value != 64'd0)
      fail("buy reserved not released on account 14");
    read_total(7'd14, 1'b0, 1'b1, value);
    if (value != 64'd300 * (200 + 201 + 202) + 64'd700 * 300)
      fail($sformatf("buy filled %0d on account 14", value));
    read_total(7'd14, 1'b1, 1'b1, value);
    if (value != 64'd300 * (203 + 204 + 205) + 64'd700 * 300 * 2)
      fail($sformatf("sell filled %0d on account 14", value));

    // large notionals carry into the high word
    keys.delete();
    big = 0;
    for (int i = 0; i < 20; i++) begin
      keys.push_back(fresh_key());
      push_order(order_record(ORDER_NEW, keys[i], 32'hFFFF_FFF0 - 32'(i), 24'hFFFFFF, 7'd15, 1'b1));
      big += product(32'hFFFF_FFF0 - 32'(i), 24'hFFFFFF);
    end
    wait_quiet(24);
    read_total(7'd15, 1'b1, 1'b0, value);
    if (value != big)
      fail($sformatf("large reserved total 0x%016h, expected 0x%016h", value, big));
    foreach (keys[i])
      push_report(report_record(REPORT_FILL, keys[i], 16'd1, 32'hFFFF_FFFF, 24'hFFFFFF, 2'd0));
    wait_quiet(24);
    read_total(7'd15, 1'b1, 1'b0, value);
    if (value != 0)
      fail("large reserved total not released");
  endtask

  // Run

  initial begin
    model = new();
    order_valid = 1'b0;
    order_data = '0;
    report_valid = 1'b0;
    report_data = '0;
    delta_ready = 1'b0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    rst_ctl_n = 1'b0;
    trace = 1'b0;
    order_rate = 100;
    report_rate = 100;
    ready_rate = 100;
    ready_hold_low = 1'b0;
    axi_ready_rate = 100;
    order_taken = 1'b0;
    report_taken = 1'b0;
    core_checking = 1'b0;
    control_checking = 1'b0;
    reset_previous = 1'b0;
    control_reset_previous = 1'b0;
    release_edge = -1;
    delta_waiting = 1'b0;
    delta_held = '0;
    records_taken = 0;
    words_seen = 0;
    last_word_edge = 0;
    last_accept_edge = 0;
    last_word = '0;
    orders_handshaken = 0;
    reports_handshaken = 0;
    probe_armed = 1'b0;
    probe_waiting = 1'b0;
    probe_accept = 0;
    probe_latency = 0;
    first_accept_after_reset = 0;
    watch_first_accept = 1'b0;
    reads_outstanding = 0;
    writes_outstanding = 0;
    read_waiting = 1'b0;
    write_waiting = 1'b0;
    read_held = '0;
    write_held = '0;
    generating = 1'b0;
    generate_accounts = 16;
    generate_parking = 1'b0;
    generate_errors = 1'b0;
    generate_crowding = 1'b0;
    reserve_limit = RESERVED_SLOTS;
    pool_target = 32;
    generate_banks = 8;
    generate_sets = 256;
    for (int i = 0; i < ACCOUNTS; i++)
      touched_ever[i] = 1'b0;
    deadline_checking = 1'b0;
    expiry_delay = 0;
    expiry_worst = 0;
    watched_key = '0;
    watched_delay = -1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    cycle_limit = 400000;

    initial_reset();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "core_reset": test_core_reset();
      "control_reset": test_control_reset();
      "axi": test_axi();
      "full_set": test_full_set();
      "overflow_expiry": test_overflow_expiry();
      "expiry_delay": test_expiry_delay();
      "backpressure": test_backpressure();
      "hazards": test_hazards();
      "exposure": test_exposure();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
