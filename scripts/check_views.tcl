# Facts of one hand-off view for scripts/check_views, one per line
#
# Environment: CHECK_STEP (database, abstract, liberty or netlist) and the
# files that step reads

proc um {value} {
    return [format %.4f [expr {double($value) / 1000.0}]]
}

proc box_text {box} {
    return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

proc layer_name {box} {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        return "-"
    }
    return [$layer getName]
}

set step $::env(CHECK_STEP)

# Final database: die, shape extent and every pin shape
if {$step eq "database"} {
    read_db $::env(CHECK_ODB)
    set block [ord::get_db_block]
    if {[$block getDefUnits] != 1000} {
        error "database units [$block getDefUnits], expected 1000 a micron"
    }
    puts "fact die [box_text [$block getDieArea]]"
    puts "fact extent [box_text [$block getBBox]]"
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                puts "fact pin [$term getName] [$term getIoType] [$term getSigType] [layer_name $box] [box_text $box]"
            }
        }
    }
}

# LEF abstract on the seven-layer technology
if {$step eq "abstract"} {
    read_lef $::env(CHECK_TECH_LEF)
    read_lef $::env(CHECK_LEF)
    set master ""
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findMaster dcr_engine]
        if {$found ne "NULL"} {
            set master $found
        }
    }
    if {$master eq ""} {
        error "no macro dcr_engine in $::env(CHECK_LEF)"
    }
    set origin [$master getOrigin]
    puts "fact size [um [$master getWidth]] [um [$master getHeight]] [um [lindex $origin 0]] [um [lindex $origin 1]]"
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                puts "fact pin [$term getName] [$term getIoType] [$term getSigType] [layer_name $box] [box_text $box]"
            }
        }
    }
    foreach box [$master getObstructions] {
        puts "fact obstruction [layer_name $box] [box_text $box]"
    }
}

# Liberty view alone, as OpenSTA reads it
if {$step eq "liberty"} {
    read_liberty $::env(CHECK_LIB)
    set cells [get_lib_cells -quiet */dcr_engine]
    if {[llength $cells] != 1} {
        error "no cell dcr_engine in $::env(CHECK_LIB)"
    }
    set cell [lindex $cells 0]
    foreach port [get_lib_pins */dcr_engine/*] {
        if {![$port is_bus]} {
            puts "fact port [get_property $port name] [get_property $port direction]"
        }
    }
    foreach arcs [$cell timing_arc_sets] {
        set role [$arcs role]
        if {$role in {setup hold}} {
            puts "fact arc $role [[$arcs from] name] [[$arcs to] name]"
        }
    }
}

# Netlist linked to the cells' LEF and Liberty, then its SPEF and, when
# given, one mode's hand-off SDC alone
if {$step eq "netlist"} {
    source [file dirname [info script]]/../flow/platform.tcl
    read_lef $::env(CHECK_TECH_LEF)
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat [corner_libs SS] $macro_libs] {
        read_liberty $lib
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design dcr_engine
    set block [ord::get_db_block]
    foreach term [$block getBTerms] {
        puts "fact port [$term getName] [string tolower [$term getIoType]]"
    }
    puts "fact nets [llength [$block getNets]]"

    puts "fact begin spef"
    read_spef $::env(CHECK_SPEF)
    puts "fact end spef"
    report_parasitic_annotation -report_unannotated

    # Drivers that reach no load have no wire and so no parasitics: the
    # dummy loads of the clock tree and the unused AXI address bits
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms [concat [$net getITerms] [$net getBTerms]]
        if {[llength $terms] == 1} {
            set term [lindex $terms 0]
            if {[$net getBTermCount]} {
                puts "fact dangling [$term getName]"
            } else {
                puts "fact dangling [[$term getInst] getName]/[[$term getMTerm] getName]"
            }
        }
    }
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            if {[$term getNet] eq "NULL" && [$term isOutputSignal]} {
                puts "fact dangling [$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }

    if {[info exists ::env(CHECK_SDC)]} {
        puts "fact begin sdc"
        read_sdc $::env(CHECK_SDC)
        puts "fact end sdc"
        puts [format "fact slack %.3f %.3f" [worst_slack -max] [worst_slack -min]]
    }
}
puts "fact done"
