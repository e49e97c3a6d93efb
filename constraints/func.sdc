# dcr_engine functional mode (ps, fF)

# Core clock, 900 MHz
create_clock -name clk -period 1111 [get_ports clk]

# Control clock, 450 MHz. The chip clock unit makes it as an edge-aligned
# divide-by-two of clk, but both reach the block on ports, so it is declared
# on its own port with its rising edge on every other clk edge. Both clocks
# stay in one group and every crossing is timed.
create_clock -name clk_ctl -period 2222 -waveform {0 1111} [get_ports clk_ctl]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
    # Sign-off holds scan_en low in this mode. The flow leaves it free so that
    # placement and repair see the scan paths too and fix their hold.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads. The hand-off Liberty view is written without the
# drivers, which the timing model would count into every arc.
if {![info exists ::timing_model_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival clk_ctl]

# Core reset. Its budget is short because it gates the ready outputs.
set_input_delay {*}$core -max 350 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Order events
set_input_delay {*}$core -max 445 [get_ports {order_data[*] order_valid}]
set_input_delay {*}$core -min 0 [get_ports {order_data[*] order_valid}]
set_output_delay {*}$core -max 500 [get_ports order_ready]
set_output_delay {*}$core -min 0 [get_ports order_ready]

# Execution reports
set_input_delay {*}$core -max 555 [get_ports {report_data[*] report_valid}]
set_input_delay {*}$core -min 0 [get_ports {report_data[*] report_valid}]
set_output_delay {*}$core -max 500 [get_ports report_ready]
set_output_delay {*}$core -min 0 [get_ports report_ready]

# Deltas. delta_ready has no figure of its own and takes the largest
# stated input delay.
set_output_delay {*}$core -max 500 [get_ports {delta_data[*] delta_valid}]
set_output_delay {*}$core -min 0 [get_ports {delta_data[*] delta_valid}]
set_input_delay {*}$core -max 555 [get_ports delta_ready]
set_input_delay {*}$core -min 0 [get_ports delta_ready]

# Scan ports carry nothing in this mode, but the scan flops keep their SI
# and SE checks, so the ports take the stream budgets. scan_en changes only
# between shift and capture and reaches every flop: it gets the whole cycle
# for its tree.
set_input_delay {*}$core -max 555 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Control reset
set_input_delay {*}$control -max 1000 [get_ports rst_ctl_n]
set_input_delay {*}$control -min 0 [get_ports rst_ctl_n]

# AXI4-Lite slave
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$control -max 1000 $axi_inputs
set_input_delay {*}$control -min 0 $axi_inputs
set_output_delay {*}$control -max 1000 $axi_outputs
set_output_delay {*}$control -min 0 $axi_outputs
