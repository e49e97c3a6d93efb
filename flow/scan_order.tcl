# Scan chains ordered by the built tree, sourced by cts.tcl
#
# The scan stage stitched the chains by location, before the tree existed,
# so a short link often joined two leaf clusters clocked tens of ps apart
# and needed hold buffers. Here every chain is stitched again: the flops go
# in tiles of equal count, each tile a chain, and a chain runs cluster by
# cluster from the latest-clocked to the earliest, so a link that leaves
# its cluster always launches later than it captures. The 5 ns shift
# period and the 1.1 ns functional period both cover such a link.

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc scan_nearest_order {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 2] - $x) + abs([lindex $flop 3] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set flops [lreplace $flops $best $best]
        set x [lindex $flop 2]
        set y [lindex $flop 3]
    }
    return $order
}

# Scan flops with their clock, cluster and fast-corner arrival
set scan_arrivals {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin times} $pins {
        if {![dict exists $times FF]} continue
        dict set scan_arrivals [get_full_name $pin] [list $clock [expr {1e12 * [dict get $times FF]}]]
    }
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set pin_name "[string map {\\ {}} [$inst getName]]/CLK"
    if {![dict exists $scan_arrivals $pin_name]} { error "scan_order: no arrival at $pin_name" }
    lassign [dict get $scan_arrivals $pin_name] clock arrival
    set cluster [[[$clock_pin getNet] getFirstOutput] getInst]
    lassign [scan_centre $inst] x y
    lappend scan_flops [list $inst $clock $x $y [$cluster getName] $arrival]
}
set scan_count [llength $scan_flops]

# Every SI is free again, and the old lockup latches go
foreach flop $scan_flops {
    [[lindex $flop 0] findITerm SI] disconnect
}
set old_lockups 0
foreach inst [$block getInsts] {
    if {![string match scan_lockup* [$inst getName]]} continue
    set latched [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $latched
    incr old_lockups
}

# Cluster centres and mean arrivals
set cluster_sums {}
foreach flop $scan_flops {
    lassign $flop inst clock x y cluster arrival
    if {![dict exists $cluster_sums $cluster]} { dict set cluster_sums $cluster {0 0.0 0.0 0.0} }
    lassign [dict get $cluster_sums $cluster] count sum_x sum_y sum_arrival
    dict set cluster_sums $cluster [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$sum_arrival + $arrival}]]
}
set cluster_centres {}
dict for {cluster sums} $cluster_sums {
    lassign $sums count sum_x sum_y sum_arrival
    dict set cluster_centres $cluster [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$sum_arrival / $count}]]
}

# Tiles: four rows of equal count, each cut into four columns, a cluster
# kept whole unless a cut falls inside it
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
set columns 4
set rows [expr {$chain_count / $columns}]
if {$rows * $columns != $chain_count} { error "scan_order: $chain_count chains do not make $columns columns" }
proc chain_size {chain} {
    global scan_count chain_count
    return [expr {($chain + 1) * $scan_count / $chain_count - $chain * $scan_count / $chain_count}]
}
set keyed {}
foreach flop $scan_flops {
    lassign [dict get $cluster_centres [lindex $flop 4]] centre_x centre_y
    lappend keyed [list $centre_y [lindex $flop 4] [lindex $flop 3] $flop]
}
set keyed [lsort -real -index 2 $keyed]
set keyed [lsort -index 1 $keyed]
set keyed [lsort -real -index 0 $keyed]
set tiles {}
set position 0
for {set row 0} {$row < $rows} {incr row} {
    set row_size 0
    for {set column 0} {$column < $columns} {incr column} {
        incr row_size [chain_size [expr {$row * $columns + $column}]]
    }
    set row_flops {}
    foreach entry [lrange $keyed $position [expr {$position + $row_size - 1}]] {
        set flop [lindex $entry 3]
        lassign [dict get $cluster_centres [lindex $flop 4]] centre_x
        lappend row_flops [list $centre_x [lindex $flop 4] [lindex $flop 2] $flop]
    }
    incr position $row_size
    set row_flops [lsort -real -index 2 $row_flops]
    set row_flops [lsort -index 1 $row_flops]
    set row_flops [lsort -real -index 0 $row_flops]
    set column_start 0
    for {set column 0} {$column < $columns} {incr column} {
        set size [chain_size [expr {$row * $columns + $column}]]
        set tile {}
        foreach entry [lrange $row_flops $column_start [expr {$column_start + $size - 1}]] {
            lappend tile [lindex $entry 3]
        }
        lappend tiles $tile
        incr column_start $size
    }
}

