# Detailed routing of dcr_engine from the global-routed database
#
# Environment: GROUTE_ODB, ROUTE_ODB, REPORT_DIR
# The routing guides travel in the database; the layers are set again,
# since the router's layer options live in the session, not the database.

source [file dirname [info script]]/platform.tcl

read_db $::env(GROUTE_ODB)
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set start [clock seconds]

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter 64 -verbose 1
# Written first, so that nothing after the router can lose its work
write_db $::env(ROUTE_ODB)
set violations 0
if {[file exists $reports/7_route_drc.rpt]} {
    set handle [open $reports/7_route_drc.rpt r]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
check_antennas -report_file $reports/7_antenna.txt
puts "route: $violations DRC violations after detailed route"
puts "route: detailed route [expr {[clock seconds] - $start}] s"
# Markers left are not an error here: make would delete the database.
# Sign-off's routing check fails them, and the report lists each one.
if {$violations > 0} {
    puts "route: WARNING $violations DRC markers left, see 7_route_drc.rpt"
}
