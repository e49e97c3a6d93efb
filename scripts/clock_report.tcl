# Clock insertion delays and clock crossing slacks of a final database, one corner
#
# Environment: CHECK_ODB, SPEF, VIEW_CORNER (SS, TT or FF), FLOW_SDC
# (default constraints/func.sdc)
#
# Usage: CHECK_ODB=build/flow/8_final.odb SPEF=build/flow/8_final.spef VIEW_CORNER=SS \
#          openroad -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/platform.tcl

# Inputs
foreach name {CHECK_ODB SPEF VIEW_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
    fail "VIEW_CORNER is $corner, not SS, TT or FF"
}
set odb $::env(CHECK_ODB)
set spef $::env(SPEF)
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : [file join [file dirname $flow_dir] constraints func.sdc]}]
foreach {kind path} [list database $odb parasitics $spef constraints $sdc] {
    if {![file isfile $path]} {
        fail "no $kind at $path"
    }
}

# One corner's Liberty, then the parasitics, then the constraints
define_corners $corner
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
}
read_db $odb
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "clock_report: $corner [file tail $odb] with [file tail $spef] and [file tail $sdc]"

# Sinks by clock and kind: registers, ways, register files
# The registers are the ones whose mean sets the port budgets, so the lockup
# latches count and the clock gates and macros do not.
set rising {}
set inverted 0
set macros [::clock_arrival::macros]
dict for {clock pins} [::clock_arrival::latencies $macros] {
    dict for {pin corners} $pins {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrival $clock $corner]} {
            incr inverted
            continue
        }
        dict lappend rising [list $clock registers] [dict get $arrival $clock $corner]
    }
}
if {$inverted} {
    fail "$inverted register clock pins see no upright rising edge"
}
set macro_pins {fakeram_256x128 {ways clk} fakeregfile_128x64 {{register files} {wclk rclk}}}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_pins $master]} continue
    lassign [dict get $macro_pins $master] kind names
    foreach name $names {
        set pin [get_pins [$inst getName]/$name]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict size $arrival]} {
            fail "no upright rising clock edge at [$inst getName]/$name"
        }
        dict for {clock corners} $arrival {
            dict lappend rising [list $clock $kind] [dict get $corners $corner]
        }
    }
}

# Insertion delay by clock and sinks
set rows {{clk registers} {clk ways} {clk {register files}} {clk_ctl registers}}
foreach key $rows {
    if {![dict exists $rising $key]} {
        fail "no [lindex $key 1] on [lindex $key 0]"
    }
}
foreach key [dict keys $rising] {
    if {$key ni $rows} {
        lappend rows $key
    }
}
foreach key $rows {
    lassign $key clock kind
    set times [dict get $rising $key]
    set count [llength $times]
    puts [format "clock_report: %-3s %-8s %-15s %6.1f %6.1f %6.1f ps (%d clock pins)" $corner $clock $kind \
        [expr {1e12 * [tcl::mathfunc::min {*}$times]}] \
        [expr {1e12 * [tcl::mathop::+ {*}$times] / $count}] \
        [expr {1e12 * [tcl::mathfunc::max {*}$times]}] $count]
}

# Worst setup and hold slack of each crossing
set figures {}
foreach {from to} {clk clk_ctl clk_ctl clk} {
    set pair {}
    foreach side {max min} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            fail "no [expr {$side eq "max" ? "setup" : "hold"}] path from $from to $to"
        }
        set worst [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
        lappend pair [format %.1f [expr {1e12 * $worst}]]
    }
    lappend figures "[join $pair { / }] ps"
}
puts "clock_report: $corner crossings, setup / hold slack: clk to clk_ctl [lindex $figures 0], clk_ctl to clk [lindex $figures 1]"
