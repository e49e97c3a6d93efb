# Hold endpoints of a routed dcr_engine database on given parasitics, for
# the correlation of the flow's timing with sign-off's (plan, Extraction
# correlation). Writes an endpoint dump (hold_endpoint_dump, flow/slack.tcl)
# and the worst slack per corner. Judges nothing.
#
# Environment:
#   CORR_ODB      the database
#   CORR_SPEF     the parasitics; CORNER in the path is replaced by each corner
#   CORR_CORNERS  the corners loaded in the session, e.g. "SS TT FF" or "FF"
#   CORR_READ     "each": read_spef -corner for each corner (as the flow);
#                 "once": one read_spef for all corners
#   CORR_SDC      the constraints (default constraints/func.sdc)
#   CORR_ORDER    "spef_first" (default): parasitics, then the constraints,
#                 whose port budgets then take the reference register from
#                 annotated clock arrivals; "sdc_first": the reverse
#   CORR_DUMP     the dump to write
#
# Usage: CORR_ODB=... CORR_SPEF=... CORR_CORNERS="SS TT FF" CORR_READ=each \
#          CORR_DUMP=... openroad -no_init -no_splash -exit scripts/hold_correlation.tcl

source flow/platform.tcl
source flow/slack.tcl

set corners $::env(CORR_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(CORR_ODB)
set ::clock_tree_built 1
source $stack_dir/setRC.tcl
proc read_parasitics {corners} {
    switch $::env(CORR_READ) {
        each {
            foreach corner $corners {
                read_spef -corner $corner [string map [list CORNER $corner] $::env(CORR_SPEF)]
            }
        }
        once {
            read_spef [string map [list CORNER [lindex $corners 0]] $::env(CORR_SPEF)]
        }
        default { error "hold_correlation: CORR_READ is each or once" }
    }
}
proc read_constraints {} {
    read_sdc [expr {[info exists ::env(CORR_SDC)] ? $::env(CORR_SDC) : "constraints/func.sdc"}]
    set_propagated_clock [all_clocks]
}
set order [expr {[info exists ::env(CORR_ORDER)] ? $::env(CORR_ORDER) : "spef_first"}]
switch $order {
    spef_first { read_parasitics $corners; read_constraints }
    sdc_first { read_constraints; read_parasitics $corners }
    default { error "hold_correlation: CORR_ORDER is spef_first or sdc_first" }
}
foreach name [array names ::clock_arrival::chosen] {
    puts "hold_correlation: port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}
slack_figures "hold_correlation: $::env(CORR_READ) $order" $corners
hold_endpoint_dump $::env(CORR_DUMP) $corners 40.0
