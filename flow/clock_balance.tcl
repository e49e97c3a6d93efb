# Latency balancing of the clk tree, sourced by the tree stage
#
# Every group of sinks on one leaf net is brought to a common arrival:
# registers to the latest register group, SRAM and register-file clock
# pins to that less their master's lead. A group that arrives early gets buffers
# in front of the highest tree node whose whole subtree is early by at
# least that much, so one buffer ahead of a clock gate serves all of its
# registers. Rounds repeat on the new timing until nothing is short.

# Clock tree instances: buffers, inverters and gates fed from a net
proc tree_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return "NULL"
}
proc tree_output {inst} {
    foreach name {Y GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return "NULL"
}
proc tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV|CKINV|ICG)} $master]}]
}

# Walk the tree from the clock port. Returns the nodes in order from the
# root, each node's children and each leaf group's sink pins.
proc tree_walk {port_net} {
    set order {}
    set children {}
    set sinks {}
    set queue [list [list "" $port_net]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] parent net
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[tree_cell $inst] && $iterm eq [tree_input $inst]} {
                lappend order $inst
                dict lappend children $parent $inst
                set out [tree_output $inst]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend queue [list $inst [$out getNet]]
                }
            } else {
                dict lappend sinks $parent $iterm
            }
        }
    }
    return [list $order $children $sinks]
}

# Arrival of the active clock edge at a sink, by corner (ps)
proc sink_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} { set edge rise }
    set times [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $times clk]} { return {} }
    return [dict map {corner time} [dict get $times clk] { expr {1e12 * $time} }]
}

# Arrival of a group at each corner (ps): the middle of its earliest and
# latest sink, over up to 16 sinks spread through the group, and the
# spread at FF
proc group_arrival {iterms} {
    set count [llength $iterms]
    set step [expr {max(1, $count / 16)}]
    set low {}
    set high {}
    for {set index 0} {$index < $count} {incr index $step} {
        set times [sink_arrival [lindex $iterms $index]]
        dict for {corner value} $times {
            dict set low $corner [expr {[dict exists $low $corner] ? min([dict get $low $corner], $value) : $value}]
            dict set high $corner [expr {[dict exists $high $corner] ? max([dict get $high $corner], $value) : $value}]
        }
    }
    if {![dict size $low]} { return {} }
    set middle [dict map {corner value} $low { expr {($value + [dict get $high $corner]) / 2} }]
    return [list $middle [expr {[dict get $high FF] - [dict get $low FF]}]]
}

