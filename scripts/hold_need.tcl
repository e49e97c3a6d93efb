# Hold cells that the SRAM and register-file inputs and the flops' D and SI
# pins need without the ones in place
#
# A flop pin is classed by the start of its shortest path at each corner:
# port_paths (from an input port), flop_d or flop_si (from a register).
# Usage: CHECK_ODB=build/flow/8_final.odb [SPEF=build/flow/8_final.spef] [HOLD_MARGIN=23] \
#          STACK_DIR=build/stack openroad -no_init -no_splash -threads 2 -exit scripts/hold_need.tcl

proc fail {message} {
    puts "hold_need: ERROR $message"
    exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/platform.tcl
source $root/flow/slack.tcl

# Inputs
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
if {$odb eq "" || ![file isfile $odb]} { fail "no database at '$odb' (set CHECK_ODB)" }
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file isfile $spef]} { fail "no parasitics at '$spef' (SPEF)" }
if {$spef eq "" && ![file isfile $stack_dir/setRC.tcl]} { fail "no RC at '$stack_dir/setRC.tcl' (set STACK_DIR)" }
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$root/constraints/func.sdc"}]
if {![file isfile $sdc]} { fail "no constraints at '$sdc'" }
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0}]
if {![string is double -strict $margin]} { fail "HOLD_MARGIN '$margin' is not a number of ps" }
set start_time [clock seconds]

# Corners
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        if {![file isfile $lib]} { fail "no Liberty at $lib" }
        read_liberty -corner $corner $lib
    }
}
if {[catch {read_db $odb} message]} { fail "$odb does not read: $message" }
if {[ord::get_db_block] eq "NULL"} { fail "$odb holds no block" }

# Parasitics, extracted or estimated from placement, then the constraints
if {$spef ne ""} {
    if {[catch {read_corner_spef $spef $corners} message]} { fail "$spef does not read: $message" }
    set parasitics "extracted parasitics"
} else {
    source $stack_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Least delay of a cell's arcs at each corner (ps)
proc arc_delays {cell} {
    set delays {}
    foreach corner $::corners {
        set least 1e9
        foreach edge [get_timing_edges -of_objects $cell] {
            foreach arc [$edge timing_arcs] {
                set least [expr {min($least, 1e12 * [$edge arc_delay $arc [sta::find_scene $corner] min])}]
            }
        }
        lappend delays [format %.1f $least]
    }
    return [join $delays /]
}

# Hold cells at zero delay. Each arc is set with sta::set_arc_delay, the
# primitive behind set_annotated_delay, which this build of OpenROAD lacks.
set hold_cells [dict create]
foreach cell [concat [get_cells -quiet -filter "ref_name =~ HB?xp67_ASAP7_75t_*" *] [get_cells -quiet {hold* eco_hold*}]] {
    dict set hold_cells [get_full_name $cell] $cell
}
if {[dict size $hold_cells] > 0} {
    set probe [lindex [dict values $hold_cells] 0]
    set before [arc_delays $probe]
}
dict for {name cell} $hold_cells {
    foreach edge [get_timing_edges -of_objects $cell] {
        foreach arc [$edge timing_arcs] {
            foreach corner $corners {
                sta::set_arc_delay $edge $arc [sta::find_scene $corner] all 0.0
            }
        }
    }
}
puts "hold_need: [file tail $odb] on $parasitics, [dict size $hold_cells] hold cells at zero delay, margin $margin ps"
if {[dict size $hold_cells] > 0} {
    puts "hold_need: [get_full_name $probe] ([get_property $probe ref_name]) min delay SS/TT/FF $before ps before, [arc_delays $probe] ps after"
}

# Input pins by class
set east_ways {^u_table\.g_bank\[[67]\]\.u_bank\.u_way}
set classes {bank_6_7_ways other_ways register_files}
set pin_class [dict create]
set pins {}
set way_pins {}
foreach cell [get_cells -quiet -filter "ref_name == fakeram_256x128" *] {
    set class [expr {[regexp $east_ways [get_full_name $cell]] ? "bank_6_7_ways" : "other_ways"}]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        dict set pin_class [get_full_name $pin] $class
        lappend pins $pin
        lappend way_pins $pin
    }
}
foreach cell [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        dict set pin_class [get_full_name $pin] register_files
        lappend pins $pin
    }
}
foreach class $classes {
    if {$class ni [dict values $pin_class]} { fail "no input pin in class $class" }
}

