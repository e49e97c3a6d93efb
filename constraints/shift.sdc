# dcr_engine scan shift mode (ps, fF)

# Test clock, 200 MHz on both clock ports. They stay in one group, and the
# lockup latches between the two trees are timed.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name clk_ctl -period 5000 [get_ports clk_ctl]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
    # Shift mode is defined by scan_en high. The flow leaves it free, as in
    # the functional constraints.
    set_case_analysis 1 [get_ports scan_en]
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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival clk_ctl]

# Scan chains. No figure is given for the tester side, so half of the
# shift period goes outside the block at each end. The rest covers the
# first and last link of a chain, at most a core width from the west edge.
set_input_delay {*}$core -max 2500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# The other ports keep their functional budgets, since the neighbours'
# paths don't scale with the test clock.
set_input_delay {*}$core -max 350 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$core -max 445 [get_ports {order_data[*] order_valid}]
set_input_delay {*}$core -min 0 [get_ports {order_data[*] order_valid}]
set_output_delay {*}$core -max 500 [get_ports order_ready]
set_output_delay {*}$core -min 0 [get_ports order_ready]
set_input_delay {*}$core -max 555 [get_ports {report_data[*] report_valid}]
set_input_delay {*}$core -min 0 [get_ports {report_data[*] report_valid}]
set_output_delay {*}$core -max 500 [get_ports report_ready]
set_output_delay {*}$core -min 0 [get_ports report_ready]
set_output_delay {*}$core -max 500 [get_ports {delta_data[*] delta_valid}]
set_output_delay {*}$core -min 0 [get_ports {delta_data[*] delta_valid}]
set_input_delay {*}$core -max 555 [get_ports delta_ready]
set_input_delay {*}$core -min 0 [get_ports delta_ready]
set_input_delay {*}$control -max 1000 [get_ports rst_ctl_n]
set_input_delay {*}$control -min 0 [get_ports rst_ctl_n]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$control -max 1000 $axi_inputs
set_input_delay {*}$control -min 0 $axi_inputs
set_output_delay {*}$control -max 1000 $axi_outputs
set_output_delay {*}$control -min 0 $axi_outputs
