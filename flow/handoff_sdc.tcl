# Hand-off SDC of one mode, written from the final database
#
# Environment: FINAL_ODB, VIEW_DIR, VIEW_MODE, VIEW_SDC

source [file dirname [info script]]/platform.tcl

set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
set corner SS
set output $views/dcr_engine_$mode.sdc

foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $views/dcr_engine.spef

# The mode's own constraints as sign-off reads them: case analysis on, and
# the port budgets resolved against the built tree. The reference register
# is chosen at SS, so another corner may prefer a neighbour a few ps away.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set clk_mean [mean_clock_arrival clk]
set clk_ctl_mean [mean_clock_arrival clk_ctl]
set setup [worst_slack -max]
set hold [worst_slack -min]

write_sdc -no_timestamp $output.body

# Header, then write_sdc's body. check_views reads the slack line back.
set body [open $output.body]
set text [read $body]
close $body
file delete $output.body
set sdc [open $output w]
puts $sdc "# dcr_engine $mode mode, written by flow/handoff_sdc.tcl from [file tail $::env(FINAL_ODB)] and [file tail $::env(VIEW_SDC)]"
puts $sdc "#"
puts $sdc "# Port delays count from the clock at a register near the mean arrival (-reference_pin)."
puts $sdc [format "# Mean arrival at %s: clk %.1f ps, clk_ctl %.1f ps." $corner $clk_mean $clk_ctl_mean]
puts $sdc [format "# Worst slack at %s with extracted parasitics: setup %.3f ps, hold %.3f ps" $corner $setup $hold]
puts $sdc ""
puts -nonewline $sdc $text
close $sdc

if {[regexp {at_mean_arrival|SIGNOFF_MODE|/opt/signoff} $text]} {
    error "$output still refers to the sign-off installation"
}
puts [format "handoff_sdc: %s written, setup %.3f ps, hold %.3f ps at %s" $output $setup $hold $corner]
