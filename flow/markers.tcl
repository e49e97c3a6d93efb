# Router markers left by the routed ECO
#
# Environment: ECO_ODB, ECO_LOG, MARKERS_ODB, FLOW_SDC, REPORT_DIR
#
# The ECO's own passes route again only the nets that a marker names, on the
# guides they had, and the router can then draw the same wires again: in run
# release-11 the same 18 markers came back after each pass, most of them
# between a short net and a placement buffer's net of 40 to 97 pins. Here
# every signal net with a pin on a standard cell near a marker loses its
# wires too, gets new guides, and is routed again, so the router has room to
# draw them another way. The window widens once if markers are left. The
# markers are the router's own, from the report that the ECO's log names
# (the router's check_drc on the whole database gives a different list,
# 235 markers in release-11, none of them the ECO's shorts). With no marker,
# the database is copied unchanged.
#
# Setup at SS is then read on a new extraction and mended by faster flavours
# to a margin of 5 ps, since sign-off read the worst setup at SS 3.2 ps below
# the ECO's last figure in release-11 (-2.1 ps on a port path, against
# +1.1). A round whose swaps take hold at any corner below zero is undone.

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/slack.tcl

set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_ODB)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set units [$block getDefUnits]
set start [clock seconds]

proc read_file {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

# Markers of a router report: a list of {x0 y0 x1 y1 nets}, in database units
proc markers {path} {
    set found {}
    if {![file exists $path]} { return {} }
    set sources {}
    foreach line [split [read_file $path] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line match names]} {
            set sources {}
            foreach name $names {
                regsub {^net:} $name {} name
                lappend sources $name
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x0 y0 x1 y1]} {
            lappend found [list [expr {round($x0 * $::units)}] [expr {round($y0 * $::units)}] \
                               [expr {round($x1 * $::units)}] [expr {round($y1 * $::units)}] $sources]
        }
    }
    return $found
}

# Clock nets lose their non-default rules until the database is written, as
# in the ECO: read back, their pin stubs break the rules' double spacing,
# which the router would report and mend. Sign-off checks the LEF's spacing.
set clock_rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    lappend clock_rules $net $rule
    $net setNonDefaultRule NULL
}

set found {}
set log [read_file $::env(ECO_LOG)]
set last [lrange [regexp -all -inline {eco: round (\d+), (\d+) DRC violations after the ECO route} $log] end-2 end]
if {[llength $last] == 3 && [lindex $last 2] > 0} {
    set report 7_eco_drc_[lindex $last 1].rpt
    set found [markers $reports/$report]
    if {[llength $found] != [lindex $last 2]} {
        error "markers: the ECO's log gives [lindex $last 2] markers, and $report lists [llength $found]"
    }
}
puts "markers: [llength $found] router markers left by the ECO"

# Standard cells by 10 um bin
set bin [expr {10 * $units}]
set bins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
        for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
            dict lappend bins $bx,$by $inst
        }
    }
}

set pass 0
foreach window {2 4} {
    if {![llength $found]} break
    incr pass
    set near [expr {$window * $units}]
    global_route -start_incremental
    set nets {}
    foreach marker $found {
        lassign $marker x0 y0 x1 y1 names
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set nets [$net getName] $net }
        }
        set x0 [expr {$x0 - $near}]
        set y0 [expr {$y0 - $near}]
        set x1 [expr {$x1 + $near}]
        set y1 [expr {$y1 + $near}]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                if {![dict exists $bins $bx,$by]} continue
                foreach inst [dict get $bins $bx,$by] {
                    set box [$inst getBBox]
                    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set nets [$net getName] $net }
                    }
                }
            }
        }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "markers: pass $pass, [dict size $nets] signal nets within $window um of a marker routed again"
    global_route -end_incremental
    global_connect

    set report $reports/7_markers_$pass.rpt
    file delete -force $report
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set found [markers $report]
    puts "markers: pass $pass, [llength $found] router markers left"
}

foreach {net rule} $clock_rules { $net setNonDefaultRule $rule }
write_db $::env(MARKERS_ODB)
if {[llength $found]} {
    puts "markers: WARNING [llength $found] router markers left, see 7_markers_$pass.rpt; sign-off's routing check will judge them"
}

# Setup on a new extraction, which runs in a session of its own since it
# drops the router's patches from the database in memory
set flow_dir [file dirname [file normalize [info script]]]
set ::env(EXTRACT_ODB) $::env(MARKERS_ODB)
set ::env(EXTRACT_SPEF) $reports/7_markers.spef
exec openroad -no_init -no_splash -threads 8 -exit $flow_dir/extract.tcl >& $reports/7_markers.spef.log
read_corner_spef $reports/7_markers.spef $corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
slack_figures "markers: routed" $corners

proc slack {corner side} {
    return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}
proc hold_worst {} {
    return [tcl::mathfunc::min [slack SS min] [slack TT min] [slack FF min]]
}
set db [ord::get_db]
proc faster_master {master} {
    if {[regexp {^(SDF|DFF|ICG|DLL|TAP)} $master]} { return "" }
    set faster ""
    if {[string match *_ASAP7_75t_R $master]} {
        set faster [string range $master 0 end-1]L
    } elseif {[string match *_ASAP7_75t_L $master]} {
        set faster [string range $master 0 end-1]SL
    }
    if {$faster eq "" || [$::db findMaster $faster] eq "NULL"} { return "" }
    return $faster
}

# Clock buffers keep their flavour, which the skew rests on
proc clocked {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

set setup_margin 5.0
set swapped 0
for {set round 1} {$round <= 4 && [slack SS max] < $setup_margin} {incr round} {
    set moved {}
    set report $reports/7_markers_setup_$round.txt
    report_checks -path_delay max -scenes SS -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $setup_margin -digits 1 > $report
    foreach line [split [read_file $report] \n] {
        if {![regexp {\s(\S+)/\S+ \(\S+\)$} $line match name]} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL" || [dict exists $moved [$inst getName]] || [clocked $inst]} continue
        set faster [faster_master [[$inst getMaster] getName]]
        if {$faster eq ""} continue
        dict set moved [$inst getName] [list $inst [$inst getMaster]]
        $inst swapMaster [$db findMaster $faster]
    }
    if {![dict size $moved]} break
    if {[hold_worst] < 0.0} {
        foreach {name entry} $moved { lassign $entry inst master; $inst swapMaster $master }
        puts [format "markers: setup round %d undone, its %d swaps took hold to %.1f ps" $round [dict size $moved] [hold_worst]]
        break
    }
    incr swapped [dict size $moved]
    puts [format "markers: setup round %d, %d cells to a faster flavour, SS setup %.1f ps" $round [dict size $moved] [slack SS max]]
}
if {$swapped} { write_db $::env(MARKERS_ODB) }
slack_figures "markers: after" $corners
puts "markers: [expr {[clock seconds] - $start}] s"