# A leaf whose own sinks spread by more than the limit at FF is split: its
# early sinks get a fine pad of their own, near them, and become a group of
# their own.
proc split_leaf {leaf iterms cell name} {
    set times {}
    foreach iterm $iterms {
        set arrival [sink_arrival $iterm]
        if {[llength $arrival]} { lappend times [list $iterm [dict get $arrival FF]] }
    }
    set values [lmap entry $times { lindex $entry 1 }]
    set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    set early {}
    set first ""
    set x 0
    set y 0
    foreach entry $times {
        lassign $entry iterm value
        if {$value >= $middle} continue
        lappend early [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {$first eq ""} { set first $iterm }
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    if {![llength $early] || [llength $early] == [llength $times]} { return "" }
    set count [llength $early]
    insert_buffer -load_pins $early -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
        -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
    [$first getNet] setSigType CLOCK
    return [[[[$first getNet] getFirstOutput] getInst] getName]
}

# Delay of each pad cell by corner, measured on the pads in place
proc pad_delays {block pads} {
    sta::worst_slack_cmd max
    set sums {}
    foreach name $pads {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set cell [[$inst getMaster] getName]
        set input [::clock_arrival::at_vertex [lindex [[get_pins $name/A] vertices] 0] rise]
        set output [::clock_arrival::at_vertex [lindex [[get_pins $name/Y] vertices] 0] rise]
        if {![dict exists $input clk] || ![dict exists $output clk]} continue
        dict for {corner time} [dict get $output clk] {
            dict lappend sums $cell $corner [expr {1e12 * ($time - [dict get $input clk $corner])}]
        }
    }
    set delays {}
    dict for {cell by_corner} $sums {
        dict for {corner values} $by_corner {
            dict set delays $cell $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    return $delays
}

# Pads a group can take, in units of one pad: as many as keep it within
# the tolerance of the aim at every corner, so that a pad never makes a
# group the latest at any corner
proc pad_units {short delays tolerances} {
    set units 1e9
    dict for {corner tolerance} $tolerances {
        set units [expr {min($units, ([dict get $short $corner] + $tolerance) / [dict get $delays $corner])}]
    }
    return $units
}

# pads: {cell {corner delay ...} ...}, coarse first. tolerances: how far a
# pad may take a group past the aim, by corner.
proc clock_balance {port lead pads tolerances rounds} {
    set block [ord::get_db_block]
    set net [$block findNet $port]
    set inserted {}
    set aims {}
    set cells [dict keys $pads]
    set stage 0
    set splits 0
    set split_limit 5.0
    for {set round 1} {$round <= $rounds} {incr round} {
        set cell [lindex $cells $stage]
        set delays [dict get $pads $cell]
        set coarse [expr {$stage + 1 < [llength $cells]}]
        lassign [tree_walk $net] order children sinks
        sta::worst_slack_cmd max

        # Shortfall of each leaf group against the latest register group
        set wide {}
        set arrivals {}
        set macro_groups {}
        dict for {leaf iterms} $sinks {
            if {$leaf eq ""} continue
            set measured [group_arrival $iterms]
            if {![llength $measured]} continue
            lassign $measured arrival spread_ff
            dict set arrivals $leaf $arrival
            if {$spread_ff > $split_limit && ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
                dict set wide $leaf $iterms
            }
            set master [[[lindex $iterms 0] getInst] getMaster]
            if {[$master isBlock]} { dict set macro_groups $leaf [$master getName] }
        }
        if {![dict size $aims]} {
            foreach corner [dict keys $tolerances] {
                set latest {}
                dict for {leaf arrival} $arrivals {
                    if {![dict exists $macro_groups $leaf]} { lappend latest [dict get $arrival $corner] }
                }
                dict set aims $corner [tcl::mathfunc::max {*}$latest]
            }
        }
        set units {}
        set spread {}
        dict for {leaf arrival} $arrivals {
            set short {}
            foreach corner [dict keys $tolerances] {
                set aim [dict get $aims $corner]
                if {[dict exists $macro_groups $leaf]} {
                    set aim [expr {$aim - [dict get $lead [dict get $macro_groups $leaf] $corner]}]
                }
                dict set short $corner [expr {$aim - [dict get $arrival $corner]}]
                if {![dict exists $macro_groups $leaf]} { dict lappend spread $corner [dict get $arrival $corner] }
            }
            dict set units $leaf [pad_units $short $delays $tolerances]
        }
        set line "clock_balance: round $round, [dict size $arrivals] leaf groups, $cell pads"
        dict for {corner values} $spread {
            append line [format ", %s %.1f to %.1f (aim %.1f)" $corner [tcl::mathfunc::min {*}$values] \
                [tcl::mathfunc::max {*}$values] [dict get $aims $corner]]
        }
        puts $line

        # Wide leaves first: once split, the round starts again
        if {[dict size $wide] && $splits < 3} {
            set parts {}
            dict for {leaf iterms} $wide {
                set name [split_leaf $leaf $iterms [lindex $cells end] clock_split_[llength $inserted]]
                if {$name ne ""} {
                    lappend parts $name
                    lappend inserted $name
                }
            }
            incr splits
            puts "clock_balance: round $round, [llength $parts] leaves split, wider than $split_limit ps at FF"
            if {[llength $parts]} {
                estimate_parasitics -placement
                continue
            }
        }

        # Least and most need under each node, from the leaves up
        set need {}
        set excess {}
        foreach inst [lreverse $order] {
            set low 1e9
            set high -1e9
            if {[dict exists $units $inst]} {
                set low [dict get $units $inst]
                set high $low
            }
            if {[dict exists $children $inst]} {
                foreach child [dict get $children $inst] {
                    if {[dict exists $need $child]} {
                        set low [expr {min($low, [dict get $need $child])}]
                        set high [expr {max($high, [dict get $excess $child])}]
                    }
                }
            }
            dict set need $inst $low
            dict set excess $inst $high
        }

        # One pad in front of the highest node whose whole subtree can take
        # it. A pad also takes the node's load off the net above and speeds
        # up its siblings, which the next round finds short.
        set padded {}
        set given {}
        set swapped 0
        foreach inst $order {
            # A coarse pad above groups that all arrive late by half a fine
            # pad or more becomes a fine one
            if {!$coarse && [string match clock_pad_* [$inst getName]] && [dict get $excess $inst] <= -0.5 \
                    && [dict get $excess $inst] > -1e8 && [[$inst getMaster] getName] eq [lindex $cells 0] && ![dict exists $given [$inst getName]]} {
                set below 0
                set parent [[[tree_input $inst] getNet] getFirstOutput]
                if {$parent ne "NULL" && [dict exists $given [[$parent getInst] getName]] \
                        && [dict get $given [[$parent getInst] getName]] < 0} { set below 1 }
                if {!$below} {
                    $inst swapMaster [[ord::get_db] findMaster $cell]
                    incr swapped
                    dict set given [$inst getName] -1.0
                    continue
                }
            }
            set above 0.0
            set input [tree_input $inst]
            set parent [[$input getNet] getFirstOutput]
            if {$parent ne "NULL" && [dict exists $given [[$parent getInst] getName]]} {
                set above [dict get $given [[$parent getInst] getName]]
            }
            if {$above < 0} {
                dict set given [$inst getName] $above
                continue
            }
            set remaining [expr {[dict get $need $inst] - $above}]
            if {$remaining >= 1.0 && $remaining < 1e8} {
                set location [$inst getLocation]
                set name clock_pad_[expr {[llength $inserted] + [llength $padded]}]
                insert_buffer -load_pins [list [$inst getName]/[[$input getMTerm] getName]] \
                    -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
                    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
                [$input getNet] setSigType CLOCK
                lappend padded [[[[$input getNet] getFirstOutput] getInst] getName]
                set above [expr {$above + 1.0}]
            }
            dict set given [$inst getName] $above
        }
        puts "clock_balance: round $round, [llength $padded] pads, $swapped coarse pads made fine"
        set inserted [concat $inserted $padded]
        if {[llength $padded] || $swapped} {
            estimate_parasitics -placement
            set measured [pad_delays $block $padded]
            if {[dict exists $measured $cell]} {
                dict set pads $cell [dict get $measured $cell]
                puts "clock_balance: $cell [dict get $measured $cell]"
            }
        } elseif {$stage + 1 < [llength $cells]} {
            incr stage
        } else {
            break
        }
    }
    return [llength $inserted]
}
