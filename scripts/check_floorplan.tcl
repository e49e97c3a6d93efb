# Floorplan and stack targets held on a placed database
#
# openroad -exit scripts/check_floorplan.tcl with CHECK_ODB set; CHECK_DAMAGE
# names a script that spoils the database first, to show that a check fails.

set odb $::env(CHECK_ODB)
read_db $odb
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    source $::env(CHECK_DAMAGE)
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDefUnits]
set failures 0
set passes 0

proc um {value} { return [expr {double($value) / $::dbu}] }

proc verdict {name ok detail} {
    if {$ok} {
        incr ::passes
        puts "check: pass $name: $detail"
    } else {
        incr ::failures
        puts "check: FAIL $name: $detail"
    }
}

proc box_of {object} {
    set box [$object getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# Stack: nothing above M7
set high_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getName] in {M8 M9 V7 V8 V9 Pad}} {
        lappend high_layers [$layer getName]
    }
}
set top_routing ""
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set top_routing [$layer getName]
    }
}
verdict layers [expr {[llength $high_layers] == 0 && $top_routing eq "M7"}] \
    "top routing layer $top_routing, layers above M7: [llength $high_layers] $high_layers"

# Outline 2:1
set ratio [expr {$die_width / $die_height}]
verdict outline [expr {abs($ratio - 2.0) < 0.01}] [format "die %.3f x %.3f um, ratio %.3f" $die_width $die_height $ratio]

# Utilization as the placement check counts it: cells, taps and macros
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
verdict utilization [expr {$utilization >= 52.0 && $utilization <= 62.0}] \
    [format "%.1f%% of %.0f um2 (cells %.0f um2, macros %.0f um2); 52%% at the start, 62%% at most after placement" \
        $utilization $core_area $cell_area $macro_area]

# Order-table ways: a row flush with the north edge, bank 0 westmost, way 0
# turned (R180, pins east) and way 1 flipped (MX, pins west) around each
# channel, both with the clock pin at the south end of the pin edge
set ways {}
set orientation_faults {}
set edge_faults {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_way(\d)\.u_ram$} [$inst getName] -> bank way]} {
        lappend orientation_faults "[$inst getName] (name)"
        continue
    }
    set wanted [expr {$way == 0 ? "R180" : "MX"}]
    if {[$inst getOrient] ne $wanted} {
        lappend orientation_faults "bank $bank way $way is [$inst getOrient]"
    }
    lassign [box_of $inst] left bottom right top
    if {abs($top - $core_top) > 0.5} {
        lappend edge_faults [format "bank %d way %d top %.3f" $bank $way $top]
    }
    dict set ways $bank $way [list $left $bottom $right $top]
}
set row_faults {}
set channels {}
for {set bank 0} {$bank < 8} {incr bank} {
    if {![dict exists $ways $bank 0] || ![dict exists $ways $bank 1]} {
        lappend row_faults "bank $bank lacks a way"
        continue
    }
    lassign [dict get $ways $bank 0] left0 bottom0 right0 top0
    lassign [dict get $ways $bank 1] left1 bottom1 right1 top1
    set channel [expr {$left1 - $right0}]
    if {$channel < 8.0 || $channel > 10.0} {
        lappend row_faults [format "bank %d channel %.2f um" $bank $channel]
    }
    lappend channels [list $right0 [expr {max($bottom0, $bottom1)}] $left1 [expr {min($top0, $top1)}]]
    if {$bank > 0 && [dict exists $ways [expr {$bank - 1}] 1]} {
        lassign [dict get $ways [expr {$bank - 1}] 1] previous_left
        if {$left0 <= $previous_left} {
            lappend row_faults "bank $bank is not east of bank [expr {$bank - 1}]"
        }
    }
}
verdict macro_orientation [expr {[dict size $ways] == 8 && [llength $orientation_faults] == 0}] \
    "[dict size $ways] banks; faults: [llength $orientation_faults] [lrange $orientation_faults 0 3]"
