# Timing ECO of dcr_engine on the routed database
#
# Environment: ROUTE_ODB, ECO_ODB, FLOW_SDC, REPORT_DIR
#
# Timing is read on extracted parasitics (extract.tcl, in a session of its
# own), at SS for setup and FF for hold.
# Where either misses, the resizer repairs it, only new and resized cells
# move, the nets whose pins changed or moved lose their wires, and the
# router routes them again. With nothing to mend, the database is written
# unchanged.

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

extract $::env(ROUTE_ODB) $reports/7_route.spef
figures "routed"
report_checks -path_delay min -scenes FF -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/7_eco_hold_before.txt
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/7_eco_setup_before.txt

# Hold is mended with a margin for the flat sign-off, setup to zero
set hold_margin 5.0
if {[slack SS max] >= 0.0 && [slack FF min] >= $hold_margin && [slack SS min] >= $hold_margin} {
    puts "eco: nothing to mend"
    file copy -force $::env(ROUTE_ODB) $::env(ECO_ODB)
} else {

    # Instances and where they stand before the repair
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    # The resizer rebuilds a changed net from its global route, and the
    # guides kept in a routed database are not whole for every net
    # (RSZ-0074 on a net of 31 pins). A fresh global route, with the layer
    # adjustments of groute.tcl, gives it every net; the wires stay, and the
    # timing of unchanged nets stays on the SPEF.
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4 0.25
    set_global_routing_layer_adjustment M5-M7 0.15
    global_route -allow_congestion
    global_route -start_incremental
    read_spef $reports/7_route.spef
    if {[slack SS max] < 0.0} {
        repair_timing -setup -repair_tns 100 -max_utilization 70
    }
    if {[slack FF min] < $hold_margin || [slack SS min] < $hold_margin} {
        # Margins are in the Liberty's unit, ps
        repair_timing -hold -hold_margin $hold_margin -max_utilization 70
    }

    # Only new and resized cells move in legalisation
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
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