# Port of each chain: the tiles in order of their centre's height go to the
# ports in order of theirs
set port_heights {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend port_heights [list $chain [expr {[$box yMin] + [$box yMax]}]]
}
set tile_heights {}
set index 0
foreach tile $tiles {
    set sum 0.0
    foreach flop $tile { set sum [expr {$sum + [lindex $flop 3]}] }
    lappend tile_heights [list $index [expr {$sum / [llength $tile]}]]
    incr index
}
set chain_tiles {}
foreach port [lsort -integer -index 1 $port_heights] tile [lsort -real -index 1 $tile_heights] {
    dict set chain_tiles [lindex $port 0] [lindex $tiles [lindex $tile 0]]
}

# Order within a chain: clk clusters latest first, a lockup latch, then the
# clk_ctl clusters latest first. Within a cluster, nearest neighbour.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set cluster_links 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set tile [dict get $chain_tiles $chain]
    set by_cluster {}
    foreach flop $tile {
        dict lappend by_cluster [lindex $flop 4] $flop
    }
    set ordered_clusters {}
    dict for {cluster members} $by_cluster {
        set clock [lindex $members 0 1]
        lappend ordered_clusters [list [expr {$clock eq "clk" ? 0 : 1}] \
            [lindex [dict get $cluster_centres $cluster] 2] $cluster]
    }
    set ordered_clusters [lsort -real -decreasing -index 1 $ordered_clusters]
    set ordered_clusters [lsort -integer -index 0 $ordered_clusters]

    set port_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set x [ord::dbu_to_microns [$port_box xMax]]
    set y [ord::dbu_to_microns [$port_box yMin]]
    set previous [$block findNet scan_in${chain}_buffered]
    if {$previous eq "NULL"} { error "scan_order: no net scan_in${chain}_buffered" }
    set previous_flop ""
    set previous_cluster ""
    foreach entry $ordered_clusters {
        set cluster [lindex $entry 2]
        foreach flop [scan_nearest_order [dict get $by_cluster $cluster] $x $y] {
            lassign $flop inst clock x y
            if {$previous_flop ne "" && $clock ne [lindex $previous_flop 1]} {
                # Lockup latch on the launching clock, open while it is low,
                # so the bit reaches the other tree half a cycle late.
                set launch [lindex $previous_flop 0]
                set latch [odb::dbInst_create $block $lockup_master scan_lockup$lockups]
                set latched [odb::dbNet_create $block scan_lockup${lockups}_q]
                [$latch findITerm D] connect $previous
                [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
                [$latch findITerm Q] connect $latched
                set box [$launch getBBox]
                $latch setLocation [$box xMin] [$box yMin]
                $latch setPlacementStatus PLACED
                set previous $latched
                incr lockups
            } elseif {$previous_flop ne "" && $cluster ne $previous_cluster} {
                incr cluster_links
            }
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_qn]
                [$inst findITerm QN] connect $previous
            }
            set previous_flop $flop
            set previous_cluster $cluster
        }
    }

    # Chain end into the scan_out buffer
    set out_buffer [$block findInst scan_out${chain}_buffer]
    if {$out_buffer eq "NULL"} { error "scan_order: no scan_out${chain}_buffer" }
    set out_input [$out_buffer findITerm A]
    $out_input disconnect
    $out_input connect $previous
    lappend lengths [llength $tile]
}
# Buffers that placement's repair put on the old links now drive nothing,
# or hang behind a lockup latch that went, so they go too, a chain at a
# time. Clock nets keep their dummy loads.
set dead_buffers 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} continue
        set input_net [[$inst findITerm A] getNet]
        if {$input_net ne "NULL" && [$input_net getSigType] ne "SIGNAL"} continue
        set output_net [[$inst findITerm Y] getNet]
        set loads 0
        if {$output_net ne "NULL"} {
            set loads [expr {[llength [$output_net getITerms]] - 1 + [llength [$output_net getBTerms]]}]
        }
        set driven [expr {$input_net ne "NULL" &&
            ([llength [$input_net getBTerms]] > 0 || [$input_net getFirstOutput] ne "NULL")}]
        if {$loads > 0 && $driven} continue
        odb::dbInst_destroy $inst
        incr dead_buffers
        set found 1
    }
}

set old_nets 0
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr old_nets
    }
}
puts "scan_order: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
    $cluster_links links between clusters, $lockups lockup latches (was $old_lockups), $dead_buffers buffers left without\
    load or driver and $old_nets empty nets removed"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan_order: chains differ by more than one flop"
}