# Hold slack of each pin with a check, by corner (ps)
set slack [dict create]
foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -to $pins \
                          -group_path_count [llength $pins] -endpoint_path_count 1] {
        dict set slack [get_full_name [get_property $path_end endpoint]] $corner [expr {1e12 * [$path_end slack]}]
    }
}

# Flop D and SI pins within 40 ps of the margin, by corner. Their class is
# the start of the shortest path; a pin whose class differs between corners
# counts under the class of its worst corner.
lappend classes port_paths flop_d flop_si
set flop_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D || lib_pin_name == SI"]
if {![llength $flop_pins]} { fail "no flop D or SI pin" }
set window [expr {$margin + 40.0}]
set flop_class [dict create]
foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -to $flop_pins \
                          -group_path_count [llength $flop_pins] -endpoint_path_count 1 -slack_max $window] {
        set end_pin [get_property $path_end endpoint]
        set name [get_full_name $end_pin]
        set value [expr {1e12 * [$path_end slack]}]
        if {[get_property [get_property $path_end startpoint] is_port]} {
            set class port_paths
        } elseif {[get_property $end_pin lib_pin_name] eq "SI"} {
            set class flop_si
        } else {
            set class flop_d
        }
        dict set slack $name $corner $value
        if {![dict exists $flop_class $name] || $value < [dict get $flop_class $name slack]} {
            dict set flop_class $name [dict create class $class slack $value]
        }
    }
}
dict for {name entry} $flop_class {
    dict set pin_class $name [dict get $entry class]
}

# Cells by class and corner, at the least delay of one HB4 cell (ps)
set cell_delay {SS 60.0 TT 40.0 FF 28.0}
set need [dict create]
foreach corner $corners {
    foreach class $classes {
        set timed 0
        set below_zero 0
        set below_margin 0
        set worst 1e9
        set cells 0
        dict for {name by_corner} $slack {
            if {[dict get $pin_class $name] ne $class || ![dict exists $by_corner $corner]} continue
            set value [dict get $by_corner $corner]
            incr timed
            set worst [expr {min($worst, $value)}]
            if {$value < 0} { incr below_zero }
            if {$value >= $margin} continue
            incr below_margin
            set count [expr {int(ceil(($margin - $value) / [dict get $cell_delay $corner]))}]
            incr cells $count
            dict set need $name $corner $count
        }
        if {$class in {port_paths flop_d flop_si}} {
            set label [format "within %.0f ps" $window]
            set worst_text [expr {$timed ? [format "%6.1f ps" $worst] : "  none"}]
        } else {
            if {$timed == 0} { fail "no pin of class $class has a hold check at $corner" }
            set label timed
            set worst_text [format "%6.1f ps" $worst]
        }
        puts [format "hold_need: %s %-14s %4d pins %s, %4d short of 0, %4d short of %.1f ps, worst %s, %4d cells" \
            $corner $class $timed $label $below_zero $below_margin $margin $worst_text $cells]
    }
}

# Total, each pin at its worst corner
set by_class [dict create]
foreach class $classes {
    dict set by_class $class 0
}
set total 0
dict for {name counts} $need {
    set count [tcl::mathfunc::max {*}[dict values $counts]]
    dict incr by_class [dict get $pin_class $name] $count
    incr total $count
}
puts "hold_need: total $total cells at [dict size $need] pins short at any corner ([join [lmap {class count} $by_class {list $class $count}] {, }])"

# Way clock against the launching register's clock at FF, without derates:
# the way's late arrival, which the hold check takes, against the
# register's early one
unset_timing_derate
set leads {}
foreach path_end [find_timing_paths -path_delay min -scenes FF -to $way_pins \
                      -group_path_count [llength $way_pins] -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} continue
    set clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"] 0]
    set vertex [lindex [$clock_pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set launch [dict get [::clock_arrival::edges $vertex $edge min] [list clk FF $edge]]
    lappend leads [expr {1e12 * ([$path_end target_clk_delay] - $launch)}]
}
if {[llength $leads] == 0} { fail "no way pin is launched by a register at FF" }
set leads [lsort -real $leads]
set middle [expr {[llength $leads] / 2}]
set median [expr {[llength $leads] % 2 ? [lindex $leads $middle] : ([lindex $leads $middle-1] + [lindex $leads $middle]) / 2}]
puts [format "hold_need: FF way clock minus launching register clock without derates, median %.1f ps over %d pins (%.1f to %.1f)" \
    $median [llength $leads] [lindex $leads 0] [lindex $leads end]]
puts "hold_need: [expr {[clock seconds] - $start_time}] s"
