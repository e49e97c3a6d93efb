# Timing ECO of dcr_engine on the routed database
#
# Environment: ROUTE_ODB, ECO_ODB, FLOW_SDC, REPORT_DIR
#
# Timing is read on extracted parasitics (extract.tcl, in a session of its
# own, read for each corner), at SS for setup and at SS, TT and FF for
# hold. Cells of setup-failing paths move to a faster flavour, drivers of
# nets over their slew limit too, and cells of hold-failing paths to a
# slower one where setup allows; these need no new wire. Hold that is left
# gets delay cells in rounds: each round sizes the cells of every endpoint
# short of the margin from its residual at each corner, routes them, and
# extracts again, until hold meets the margin at every corner or the
# rounds run out. With nothing to mend, the routed database is copied
# unchanged.
#
# The resizer is not used here: on the routed database of release-1 its
# setup repair stopped at its first move (RSZ-0074, the global route of a
# 31-pin net reached one pin), with or without a fresh global route.

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/slack.tcl

set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ROUTE_ODB)
source $stack_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set start [clock seconds]

# Extraction runs in a session of its own (extract.tcl), since it drops the
# router's patches from the database in memory
set flow_dir [file dirname [file normalize [info script]]]
proc extract {odb spef} {
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -no_splash -threads 8 -exit $::flow_dir/extract.tcl >& $spef.log
    read_corner_spef $spef $::corners
}

proc slack {corner side} {
    return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}
# Report lines of the form "... INSTANCE/PIN (MASTER)" and of the form
# "INSTANCE/PIN (MASTER)  required  arrival  slack (VIOLATED)". Names in the
# report are unescaped; the database escapes brackets.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc split_pin {name} {
    set slash [string last / $name]
    return [list [db_name [string range $name 0 [expr {$slash - 1}]]] [string range $name [expr {$slash + 1}] end]]
}
proc read_file {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

# Router markers in a detailed route's report. A missing report means no
# marker: the router writes it only when markers are left.
proc marker_count {path} {
    if {![file exists $path]} { return 0 }
    return [regexp -all -line {^violation type} [read_file $path]]
}
# Signal nets named by the markers of a report (a source is written as
# net:NAME or as NAME); clock, power and ground nets are left out
proc marker_signal_nets {path} {
    set nets {}
    if {![file exists $path]} { return {} }
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read_file $path]] {
        foreach source $sources {
            regsub {^net:} $source {} name
            set net [$::block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}
# Detailed route of an ECO round. DRT-1231 names a pin without an access
# point; the signal wires of its instance are destroyed and the router runs
# again, three attempts at most.
proc eco_detailed_route {round drc_report} {
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} return
        puts "eco: round $round, detailed route attempt $attempt stopped: $message"
        # The error carries only its code; the pin is named in the log
        set bad_pins [regexp -all -inline {Pin (\S+) does not have access point} $message]
        if {![llength $bad_pins] && [file exists $::reports/7_eco.log]} {
            set bad_pins [regexp -all -inline {Pin (\S+) does not have access point} [read_file $::reports/7_eco.log]]
        }
        if {$attempt == 3 || ![llength $bad_pins]} { error $message }
        foreach {match bad_pin} $bad_pins {
            set bad_inst [$::block findInst [string range $bad_pin 0 [expr {[string last / $bad_pin] - 1}]]]
            if {$bad_inst eq "NULL"} { error "$message: no instance for $bad_pin" }
            puts "eco: round $round, signal wires of [$bad_inst getName] routed again"
            foreach iterm [$bad_inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
}

# Instances on the paths that fail setup at SS, one path per endpoint
proc failing_path_cells {} {
    set path $::reports/7_eco_setup_paths.txt
    report_checks -path_delay max -scenes SS -group_path_count 500 -endpoint_path_count 1 \
        -slack_max 0 -digits 1 > $path
    set names {}
    foreach line [split [read_file $path] \n] {
        if {[regexp {\s(\S+)/(\S+) \((\S+)\)$} $line -> inst pin master]} {
            lappend names [db_name $inst]
        }
    }
    return $names
}

set db [ord::get_db]

# The next faster flavour of the same footprint, or "" for none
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

# Setup: cells on the paths failing at SS move to a faster flavour of the
# same footprint, in rounds, until setup is met or no cell can move
proc setup_swaps {label} {
    set rounds 0
    while {[slack SS max] < 0.0 && $rounds < 8} {
        incr rounds
        set swaps 0
        foreach name [lsort -unique [failing_path_cells]] {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} continue
            set faster [faster_master [[$inst getMaster] getName]]
            if {$faster eq ""} continue
            $inst swapMaster [$::db findMaster $faster]
            incr swaps
        }
        puts [format "%s round %d, %d cells to a faster flavour, SS setup %.1f ps" $label $rounds $swaps [slack SS max]]
        if {$swaps == 0} break
    }
}

# The next slower flavour of the same footprint, or "" for none
proc slower_master {master} {
    if {[regexp {^(SDF|DFF|ICG|DLL|TAP)} $master]} { return "" }
    set slower ""
    if {[string match *_ASAP7_75t_SL $master]} {
        set slower [string range $master 0 end-2]L
    } elseif {[string match *_ASAP7_75t_L $master]} {
        set slower [string range $master 0 end-1]R
    }
    if {$slower eq "" || [$::db findMaster $slower] eq "NULL"} { return "" }
    return $slower
}

# Data-path instances on the paths short of the hold margin at any corner
proc hold_path_cells {margin} {
    set names {}
    foreach corner $::corners {
        set path $::reports/7_eco_hold_paths_$corner.txt
        report_checks -path_delay min -scenes $corner -group_path_count 500 -endpoint_path_count 1 \
            -slack_max $margin -digits 1 > $path
        foreach line [split [read_file $path] \n] {
            if {[regexp {\s(\S+)/(\S+) \((\S+)\)$} $line -> inst pin master]} {
                lappend names [db_name $inst]
            }
        }
    }
    return [lsort -unique $names]
}

# Endpoints short of the hold margin at any corner: a dict from the
# endpoint's name to its pin and its slack at each corner where it is short
proc hold_endpoints {margin} {
    set short {}
    foreach corner $::corners {
        foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path_end endpoint]
            set name [get_full_name $pin]
            dict set short $name pin $pin
            dict set short $name class [hold_class $path_end]
            dict set short $name slack $corner [expr {1e12 * [$path_end slack]}]
        }
    }
    return $short
}

