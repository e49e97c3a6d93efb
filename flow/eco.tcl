# Timing ECO of dcr_engine on the routed database
#
# Environment: ROUTE_ODB, ECO_ODB, FLOW_SDC, REPORT_DIR
#
# Timing is read on extracted parasitics (extract.tcl, in a session of its
# own), at SS for setup and at TT and FF for hold. Hold is repaired at
# global route, so here only flavour swaps are made, which need no new
# wire: cells of setup-failing paths move to a faster flavour, drivers of
# nets over their slew limit too, and cells of hold-failing paths to a
# slower one where setup allows. With nothing to mend, the routed database
# is copied unchanged.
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
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $stack_dir/setRC.tcl
set_propagated_clock [all_clocks]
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
    read_spef $spef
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

# Data-path instances on the paths short of the hold margin at TT and FF
proc hold_path_cells {margin} {
    set names {}
    foreach corner {TT FF} {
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

# Endpoints short of the hold margin at any corner, with their worst slack
proc hold_endpoints {margin} {
    set worst {}
    foreach corner $::corners {
        set path $::reports/7_eco_hold_endpoints_$corner.txt
        report_checks -path_delay min -scenes $corner -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $margin -format end -digits 2 > $path
        foreach line [split [read_file $path] \n] {
            if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival pin_slack]} {
                if {$pin_slack >= $margin} continue
                if {![dict exists $worst $pin] || $pin_slack < [dict get $worst $pin]} { dict set worst $pin $pin_slack }
            }
        }
    }
    return $worst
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

extract $::env(ROUTE_ODB) $reports/7_route.spef
slack_figures "eco: routed" $corners
report_checks -path_delay min -scenes FF -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/7_eco_hold_before.txt
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/7_eco_setup_before.txt

# Hold is mended with a margin for the flat sign-off, setup to zero
set hold_margin 5.0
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
    set rounds 0
    while {[slack SS max] < 0.0 && $rounds < 8} {
        incr rounds
        set swaps 0
        foreach name [lsort -unique [failing_path_cells]] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set faster [faster_master [[$inst getMaster] getName]]
            if {$faster eq ""} continue
            $inst swapMaster [$::db findMaster $faster]
            incr swaps
        }
        puts [format "eco: setup round %d, %d cells to a faster flavour, SS setup %.1f ps" $rounds $swaps [slack SS max]]
        if {$swaps == 0} break
    }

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

    # Hold: cells of the short paths move to a slower flavour. A round whose
    # swaps cost setup at SS is undone, and the swaps stop there.
    for {set round 1} {$round <= 4 && [hold_worst] < $hold_margin} {incr round} {
        set swapped {}
        foreach name [hold_path_cells $hold_margin] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set slower [slower_master [[$inst getMaster] getName]]
            if {$slower eq ""} continue
            lappend swapped $inst [[$inst getMaster] getName]
            $inst swapMaster [$::db findMaster $slower]
        }
        if {[slack SS max] < 0.0} {
            foreach {inst master} $swapped { $inst swapMaster [$::db findMaster $master] }
            puts [format "eco: hold round %d undone, its %d swaps left SS setup %.1f ps" $round [expr {[llength $swapped] / 2}] [slack SS max]]
            break
        }
        puts [format "eco: hold round %d, %d cells to a slower flavour, hold %.1f ps" $round [expr {[llength $swapped] / 2}] [hold_worst]]
        if {[llength $swapped] == 0} break
    }

    # Hold that the flavours leave: a delay cell in front of each endpoint,
    # from the net that feeds it, placed beside its driver for an SRAM pin
    # (the channels take no cells) and beside the endpoint otherwise. Only
    # the new cells move in legalisation. The changed nets and the nets of
    # every cell within 2 um of a new cell lose their wires and are routed
    # again: the router found no access point on untouched pins beside new
    # cells in release-1 (DRT-1231).
    # Only the endpoints that miss on extraction get a cell: the flow's
    # margin of 5 ps took 430 cells in release-3, whose route then stopped.
    set endpoints [hold_endpoints 0.0]
    if {[dict size $endpoints] == 0} {
        write_db $::env(ECO_ODB)
    } else {
        set before {}
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        }
        global_route -start_incremental
        set delay_master HB4xp67_ASAP7_75t_R
        set touched {}
        set added 0
        dict for {pin_name pin_slack} $endpoints {
            lassign [split_pin $pin_name] inst_name term_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { puts "eco: no instance $inst_name"; continue }
            set iterm [$inst findITerm $term_name]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            set driver [$net getFirstOutput]
            if {[[$inst getMaster] isBlock] && $driver ne "NULL"} {
                set box [[$driver getInst] getBBox]
            } else {
                set box [$inst getBBox]
            }
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            dict set touched [$net getName] 1
            insert_buffer -net [$net getName] -load_pins [get_pins [db_name $pin_name]] \
                -buffer_cell $delay_master -location [list $x $y] \
                -buffer_name eco_hold_$added -net_name eco_hold_net_$added
            incr added
        }
        puts "eco: $added delay cells at [dict size $endpoints] hold endpoints"
        detailed_placement
        set new_cells {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
            if {![dict exists $before [$inst getName]]} { lappend new_cells $inst }
        }
        check_placement -verbose
        set near [expr {2 * [$block getDefUnits]}]
        foreach cell $new_cells {
            set box [$cell getBBox]
            foreach inst [$block getInsts] {
                set other [$inst getBBox]
                if {[$other xMax] < [$box xMin] - $near || [$other xMin] > [$box xMax] + $near} continue
                if {[$other yMax] < [$box yMin] - $near || [$other yMin] > [$box yMax] + $near} continue
                if {[[$inst getMaster] isBlock]} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
                }
            }
        }
        foreach name [dict keys $touched] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "eco: [dict size $touched] nets to route again"
        global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
        global_connect
        # DRT-1231 names a pin without an access point. The wires of its
        # instance go too, and the router runs again, up to three times.
        for {set attempt 1} {$attempt <= 3} {incr attempt} {
            if {![catch {detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} break
            puts "eco: detailed route attempt $attempt stopped: $message"
            if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $message -> bad_pin]} { error $message }
            set bad_inst [$block findInst [string range $bad_pin 0 [expr {[string last / $bad_pin] - 1}]]]
            if {$bad_inst eq "NULL"} { error $message }
            foreach iterm [$bad_inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        set violations 0
        if {[file exists $reports/7_eco_drc.rpt]} {
            set violations [regexp -all -line {^violation type} [read_file $reports/7_eco_drc.rpt]]
        }
        puts "eco: $violations DRC violations after the ECO route"
        write_db $::env(ECO_ODB)
        extract $::env(ECO_ODB) $reports/7_eco.spef
    }
    slack_figures "eco: after the ECO" $corners
    report_checks -path_delay min -scenes FF -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/7_eco_hold.txt
    report_checks -path_delay max -scenes SS -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/7_eco_setup.txt
    puts "eco: [expr {[clock seconds] - $start}] s"
}
