# Global routing of dcr_engine on M2 to M7, with repair on its parasitics
#
# Environment: CTS_ODB, GROUTE_ODB, FLOW_SDC, REPORT_DIR
# The database keeps the routing guides for detailed routing (droute.tcl).

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/slack.tcl

# Corners: SS for setup, TT and FF for hold
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(CTS_ODB)
source $stack_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set start [clock seconds]

# Cells are mirrored here, straight after the database is read. At the end
# of the tree stage's repair the same command flipped a few cells one way in
# one build and the other way in the next, from identical placements.
optimize_mirroring

# Gcells listed in a congestion report of the global router
proc congestion_count {path} {
    if {![file exists $path]} { return 0 }
    set handle [open $path r]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $count
}

# Capture clock pins of the endpoints within a window of hold, for the
# given classes (hold_class, flow/slack.tcl): a dict from class to a dict
# of clock pins by name
proc class_clock_pins {classes corners window} {
    set pins {}
    foreach corner $corners {
        foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max $window] {
            set class [hold_class $path_end]
            if {$class ni $classes} continue
            set clock_pin [get_property $path_end endpoint_clock_pin]
            if {$clock_pin eq "" || $clock_pin eq "NULL"} continue
            dict set pins $class [get_full_name $clock_pin] $clock_pin
        }
    }
    return $pins
}

# Hold uncertainty on the clock pins of each class, larger than the
# clocks' by the class's extra. Whether a pin's uncertainty stands for the
# clock's or adds to it is measured on one endpoint, and an uncertainty
# that moves the slack by neither amount stops the stage. Returns the pins
# that were set, for class_uncertainty_unset.
proc class_uncertainty {pins extra clock_uncertainty} {
    set set_pins {}
    dict for {class by_name} $pins {
        set amount [dict get $extra $class]
        set list [dict values $by_name]
        set probe [lindex $list 0]
        set before [worst_hold_at_clock_pin $probe]
        set_clock_uncertainty -hold [expr {$clock_uncertainty + $amount}] $probe
        set step [expr {$before - [worst_hold_at_clock_pin $probe]}]
        if {abs($step - $amount) < 0.5} {
            set value [expr {$clock_uncertainty + $amount}]
        } elseif {abs($step - $clock_uncertainty - $amount) < 0.5} {
            set value $amount
        } else {
            error [format "route: a hold uncertainty of %.1f ps on %s moved its slack by %.1f ps" \
                [expr {$clock_uncertainty + $amount}] [get_full_name $probe] $step]
        }
        set_clock_uncertainty -hold $value $list
        puts [format "route: hold repair margin %.1f ps more at %d clock pins of class %s" $amount [llength $list] $class]
        lappend set_pins {*}$list
    }
    return $set_pins
}
proc class_uncertainty_unset {pins} {
    if {[llength $pins] > 0} { unset_clock_uncertainty -hold $pins }
}
# Worst hold slack of the paths captured at a clock pin's register (ps)
proc worst_hold_at_clock_pin {clock_pin} {
    set worst 1e6
    foreach corner $::corners {
        foreach path_end [find_timing_paths -path_delay min -scenes $corner -to [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] \
                              -group_path_count 1000 -endpoint_path_count 1] {
            set worst [expr {min($worst, 1e12 * [$path_end slack])}]
        }
    }
    return $worst
}

# Layers and their adjustments. Over the macro row only M5 to M7 remain,
# and a channel mouth has to carry a bank's 256 read data nets. M2 and M3
# lose more to the cell pins and the rails, M4 to the macro pins.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# Global route, judged before any detailed routing. The router itself
# stops the stage when overflow is left on a layer after its iterations.
# Its report can still list gcells where a direction's layers together are
# a track over in the two-dimensional pass although every layer is within
# capacity after layer assignment (run release-9), so the listed gcells
# are counted but left to the detailed router.
file delete {*}[glob -nocomplain $reports/7_congestion*.rpt]
pin_access
if {[catch {global_route -congestion_iterations 50 -verbose \
        -congestion_report_file $reports/7_congestion.rpt} message]} {
    write_db $reports/7_global_route_failed.odb
    error "route: global route left overflow: $message"
}
puts "route: global route overflow 0 on every layer, [congestion_count $reports/7_congestion.rpt] gcells listed in the congestion report"