# Setup slack at SS of the worst path to a pin (ps)
proc setup_slack_to {pin} {
    set path_ends [find_timing_paths -path_delay max -scenes SS -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} { return 1e6 }
    return [expr {1e12 * [[lindex $path_ends 0] slack]}]
}

# Pins over their slew limit, from the checker's violator list
proc slew_violators {} {
    set path $::reports/7_eco_slew.txt
    report_check_types -max_slew -violators > $path
    set pins {}
    foreach line [split [read_file $path] \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# The constraints follow the parasitics: the port budgets count from the
# register nearest the mean clock arrival, which the SDC picks when it is
# read, as sign-off reads them (plan, Extraction correlation)
extract $::env(ROUTE_ODB) $reports/7_route.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach name [array names ::clock_arrival::chosen] {
    puts "eco: port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}
slack_figures "eco: routed" $corners
hold_endpoint_dump $reports/7_eco_hold_endpoints_routed.txt $corners 40.0
report_checks -path_delay min -scenes FF -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/7_eco_hold_before.txt
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/7_eco_setup_before.txt

# Hold is mended to a margin of 3 ps on the flow's own extraction, which
# reads the parasitics of each corner and then the constraints, as sign-off
# does (plan, Extraction correlation); setup to zero
set hold_margin 3.0
set slew_pins [slew_violators]
puts "eco: [llength $slew_pins] pins over their slew limit"
proc hold_worst {} {
    return [tcl::mathfunc::min [slack SS min] [slack TT min] [slack FF min]]
}
if {[slack SS max] >= 0.0 && [hold_worst] >= $hold_margin && [llength $slew_pins] == 0} {
    puts "eco: nothing to mend"
    file copy -force $::env(ROUTE_ODB) $::env(ECO_ODB)
} else {

    # Setup: cells on the failing paths move to a faster flavour of the
    # same footprint, which keeps every pin and wire where it is
    setup_swaps "eco: setup"

    # Slew: the driver of each net with a pin over its limit moves to a
    # faster flavour, whose stronger output keeps its footprint and wires
    for {set round 1} {$round <= 2 && [llength $slew_pins] > 0} {incr round} {
        set swaps 0
        set drivers {}
        foreach pin_name $slew_pins {
            lassign [split_pin $pin_name] inst_name term_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} continue
            set net [[$inst findITerm $term_name] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [$iterm getInst] }
            }
        }
        dict for {name driver} $drivers {
            set faster [faster_master [[$driver getMaster] getName]]
            if {$faster eq ""} {
                puts "eco: no faster flavour for $name ([[$driver getMaster] getName])"
                continue
            }
            $driver swapMaster [$::db findMaster $faster]
            incr swaps
        }
        set slew_pins [slew_violators]
        puts "eco: slew round $round, $swaps drivers to a faster flavour, [llength $slew_pins] pins over their limit"
        if {$swaps == 0} break
    }

    # Nets still over the slew limit, such as a scan flop's QN on a long
    # link between clusters (no register changes flavour), get a buffer
    # beside their driver in the first routed round
    set slew_nets {}
    foreach pin_name $slew_pins {
        lassign [split_pin $pin_name] inst_name term_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $term_name] getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set slew_nets [$net getName] $net
    }

    # Hold: cells of the short paths move to a slower flavour. A round whose
    # swaps cost setup at SS is undone, and the swaps stop there. The round
    # counts the path cells that cannot move: registers, clock gates,
    # latches, taps and macros, and cells already of the slowest flavour.
    for {set round 1} {$round <= 4 && [hold_worst] < $hold_margin} {incr round} {
        set swapped {}
        set fixed 0
        set slowest 0
        foreach name [hold_path_cells $hold_margin] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            set slower [slower_master $master]
            if {$slower eq ""} {
                if {[regexp {^(SDF|DFF|ICG|DLL|TAP)} $master] || [[$inst getMaster] isBlock]} { incr fixed } else { incr slowest }
                continue
            }
            lappend swapped $inst $master
            $inst swapMaster [$::db findMaster $slower]
        }
        if {[slack SS max] < 0.0} {
            foreach {inst master} $swapped { $inst swapMaster [$::db findMaster $master] }
            puts [format "eco: hold round %d undone, its %d swaps left SS setup %.1f ps" $round [expr {[llength $swapped] / 2}] [slack SS max]]
            break
        }
        puts [format "eco: hold round %d, %d cells to a slower flavour (%d registers or fixed cells and %d cells of the slowest flavour on the paths), hold SS %.1f TT %.1f FF %.1f ps" \
            $round [expr {[llength $swapped] / 2}] $fixed $slowest [slack SS min] [slack TT min] [slack FF min]]
        if {[llength $swapped] == 0} break
    }

    # Hold that the flavours leave: delay cells in front of each endpoint
    # short of the margin, from the net that feeds it, placed beside its
    # driver for an SRAM pin (the channels take no cells) and beside the
    # endpoint otherwise. Each endpoint gets as many cells as its worst
    # residual over the corners needs, at the least delay of one cell at
    # that corner, unless setup at SS has no room for them. Only the new
    # cells move in legalisation. The changed nets and the signal nets of
    # every cell within 2 um of a new cell lose their wires and are routed
    # again (the router found no access point on untouched pins beside new
    # cells in release-1, DRT-1231); clock nets keep theirs, so that the
    # tree's arrivals stay as timed.
    set delay_master HB4xp67_ASAP7_75t_R
    # Least delay of one cell, and its greatest at SS, in ps (the kit's
    # tables at 5 to 20 ps of slew and up to 1.5 fF, with room for the
    # shorter wire behind it)
    set cell_delay {SS 60.0 TT 40.0 FF 28.0}
    set cell_delay_max 100.0
    set max_rounds 3
    set added 0
    set changed 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set endpoints [hold_endpoints $hold_margin]
        if {[dict size $endpoints] == 0 && [dict size $slew_nets] == 0} break
        set before {}
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        }
        global_route -start_incremental
        set touched {}
        set round_cells 0
        set classes {}
        set no_room 0
        # Cells for each endpoint, sized before any is added
        set plan {}
        dict for {name entry} $endpoints {
            set pin [dict get $entry pin]
            set class [dict get $entry class]
            if {$class eq "out"} {
                puts "eco: round $round, no delay cell at the output port $name"
                continue
            }
            set count 1
            dict for {corner pin_slack} [dict get $entry slack] {
                set need [expr {int(ceil(($hold_margin - $pin_slack) / [dict get $cell_delay $corner]))}]
                set count [expr {max($count, $need)}]
            }
            set setup [setup_slack_to $pin]
            set room [expr {int(floor($setup / $cell_delay_max))}]
            if {$room < $count} {
                incr no_room
                puts [format "eco: round %d, %s needs %d delay cells and setup at SS (%.1f ps) leaves room for %d" \
                    $round $name $count $setup $room]
                set count $room
            }
            if {$count <= 0} continue
            dict incr classes $class
            lappend plan $pin $count
        }
        set slew_buffers 0
        dict for {name net} $slew_nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set loads {}
            set first ""
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                if {$first eq ""} { set first $iterm }
            }
            if {![llength $loads]} continue
            set box [[$driver getInst] getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            dict set touched $name 1
            insert_buffer -net $name -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
                -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
            dict set touched [[$first getNet] getName] 1
            incr slew_buffers
            incr round_cells
        }
        if {$slew_buffers} { puts "eco: round $round, $slew_buffers buffers on nets over the slew limit" }
        set slew_nets {}
        foreach {pin count} $plan {
            set iterm [sta::sta_to_db_pin $pin]
            set inst [$iterm getInst]
            for {set k 0} {$k < $count} {incr k} {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} break
                set driver [$net getFirstOutput]
                if {[[$inst getMaster] isBlock] && $driver ne "NULL"} {
                    set box [[$driver getInst] getBBox]
                } else {
                    set box [$inst getBBox]
                }
                set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                dict set touched [$net getName] 1
                insert_buffer -net [$net getName] -load_pins [list $pin] \
                    -buffer_cell $delay_master -location [list $x $y] \
                    -buffer_name eco_hold_$added -net_name eco_hold_net_$added
                dict set touched eco_hold_net_$added 1
                incr added
                incr round_cells
            }
        }
        set by_class {}
        foreach class [lsort [dict keys $classes]] { lappend by_class "$class [dict get $classes $class]" }
        puts "eco: round $round, [expr {$round_cells - $slew_buffers}] delay cells at [dict size $endpoints] hold endpoints ([join $by_class {, }]), $no_room with too little setup"
        if {$round_cells == 0} {
            foreach inst [$block getInsts] {
                if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
            }
            global_route -end_incremental
            break
        }
        incr changed
        detailed_placement
        set new_cells {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
            if {![dict exists $before [$inst getName]]} { lappend new_cells $inst }
        }
        check_placement -verbose
        # Cells by 10 um bin, to find each new cell's neighbours
        set near [expr {2 * [$block getDefUnits]}]
        set bin [expr {10 * [$block getDefUnits]}]
        set bins {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set other [$inst getBBox]
            for {set bx [expr {[$other xMin] / $bin}]} {$bx <= [$other xMax] / $bin} {incr bx} {
                for {set by [expr {[$other yMin] / $bin}]} {$by <= [$other yMax] / $bin} {incr by} {
                    dict lappend bins $bx,$by $inst
                }
            }
        }
        foreach cell $new_cells {
            set box [$cell getBBox]
            set x0 [expr {[$box xMin] - $near}]
            set x1 [expr {[$box xMax] + $near}]
            set y0 [expr {[$box yMin] - $near}]
            set y1 [expr {[$box yMax] + $near}]
            for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                    if {![dict exists $bins $bx,$by]} continue
                    foreach inst [dict get $bins $bx,$by] {
                        set other [$inst getBBox]
                        if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
                        foreach iterm [$inst getITerms] {
                            set net [$iterm getNet]
                            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set touched [$net getName] 1 }
                        }
                    }
                }
            }
        }
        foreach name [dict keys $touched] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "eco: round $round, [dict size $touched] nets to route again"
        global_route -end_incremental -congestion_report_file $reports/7_eco_congestion_$round.rpt
        global_connect
        # DRT-1231 names a pin without an access point. The signal wires of
        # its instance go too, and the router runs again, up to three times.
        # Clock nets keep their wires here as well: in run release-7 the
        # retry destroyed a leaf clock net's wire, and the router ended with
        # 895 markers, nearly all on clock nets, where the main route had 0.
        set drc_report $reports/7_eco_drc_$round.rpt
        # Clock nets lose their non-default rules while the ECO routes. Read
        # back from the database, their pin stubs on M1 and M2 break the tree
        # builder's double spacing to the rails and to the pads' pins
        # (run release-8: 1,563 markers at the first iteration, 0 at the end
        # of the main route), and the router rips up clock wires to mend
        # them. The rerouted signal nets keep the LEF's spacing to the clock
        # wires, which is what sign-off checks. The rules are set back after.
        set clock_rules {}
        foreach net [$block getNets] {
            set rule [$net getNonDefaultRule]
            if {$rule eq "NULL"} continue
            lappend clock_rules $net $rule
            $net setNonDefaultRule NULL
        }
        puts "eco: round $round, [expr {[llength $clock_rules] / 2}] nets routed without their non-default rules"
        eco_detailed_route $round $drc_report
        # Markers left: the signal nets that they name lose their wires and
        # are routed again, twice at most. Clock, power and ground wires stay.
        set violations [marker_count $drc_report]
        for {set pass 1} {$pass <= 2 && $violations > 0} {incr pass} {
            set marked [marker_signal_nets $drc_report]
            puts "eco: round $round, $violations router markers, [llength $marked] signal nets in them routed again (pass $pass)"
            if {![llength $marked]} break
            foreach net $marked {
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            }
            file rename -force $drc_report $reports/7_eco_drc_${round}_before_pass_$pass.rpt
            eco_detailed_route $round $drc_report
            set violations [marker_count $drc_report]
        }
        foreach {net rule} $clock_rules { $net setNonDefaultRule $rule }
        puts "eco: round $round, $violations DRC violations after the ECO route"
        if {$violations > 0} {
            puts "eco: WARNING round $round left $violations router markers, see [file tail $drc_report]; sign-off's routing check will judge them"
        }
        write_db $::env(ECO_ODB)
        extract $::env(ECO_ODB) $reports/7_eco_$round.spef
        slack_figures "eco: round $round" $corners
        hold_endpoint_dump $reports/7_eco_hold_endpoints_$round.txt $corners 20.0
        # The new wires can cost setup: the swaps need no routing
        if {[slack SS max] < 0.0} {
            setup_swaps "eco: round $round, setup"
            write_db $::env(ECO_ODB)
        }
    }
    if {$changed == 0} {
        write_db $::env(ECO_ODB)
    }
    puts "eco: $added delay cells in $changed routed rounds"
    set short [tcl::mathfunc::min [slack SS min] [slack TT min] [slack FF min]]
    if {$short < $hold_margin} {
        puts [format "eco: HOLD SHORT after the ECO: worst hold %.1f ps (SS %.1f, TT %.1f, FF %.1f) against a margin of %.1f ps; sign-off will judge it" \
            $short [slack SS min] [slack TT min] [slack FF min] $hold_margin]
    } else {
        puts [format "eco: hold met with the margin of %.1f ps at SS, TT and FF" $hold_margin]
    }
    if {[slack SS max] < 0.0} {
        puts [format "eco: SETUP SHORT after the ECO: %.1f ps at SS; sign-off will judge it" [slack SS max]]
    }
    slack_figures "eco: after the ECO" $corners
    report_checks -path_delay min -scenes FF -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/7_eco_hold.txt
    report_checks -path_delay max -scenes SS -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/7_eco_setup.txt
    puts "eco: [expr {[clock seconds] - $start}] s"
}
