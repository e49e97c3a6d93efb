# Hold cells of a database, classed by the endpoints that they protect
#
# Usage: CHECK_ODB=build/flow/6_cts.odb openroad -no_init -no_splash -exit scripts/hold_buffers.tcl

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
if {$odb eq "" || ![file isfile $odb]} {
    puts "hold_buffers: ERROR no database at '$odb' (set CHECK_ODB)"
    exit 1
}
if {[catch {read_db $odb} message]} {
    puts "hold_buffers: ERROR $odb does not read: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "hold_buffers: ERROR $odb holds no block"
    exit 1
}

# Input pins of the SRAM and register-file masters by family
set sram_families {
    fakeram_256x128 {addr_in address wd_in write_data we_in enable ce_in enable}
    fakeregfile_128x64 {waddr_in address raddr_in address wdata_in write_data wmask_in write_mask wen_in enable ren_in enable}
}

# Role of a master. A repeater has one signal input, one output and no
# clock pin, and a register has a clock pin.
set roles [dict create]
proc master_role {master} {
    global roles
    set name [$master getName]
    if {[dict exists $roles $name]} {
        return [dict get $roles $name]
    }
    set inputs 0
    set outputs 0
    set clocked 0
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} continue
        if {$type eq "CLOCK"} { set clocked 1 }
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
            INOUT { incr inputs; incr outputs }
        }
    }
    if {[$master isBlock]} {
        set role block
    } elseif {$clocked} {
        set role register
    } elseif {$inputs == 1 && $outputs == 1} {
        set role repeater
    } else {
        set role gate
    }
    dict set roles $name $role
    return $role
}
proc is_hold_cell {inst} {
    set name [$inst getName]
    return [expr {[string match hold* $name] || [string match eco_hold* $name]}]
}
proc cell_family {master} {
    regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} family
    return $family
}

# Endpoints reached from one hold cell, as a list of kind, detail and pin.
# The cone is followed through every cell that is neither a register nor a
# block, because most hold cells of the repair sit on an input of an AND-OR
# gate ahead of the register rather than on the register pin.
proc cone_stops {start} {
    global sram_families
    set stops {}
    set seen [dict create [$start getName] 1]
    set queue [list $start]
    while {[llength $queue] > 0} {
        set queue [lassign $queue inst]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        if {[llength $nets] == 0} {
            lappend stops [list unexpected "no driven net" [$inst getName]]
        }
        foreach net $nets {
            set loads 0
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] in {OUTPUT INOUT}} {
                    lappend stops [list output_port {} [$bterm getName]]
                    incr loads
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set load [$iterm getInst]
                set master [$load getMaster]
                set pin [[$iterm getMTerm] getName]
                set endpoint "[$load getName]/$pin"
                set role [master_role $master]
                if {[is_hold_cell $load] || $role in {repeater gate}} {
                    if {$role eq "gate" && ![is_hold_cell $load]} {
                        lappend stops [list logic [cell_family $master] $endpoint]
                    }
                    if {![dict exists $seen [$load getName]]} {
                        dict set seen [$load getName] 1
                        lappend queue $load
                    }
                } elseif {$role eq "block"} {
                    set base [regsub {\[[0-9]+\]$} $pin {}]
                    set families [expr {[dict exists $sram_families [$master getName]] ? [dict get $sram_families [$master getName]] : {}}]
                    if {[dict exists $families $base]} {
                        lappend stops [list sram_input [list [$master getName] $base [dict get $families $base]] $endpoint]
                    } else {
                        lappend stops [list unexpected "block pin [$master getName]/$pin" $endpoint]
                    }
                } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    lappend stops [list unexpected "clock pin [cell_family $master]/$pin" $endpoint]
                } elseif {[regexp {^(DFF|SDF)} [$master getName]] && $pin in {D SI}} {
                    lappend stops [list [expr {$pin eq "D" ? "flop_d" : "flop_si"}] {} $endpoint]
                } else {
                    lappend stops [list other "[cell_family $master]/$pin" $endpoint]
                }
            }
            if {$loads == 0} {
                lappend stops [list unexpected "net without loads" [$net getName]]
            }
        }
    }
    return $stops
}

# Class of every hold cell
set kinds {flop_d flop_si sram_input output_port other}
set counts [dict create]
foreach class [concat $kinds mixed unexpected] {
    dict set counts $class 0
}
dict set counts total 0
dict set counts delay_cells 0
dict set counts eco_cells 0
set reach [dict create]
set endpoints [dict create]
foreach kind $kinds {
    dict set reach $kind 0
    dict set endpoints $kind [dict create]
}
set mixes [dict create]
set other_pins [dict create]
set sram_pins [dict create]
set sram_cells [dict create]
set surprises {}
set through_logic 0
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    dict incr counts total
    if {[string match eco_hold* [$inst getName]]} { dict incr counts eco_cells }
    if {[string match HB* [[$inst getMaster] getName]]} { dict incr counts delay_cells }

    set reached [dict create]
    set odd {}
    foreach stop [cone_stops $inst] {
        lassign $stop kind detail endpoint
        if {$kind eq "unexpected"} {
            lappend odd "$detail at $endpoint"
            continue
        }
        if {$kind eq "logic"} {
            dict set reached logic 1
            continue
        }
        dict set reached $kind 1
        dict set endpoints $kind $endpoint 1
        if {$kind eq "other"} {
            dict set reached other:$detail 1
        } elseif {$kind eq "sram_input"} {
            lassign $detail master pin family
            dict set reached sram:$family 1
            dict set reached pin:$master/$pin 1
        }
    }
    foreach key [dict keys $reached] {
        if {$key in $kinds} {
            dict incr reach $key
        } elseif {$key eq "logic"} {
            incr through_logic
        } elseif {[string match other:* $key]} {
            dict incr other_pins [string range $key 6 end]
        } elseif {[string match sram:* $key]} {
            dict incr sram_cells [string range $key 5 end]
        } else {
            dict incr sram_pins [string range $key 4 end]
        }
    }
    set found {}
    foreach kind $kinds {
        if {[dict exists $reached $kind]} { lappend found $kind }
    }
    if {[llength $found] == 0 && [llength $odd] == 0} {
        lappend odd "no endpoint in its cone"
    }
    if {[llength $odd] > 0} {
        dict incr counts unexpected
        lappend surprises "[$inst getName] ([cell_family [$inst getMaster]]) stops on [join $odd {, }]"
    } elseif {[llength $found] == 1} {
        dict incr counts [lindex $found 0]
    } else {
        dict incr counts mixed
        dict incr mixes [join $found +]
    }
}

# Report
puts "hold_buffers: $counts"
puts "hold_buffers: cells reaching [join [lmap kind $kinds { list $kind [dict get $reach $kind] }]]"
puts "hold_buffers: cones through logic gates $through_logic, through buffers only [expr {[dict get $counts total] - $through_logic}]"
puts "hold_buffers: endpoints [join [lmap kind $kinds { list $kind [dict size [dict get $endpoints $kind]] }]]"
if {[dict size $mixes] > 0} {
    puts "hold_buffers: mixed [join [lsort -stride 2 $mixes]]"
}
if {[dict size $sram_cells] > 0} {
    puts "hold_buffers: SRAM families [join [lsort -stride 2 $sram_cells]]"
    puts "hold_buffers: SRAM pins [join [lsort -stride 2 $sram_pins]]"
}
if {[dict size $other_pins] > 0} {
    puts "hold_buffers: other endpoints [join [lsort -stride 2 $other_pins]]"
}
foreach line $surprises {
    puts "hold_buffers: unexpected $line"
}
