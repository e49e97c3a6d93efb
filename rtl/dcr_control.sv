// AXI4-Lite slave and control half of the core handshake
// The slave takes one transaction at a time, a read ahead of a write offered
// at the same edge, and passes it to the core half as a four-phase request.
// A high-word exposure read is answered here from the copy of the last
// low-word read. While the core is not ready, or the core half is still
// retiring an abandoned request, no request is raised.
module dcr_control (
  input  logic        clk_ctl,
  input  logic        rst_ctl_n,
  input  logic        scan_en,
  input  logic        core_ready,

  // AXI4-Lite slave
  input  logic [12:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [12:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // handshake with the core half
  output logic        request,
  output logic        request_write,
  output logic [12:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic [31:0] response_high,
  input  logic        busy
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        idle;
  logic        pending;
  logic [1:0]  response_code;
  logic [31:0] high_copy;
  logic        read_accept;
  logic        write_accept;
  logic        accept;
  logic        high_read;
  logic        wants_core;
  logic        raise;
  logic        refuse;
  logic        answered;
  logic        dropped;
  logic        respond;
  logic        respond_write;
  logic        copy_load;
  logic        request_clock;
  logic        read_data_clock;
  logic        copy_clock;

  // Address and data channels
  // A write waits for both of its valids and yields to a read offered in the
  // same cycle, so the write readies see those inputs through one gate. Idle
  // is a register of its own to keep the ready outputs short.
  assign axi_arready = idle && rst_ctl_n;
  assign axi_awready = idle && rst_ctl_n && !axi_arvalid && axi_wvalid;
  assign axi_wready = idle && rst_ctl_n && !axi_arvalid && axi_awvalid;

  assign read_accept = axi_arvalid && axi_arready;
  assign write_accept = axi_awvalid && axi_awready;
  assign accept = read_accept || write_accept;
  assign high_read = read_accept && axi_araddr[12] && axi_araddr[2];

  // Request to the core half
  assign wants_core = (accept && !high_read) || pending;
  assign raise = wants_core && core_ready && !busy && !acknowledge;
  assign refuse = wants_core && !core_ready;
  assign answered = request && acknowledge;
  assign dropped = request && !acknowledge && !core_ready;

  always_ff @(posedge clk_ctl) begin
    if (!rst_ctl_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= wants_core && core_ready && (busy || acknowledge);
      request <= raise || (request && !acknowledge && core_ready);
    end
  end

  dcr_clock_gate u_request_gate (
    .clk         (clk_ctl),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= write_accept;
    request_address <= write_accept ? axi_awaddr : axi_araddr;
    request_data <= axi_wdata;
    request_strobe <= axi_wstrb;
  end

  // Response channels
  assign respond = answered || dropped || refuse || high_read;
  assign respond_write = accept ? write_accept : request_write;

  always_ff @(posedge clk_ctl) begin
    if (!rst_ctl_n) begin
      idle <= 1'b1;
      axi_rvalid <= 1'b0;
      axi_bvalid <= 1'b0;
      response_code <= RESP_OKAY;
    end else begin
      idle <= (idle && !accept) || (axi_rvalid && axi_rready) || (axi_bvalid && axi_bready);
      axi_rvalid <= (axi_rvalid && !axi_rready) || (respond && !respond_write);
      axi_bvalid <= (axi_bvalid && !axi_bready) || (respond && respond_write);
      if (respond) begin
        response_code <= (high_read || (answered && !response_error)) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  assign axi_rresp = response_code;
  assign axi_bresp = response_code;

  dcr_clock_gate u_read_data_gate (
    .clk         (clk_ctl),
    .enable      (respond || !rst_ctl_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    if (!rst_ctl_n) begin
      axi_rdata <= 32'd0;
    end else if (high_read) begin
      axi_rdata <= high_copy;
    end else if (answered && !response_error) begin
      axi_rdata <= response_data;
    end else begin
      axi_rdata <= 32'd0;
    end
  end

  // High-word copy
  assign copy_load = answered && !request_write && request_address[12] && !response_error;

  dcr_clock_gate u_copy_gate (
    .clk         (clk_ctl),
    .enable      (copy_load || !rst_ctl_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (!rst_ctl_n) begin
      high_copy <= 32'd0;
    end else begin
      high_copy <= response_high;
    end
  end

endmodule