# The constraints are read once the routed clock nets have parasitics: the
# port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read (plan, Hold)
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
foreach name [array names ::clock_arrival::chosen] {
    puts "route: port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}
slack_figures "route: global route" $corners

# Repair on global-route parasitics, with the changed nets routed again.
# Slew reads up to 15% higher on extraction than here on long scan links
# (run release-6: 330 ps at the SS limit of 320 on nets that this repair
# left at 288 ps or less), so slew keeps a margin of 20%.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_repair_timing.rpt
estimate_parasitics -global_routing
slack_figures "route: setup repaired" $corners

# Hold on global-route parasitics, so that detailed routing starts clean.
# The margin covers the step from these parasitics to extraction (plan,
# Clock trees). The HB delay cells, which the platform bars with the weak
# cells, serve here alone: one stands for two or three buffers.
set hold_margin 8
# Endpoints that lose more from these parasitics to extraction get more:
# the SRAM inputs and the paths from ports (plan, Hold). Their capture
# clock pins take a larger hold uncertainty for the repair alone. It costs
# setup at SS on the SRAM address and report input paths, which the routed
# ECO's flavour swaps win back (runs groute-4 and eco-1). The ways of
# banks 6 and 7, in the sparse region at the east end, lose more: in run
# release-6 their pins lost 35 to 44 ps of hold at FF from here to
# extraction, since their clocks came only 3.5 to 6.3 ps earlier on
# extraction while their launching flops' came about 35 ps earlier; the
# ways of banks 0 to 4 lost at most 20.1 ps (their clocks came 19 to 26 ps
# earlier) and the register files at most 13.2. So those two banks' ways
# take 40 ps more: 48 ps of margin here leaves 4 ps after the worst step,
# above the routed ECO's margin of 3.
set class_extra {sram 15.0 sram_east 40.0 port 10.0}
set east_ways {^u_table\.g_bank\[[67]\]\.u_bank\.u_way}
set hold_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
set hold_before [llength [get_cells -quiet hold*]]
set extra_pins [class_clock_pins {sram port} $corners 60.0]
if {[dict exists $extra_pins sram]} {
    dict for {name pin} [dict get $extra_pins sram] {
        if {[regexp $east_ways $name]} {
            dict set extra_pins sram_east $name $pin
            dict unset extra_pins sram $name
        }
    }
}
foreach class [dict keys $extra_pins] {
    if {[dict size [dict get $extra_pins $class]] == 0} { dict unset extra_pins $class }
}
if {![dict exists $extra_pins sram_east]} { error "route: no clock pin of the ways of banks 6 and 7 is within 60 ps of hold" }
set extra_set [class_uncertainty $extra_pins $class_extra 8.0]
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
class_uncertainty_unset $extra_set
set_dont_use $hold_cells
puts "route: [expr {[llength [get_cells -quiet hold*]] - $hold_before}] hold cells added at global route"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_repair_hold.rpt
global_connect
estimate_parasitics -global_routing
slack_figures "route: repaired" $corners
# Endpoints near hold, for the step to extraction (scripts/hold_step)
hold_endpoint_dump $reports/7_groute_hold_endpoints.txt $corners 40.0

# Detailed routing goes ahead only with setup within 5% of the period and
# hold nearly met
set setup_floor -55.0
set hold_floor -5.0
set setup_worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
set hold_worst 1e9
foreach corner $corners {
    set hold_worst [expr {min($hold_worst, 1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min])}]
}
puts "route: after repair, [congestion_count $reports/7_congestion_repair_hold.rpt] gcells listed in the congestion report"
if {$setup_worst < $setup_floor || $hold_worst < $hold_floor} {
    write_db $reports/7_global_route_failed.odb
    error [format "route: stopped at global route, SS setup %.1f ps, hold %.1f ps" $setup_worst $hold_worst]
}

# Antennas. The kit's LEF has no antenna rules, so this finds nothing
# unless the rules are added.
if {[check_antennas -report_file $reports/7_antenna_global.txt]} {
    repair_antennas -iterations 3
    check_placement -verbose
}
puts "route: global route and repair [expr {[clock seconds] - $start}] s"

write_db $::env(GROUTE_ODB)
