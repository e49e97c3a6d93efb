// Reset sweep of the order table and the exposure store
module dcr_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       sweep_active,
  output logic [7:0] sweep_index,
  output logic       core_ready
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_index <= 8'd0;
      core_ready <= 1'b0;
    end else begin
      if (sweep_index == 8'd255) begin
        sweep_active <= 1'b0;
      end
      if (sweep_active) begin
        sweep_index <= sweep_index + 8'd1;
      end
      core_ready <= !sweep_active;
    end
  end

endmodule
