# Clock trees of dcr_engine
#
# Environment: SCAN_ODB, CTS_ODB, FLOW_SDC, REPORT_DIR

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/slack.tcl

# Corners: SS for setup, FF for hold, TT for the clock slew limit
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(SCAN_ODB)
read_sdc $::env(FLOW_SDC)
source $stack_dir/setRC.tcl
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(REPORT_DIR)
set start [clock seconds]

# The platform's clock wire estimate is M1-like. The trees run on M4 to M7.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree. The builder would put the 24 pins on a macro
# tree of their own, clocked well before the registers that feed them, so
# they are hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        dict lappend macro_clocks [$inst getName] [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [dict size $macro_clocks] macros taken off the tree"

# Trees from the west edge pins along the logic band
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf buffers of a clock tree: buffers that drive a register directly,
# reached from the port through buffers only (no clock gate on the way)
proc leaf_buffers {port_net} {
    set leaves {}
    set queue [list $port_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            lappend queue $out
            foreach load [$out getITerms] {
                if {![$load isInputSignal]} continue
                set name [[[$load getInst] getMaster] getName]
                if {![string match BUF* $name] && ![string match ICG* $name]} {
                    lappend leaves $inst
                    break
                }
            }
        }
    }
    return $leaves
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clocks on the register tree. Each macro gets its own buffer in the
# logic rows at the macro edge nearest its clock pins (the south edge for
# the turned order-table ways, the north edge for the register files), two
# buffers below the net that feeds the nearest leaf's driver, so that it
# arrives with the registers around it. The wires to the pins are wide.
create_ndr -name macro_clock -width {M5 0.12 M7 0.16}
set ndr [$block findNonDefaultRule macro_clock]
set leaves {}
dict for {name pins} $macro_clocks {
    foreach pin $pins {
        lassign $pin pin_name net_name
        if {![dict exists $leaves $net_name]} {
            dict set leaves $net_name [leaf_buffers [$block findNet $net_name]]
        }
    }
}
# The ways' clock pins lead the registers (plan, SRAM clocks), so their
# drivers hang two levels above the nearest leaf's driver, and the
# latency balance pads each of them to the lead. The register files keep
# the registers' arrival: their write data carries the block's worst setup
# path.
set mouth_climb {fakeram_256x128 2 fakeregfile_128x64 0}
set macro_buffers {}
set trunks {}
dict for {name pins} $macro_clocks {
    set inst [$block findInst $name]
    set net_name [lindex $pins 0 1]
    set pin_x 0
    set pin_y 0
    foreach pin $pins {
        set pin_box [[$inst findITerm [lindex $pin 0]] getBBox]
        incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    set mouth_x [expr {$pin_x / [llength $pins]}]
    set pin_y [expr {$pin_y / [llength $pins]}]
    set macro_box [$inst getBBox]
    if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
        set mouth_y [expr {[$macro_box yMin] - 2 * $dbu}]
    } else {
        set mouth_y [expr {[$macro_box yMax] + 2 * $dbu}]
    }
    set nearest ""
    set best 1e18
    foreach leaf [dict get $leaves $net_name] {
        lassign [centre $leaf] x y
        set distance [expr {abs($x - $mouth_x) + abs($y - $mouth_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    if {$nearest eq ""} { error "no leaf buffer on $net_name for $name" }
    # The mouth buffer takes the leaf's place one level down: a driver beside
    # the leaf's own driver, on the same input net, feeds it. Hung on the
    # leaf's input net directly, the mouth buffers of banks 6 and 7 loaded
    # the end of an 80 um net and made its leaves 40 to 50 ps late (run
    # cts-3).
    set feeder [[[$nearest findITerm A] getNet] getFirstOutput]
    if {$feeder eq "NULL"} { error "no driver ahead of [$nearest getName] for $name" }
    set feeder [$feeder getInst]
    set feeder_input [$feeder findITerm A]
    if {$feeder_input eq "NULL"} { error "[$feeder getName] ahead of [$nearest getName] is not a buffer" }
    for {set level 0} {$level < [dict get $mouth_climb [[$inst getMaster] getName]]} {incr level} {
        set upper [[$feeder_input getNet] getFirstOutput]
        if {$upper eq "NULL" || [[$upper getInst] findITerm A] eq "NULL"} break
        set feeder [$upper getInst]
        set feeder_input [$feeder findITerm A]
    }
    if {![dict exists $trunks [$feeder getName]]} {
        set trunk_index [dict size $trunks]
        set driver [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] macro_clock_driver_$trunk_index]
        lassign [$feeder getLocation] feeder_x feeder_y
        $driver setLocation $feeder_x $feeder_y
        $driver setPlacementStatus PLACED
        [$driver findITerm A] connect [$feeder_input getNet]
        set trunk [odb::dbNet_create $block macro_clock_trunk_$trunk_index]
        $trunk setSigType CLOCK
        $trunk setNonDefaultRule $ndr
        [$driver findITerm Y] connect $trunk
        dict set trunks [$feeder getName] $trunk
    }
    set source [dict get $trunks [$feeder getName]]
    set index [llength $macro_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] macro_clock_buffer_$index]
    $buffer setLocation $mouth_x $mouth_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set leaf_net [odb::dbNet_create $block macro_clock_$index]
    $leaf_net setSigType CLOCK
    $leaf_net setNonDefaultRule $ndr
    [$buffer findITerm Y] connect $leaf_net
    foreach pin $pins {
        [$inst findITerm [lindex $pin 0]] connect $leaf_net
    }
    lappend macro_buffers $buffer
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "cts: [llength $macro_buffers] macro clock buffers at the channel mouths, fed by [dict size $trunks] drivers"

# Latency balance of clk
source [file dirname [info script]]/clock_balance.tcl
set macro_lead {
    fakeram_256x128 {SS 55.0 TT 40.0 FF 30.0}
    fakeregfile_128x64 {SS 0.0 TT 0.0 FF 0.0}
}
set pad_cells {
    BUFx2_ASAP7_75t_R {SS 30.0 TT 20.6 FF 15.4}
    BUFx2_ASAP7_75t_SL {SS 20.0 TT 14.0 FF 11.0}
}
set pads [clock_balance clk $macro_lead $pad_cells {SS 4.0 TT 3.0 FF 2.0} 14]
detailed_placement
estimate_parasitics -placement
puts "cts: $pads clock pads"

# Mean latency of a clock's registers at one corner, in ps
proc mean_latency {clock corner} {
    return [mean_clock_arrival $clock $corner]
}

# clk_ctl reaches its hundred registers far sooner than clk its twelve
# thousand. Buffers at its root delay it to the mean of clk at FF, to within
# half a buffer. The clk tree carries more wire, so struck at SS the
# balance left clk_ctl 24 ps early at FF, where its crossings into clk
# took hold cells (plan, clk_ctl).
set balance_cell BUFx4_ASAP7_75t_L
set root [$block findNet clk_ctl]
set root_box [[lindex [$root getBTerms] 0] getBBox]
set root_location [list [expr {[$root_box xMax] / double($dbu) + 2.0}] [expr {[$root_box yMin] / double($dbu)}]]
set balance_buffers 0
proc add_balance_buffer {} {
    global block balance_cell root_location balance_buffers
    insert_buffer -net clk_ctl -buffer_cell $balance_cell -location $root_location \
        -buffer_name clk_ctl_balance_$balance_buffers -net_name clk_ctl_balance
    foreach iterm [[$block findNet clk_ctl] getITerms] {
        set out [[$iterm getInst] findITerm Y]
        if {$out ne "NULL"} { [$out getNet] setSigType CLOCK }
    }
    incr balance_buffers
}
set gap [expr {[mean_latency clk FF] - [mean_latency clk_ctl FF]}]
puts [format "cts: clk_ctl %.1f ps early at FF" $gap]

# The first buffer also relieves the port's driver, so it reads short of
# the others. The first round adds half of what the gap asks for, each
# later round one fewer, and each measures the step again. The last buffer
# goes in only if it halves the gap.
set step 20.0
for {set round 0} {$round < 8 && $gap > $step / 2} {incr round} {
    set count [expr {max(1, $round ? int(round($gap / $step)) - 1 : int($gap / $step / 2))}]
    for {set index 0} {$index < $count} {incr index} {
        add_balance_buffer
    }
    estimate_parasitics -placement
    set last_gap $gap
    set gap [expr {[mean_latency clk FF] - [mean_latency clk_ctl FF]}]
    set step [expr {max(($last_gap - $gap) / $count, 1.0)}]
    puts [format "cts: clk_ctl %.1f ps early at FF after %d buffers, %.1f ps a buffer" $gap $balance_buffers $step]
}
detailed_placement
estimate_parasitics -placement
puts "cts: $balance_buffers balance buffers on clk_ctl"

source [file dirname [info script]]/scan_order.tcl
global_connect
detailed_placement
estimate_parasitics -placement

# Port budgets now count from the built trees
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

slack_figures "cts: before repair" {SS FF}

# Timing repair: setup first, then hold without margin, which the global
# route stage adds on its parasitics
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_utilization 70
set hold_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0 -max_utilization 70
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
slack_figures cts {SS FF}

# Insertion delay and skew of each clock at its registers
foreach clock {clk clk_ctl} {
    set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
    foreach corner $corners {
        set values {}
        dict for {pin times} $pins {
            if {[dict exists $times $corner]} { lappend values [expr {1e12 * [dict get $times $corner]}] }
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "cts: %-7s %s insertion %.1f ps (%.1f to %.1f), skew %.1f ps over %d registers" \
            $clock $corner $mean $low $high [expr {$high - $low}] [llength $values]]
    }
}

# Clock slew at every SRAM and register-file pin, typical corner
set typical [list [sta::find_scene TT]]
set worst 0.0
dict for {name pins} $macro_clocks {
    foreach pin $pins {
        set vertex [lindex [[get_pins $name/[lindex $pin 0]] vertices] 0]
        set slew [expr {max([$vertex slew_scenes_string rise $typical max 0 1], [$vertex slew_scenes_string fall $typical max 0 1])}]
        set latency [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] clk TT]}]
        set worst [expr {max($worst, $slew)}]
        puts [format "cts: slew %5.1f ps latency %6.1f ps at %s/%s" $slew $latency $name [lindex $pin 0]]
    }
}
puts [format "cts: worst SRAM clock slew %.1f ps at TT (limit 60 ps)" $worst]

report_checks -path_delay max -scenes SS -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/6_cts_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/6_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.txt
puts "cts: [expr {[clock seconds] - $start}] s"

write_db $::env(CTS_ODB)