verdict macro_row [expr {[llength $row_faults] == 0 && [llength $edge_faults] == 0}] \
    "faults: [concat $row_faults $edge_faults]"

# Exposure store: four register files in facing pairs, inside the core
set files 0
set file_faults {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    incr files
    lassign [box_of $inst] left bottom right top
    if {[$inst getOrient] ni {MY R0} || $left < $core_left || $right > $core_right || $bottom < $core_bottom || $top > $core_top} {
        lappend file_faults "[$inst getName] [$inst getOrient]"
    }
}
verdict exposure_files [expr {$files == 4 && [llength $file_faults] == 0}] "$files placed; faults: $file_faults"

# Keep-outs: no standard cell in a channel
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] left bottom right top
    foreach channel $channels {
        lassign $channel channel_left channel_bottom channel_right channel_top
        if {$left < $channel_right && $right > $channel_left && $bottom < $channel_top && $top > $channel_bottom} {
            lappend intruders [$inst getName]
        }
    }
}
verdict keep_outs [expr {[llength $channels] == 8 && [llength $intruders] == 0}] \
    "[llength $channels] channels, [llength $intruders] cells inside [lrange $intruders 0 2]"

# Pins: the south edge in the message router's order on M5, the rest west on M4
proc expand {names} {
    set result {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+)\.\.(\d+)\]$} $name -> base first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend result "$base\[$bit\]"
            }
        } else {
            lappend result $name
        }
    }
    return $result
}

proc pin_place {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        return {}
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            return [list $layer $x $y]
        }
    }
    return {}
}

set south {}
foreach prefix {order report delta} {
    lappend south [expand [list ${prefix}_data\[0..127\] ${prefix}_valid ${prefix}_ready]]
}
set pin_faults {}
set last_x -1.0
set group 0
foreach names $south {
    set third_left [expr {$group * $die_width / 3.0}]
    set third_right [expr {($group + 1) * $die_width / 3.0}]
    foreach name $names {
        set place [pin_place $name]
        if {$place eq ""} {
            lappend pin_faults "$name missing"
            continue
        }
        lassign $place layer x y
        if {$layer ne "M5" || $y > 0.5 || $x <= $last_x || $x < $third_left || $x > $third_right} {
            lappend pin_faults [format "%s %s at %.3f %.3f" $name $layer $x $y]
        }
        if {$last_x >= 0 && $x > $last_x && abs($x - $last_x - 0.864) > 0.001 && $name ne [lindex $names 0]} {
            lappend pin_faults [format "%s pitch %.3f" $name [expr {$x - $last_x}]]
        }
        set last_x $x
    }
    incr group
}
verdict south_pins [expr {[llength $pin_faults] == 0}] "390 pins; faults: [llength $pin_faults] [lrange $pin_faults 0 3]"

set west_faults {}
set west_count 0
set supply_faults {}
set supply_pins 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                incr supply_pins
                if {[[$box getTechLayer] getName] ne "M7"} {
                    lappend supply_faults "$name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    if {[regexp {^(order|report|delta)_} $name]} continue
    incr west_count
    set place [pin_place $name]
    if {$place eq ""} {
        lappend west_faults "$name missing"
        continue
    }
    lassign $place layer x y
    if {$layer ne "M4" || $x > 0.5 || $y > $die_height / 2.0} {
        lappend west_faults [format "%s %s at %.3f %.3f" $name $layer $x $y]
    }
}
verdict west_pins [expr {$west_count > 0 && [llength $west_faults] == 0}] \
    "$west_count pins on the lower half of the west edge; faults: [llength $west_faults] [lrange $west_faults 0 3]"

verdict supply_pins [expr {$supply_pins > 0 && [llength $supply_faults] == 0}] \
    "$supply_pins supply pin shapes, all on M7; faults: [llength $supply_faults] [lrange $supply_faults 0 3]"

puts "check: $passes passed, $failures failed"
if {$failures > 0} {
    exit 1
}
