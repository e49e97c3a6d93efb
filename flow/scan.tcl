# Scan chains of dcr_engine, stitched by placement
#
# Environment: PLACE_ODB, SCAN_ODB, SCAN_NETLIST, FLOW_SDC

source [file dirname [info script]]/platform.tcl
set_thread_count 4
load_checkpoint $::env(PLACE_ODB) $::env(FLOW_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $dont_use

proc um {value} { return [ord::dbu_to_microns $value] }

# Clock port that a clock net comes from, through gates and buffers
proc clock_root {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} { return [clock_root [$input getNet]] }
    }
    error "[$net getName] is driven by [$inst getName], not a clock gate or buffer"
}

proc place_near {inst x y} {
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}

# Chain ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} { error "no scan_in ports" }

# Scan flops with their centres and clock roots
set flops {}
set root_counts {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict incr root_counts $root
    lappend flops [list $inst $x $y $root]
}
set flop_count [llength $flops]
puts "scan: $flop_count scan flops, by clock: $root_counts"
set main_root [lindex [lsort -integer -decreasing -stride 2 -index 1 $root_counts] 0]

# Chain order. The scan ports are on the west edge, so each chain takes a
# horizontal band of equal flop count and runs east along its lower half
# and back west along its upper half. The clk_ctl flops sit at the west
# edge and go at the end of their chain, behind one lockup latch on the clk
# side. That latch opens on a falling clk edge, which no clk_ctl edge meets,
# while a latch on clk_ctl would open on a rising clk edge.
set by_height [lsort -real -index 2 [lsort -real -index 1 $flops]]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set band [lrange $by_height $first $last]
    set main {}
    set other {}
    foreach flop $band {
        if {[lindex $flop 3] eq $main_root} {
            lappend main $flop
        } else {
            lappend other $flop
        }
    }
    set half [expr {[llength $main] / 2}]
    set order [concat \
        [lsort -real -increasing -index 1 [lrange $main 0 [expr {$half - 1}]]] \
        [lsort -real -decreasing -index 1 [lrange $main $half end]] \
        [lsort -real -decreasing -index 1 $other]]
    lappend chains $order
}

# Stitching
set buffer_master [$db findMaster [lindex $buffer_cell 0]]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$lockup_master eq "NULL"} { error "no lockup latch master" }
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]

    # scan_in port buffer
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    set port_box [$port getBBox]
    set buffer [odb::dbInst_create $block $buffer_master scan_in${chain}_buffer]
    set previous [odb::dbNet_create $block scan_in${chain}_buffered]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $previous
    place_near $buffer [expr {[um [$port_box xMax]] + 1.0}] [um [$port_box yMin]]
    set previous_root ""
    set previous_clock NULL
    set previous_x 0.0
    set previous_y 0.0

    foreach flop $order {
        lassign $flop inst x y root
        if {$previous_root ne "" && $root ne $previous_root} {
            # Lockup latch on the launching clock, open while it is low, so
            # the bit reaches the other tree half a cycle late and the skew
            # between the trees cannot race it.
            set latch [odb::dbInst_create $block $lockup_master scan_lockup$lockups]
            set latched [odb::dbNet_create $block scan_lockup${lockups}_q]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect $previous_clock
            [$latch findITerm Q] connect $latched
            place_near $latch $previous_x $previous_y
            set previous $latched
            incr lockups
            puts "scan: chain $chain crosses from $previous_root to $root"
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_qn]
            [$inst findITerm QN] connect $previous
        }
        set previous_root $root
        set previous_clock [[$inst findITerm CLK] getNet]
        set previous_x $x
        set previous_y $y
    }

    # scan_out port buffer in place of the tie cell
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set port_box [$port getBBox]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIELO* [[$tie getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out${chain}_buffer]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    place_near $buffer [expr {[um [$port_box xMax]] + 1.0}] [um [$port_box yMin]]

    lappend lengths [llength $order]
}
global_connect

# Chain lengths
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts "scan: chain $chain length [lindex $lengths $chain]"
}
puts "scan: $chain_count chains, $flop_count flops, lengths $shortest to $longest, $lockups lockup latches"
if {$longest - $shortest > 1} { error "chains differ by more than one flop" }

# Repair of the new nets, then legal places for the added cells
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Every supply pin on its net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}

puts "scan: worst slack [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps"
write_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
