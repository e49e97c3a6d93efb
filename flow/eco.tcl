# Timing ECO of dcr_engine on the routed database
#
# Environment: ROUTE_ODB, ECO_ODB, FLOW_SDC, REPORT_DIR
#
# Timing is read on extracted parasitics (extract.tcl, in a session of its
# own), at SS for setup and FF for hold.
# Setup misses are mended by moving the cells of the failing paths to a
# faster flavour of the same footprint, which needs no new wire, and slew
# misses by moving the drivers of their nets the same way. With
# ECO_HOLD=1, hold misses get a chain of buffers in front of the endpoint
# (off in the flow: see the step below); only the new
# buffers move in legalisation, the nets whose pins changed lose their
# wires, and the router routes them again. With nothing to mend, the
# routed database is copied unchanged.
#
# The resizer is not used here: on the routed database of release-1 its
# setup repair stopped at its first move (RSZ-0074, the global route of a
# 31-pin net reached one pin), with or without a fresh global route.

source [file dirname [info script]]/platform.tcl

set corners {SS FF}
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
proc figures {stage} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            puts [format "eco: %s: %s %s worst slack %.1f ps, total negative slack %.1f ps" $stage $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] \
                [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
        }
    }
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

# Endpoints short of the hold margin at FF, with their slack in ps
proc hold_endpoints {margin} {
    set path $::reports/7_eco_hold_endpoints.txt
    report_checks -path_delay min -scenes FF -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $margin -format end -digits 2 > $path
    set result {}
    foreach line [split [read_file $path] \n] {
        if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} {
            if {$slack < $margin} { lappend result $pin $slack }
        }
    }
    return $result
}

set db [ord::get_db]
set buffer_cell BUFx2_ASAP7_75t_R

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
figures "routed"
report_checks -path_delay min -scenes FF -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/7_eco_hold_before.txt
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/7_eco_setup_before.txt

# Hold is mended with a margin for the flat sign-off, setup to zero
set hold_margin 5.0
set slew_pins [slew_violators]
puts "eco: [llength $slew_pins] pins over their slew limit"
if {[slack SS max] >= 0.0 && [slack FF min] >= $hold_margin && [slack SS min] >= $hold_margin && [llength $slew_pins] == 0} {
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

    # Hold buffers need new wires. On release-1 the router then stopped at
    # DRT-1231 (no access point) on untouched pins beside the new buffers,
    # so the step stays off in the flow until it routes clean
    # (ECO_HOLD=1 turns it on); the hold misses stand in signoff/pending.
    set hold_buffers [expr {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD) eq "1"}]
    if {!$hold_buffers} {
        puts [format "eco: hold buffers off; FF hold %.1f ps is left as it is" [slack FF min]]
        write_db $::env(ECO_ODB)
        figures "after the ECO"
        report_checks -path_delay min -scenes FF -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/7_eco_hold.txt
        report_checks -path_delay max -scenes SS -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/7_eco_setup.txt
        puts "eco: [expr {[clock seconds] - $start}] s"
    } else {
        # Instances and where they stand before the hold buffers
        set before {}
        foreach inst [$block getInsts] {
            dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }

        # Hold: a chain of buffers in front of each endpoint short of the
        # margin at FF, about 10 ps a buffer, placed at the endpoint
        global_route -start_incremental
        set added 0
        set endpoints 0
        foreach {pin_name pin_slack} [hold_endpoints $hold_margin] {
            lassign [split_pin $pin_name] inst_name term_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { puts "eco: WARNING no instance $inst_name"; continue }
            set iterm [$inst findITerm $term_name]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            incr endpoints
            set count [expr {int(ceil(($hold_margin - $pin_slack) / 10.0))}]
            lassign [$inst getLocation] x y
            for {set k 0} {$k < $count} {incr k} {
                set buffer [odb::dbInst_create $block [$::db findMaster $::buffer_cell] eco_hold_$added]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set new_net [odb::dbNet_create $block eco_hold_net_$added]
                $iterm disconnect
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $new_net
                $iterm connect $new_net
                set net $new_net
                incr added
            }
        }
        puts "eco: $added hold buffers at $endpoints endpoints"
        set changed {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $before $name]} {
                lappend changed $inst
            } elseif {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }

        # Only the new buffers move in legalisation
        detailed_placement
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
        }
        check_placement -verbose

        # Nets on any changed, moved or removed instance lose their wires
        set touched {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set moved 1
            if {[dict exists $before $name]} {
                lassign [dict get $before $name] master location orient
                set moved [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
                dict unset before $name
            }
            if {!$moved} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
            }
        }
        # Cells beside a new buffer lose their wires too: the router found no
        # access point on untouched pins next to the new buffers (DRT-1231)
        set near [expr {2 * [$block getDefUnits]}]
        foreach buffer $changed {
            set box [$buffer getBBox]
            foreach inst [$block getInsts] {
                set other [$inst getBBox]
                if {[$other xMax] < [$box xMin] - $near || [$other xMin] > [$box xMax] + $near} continue
                if {[$other yMax] < [$box yMin] - $near || [$other yMin] > [$box yMax] + $near} continue
                if {[[$inst getMaster] isBlock]} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
                }
            }
        }
        puts "eco: [llength $changed] new or resized instances, [dict size $before] removed, [dict size $touched] nets to route again"
        dict for {name net} $touched {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
        global_connect
        detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
        set violations 0
        if {[file exists $reports/7_eco_drc.rpt]} {
            set handle [open $reports/7_eco_drc.rpt r]
            set violations [regexp -all -line {^violation type} [read $handle]]
            close $handle
        }

        write_db $::env(ECO_ODB)
        extract $::env(ECO_ODB) $reports/7_eco.spef
        figures "after the ECO"
        report_checks -path_delay min -scenes FF -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/7_eco_hold.txt
        report_checks -path_delay max -scenes SS -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/7_eco_setup.txt
        puts "eco: $violations DRC violations after the ECO route"
        puts "eco: [expr {[clock seconds] - $start}] s"
        # Markers left are not an error here: make would delete the database.
        # Sign-off's routing check fails them, and the report lists each one.
        if {$violations > 0} {
            puts "eco: WARNING $violations DRC markers left, see 7_eco_drc.rpt"
        }
    }
}
