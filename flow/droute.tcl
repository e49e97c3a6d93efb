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
set violations 0
if {[file exists $reports/7_route_drc.rpt]} {
    set handle [open $reports/7_route_drc.rpt r]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
check_antennas -report_file $reports/7_antenna.txt

# Wire length of the signal and clock nets
set wire_length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { incr wire_length [$wire getLength] }
}
puts [format "route: wire length %.0f um" [expr {$wire_length / double([$block getDefUnits])}]]
puts "route: $violations DRC violations after detailed route"
puts "route: detailed route [expr {[clock seconds] - $start}] s"
write_db $::env(ROUTE_ODB)
if {$violations > 0} {
    error "route: $violations DRC violations left, see 7_route_drc.rpt"
}
