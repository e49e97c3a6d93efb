# Clock arrivals of clk by group, on a tree-stage or final database
#
# Each register clock pin is traced back to the clock port through buffers,
# inverters and clock gates. The registers are then grouped by the clock gate
# above them (by family, with the indices taken out), by the cell that drives
# their clock pin (leaf), by the number of cells between port and pin, and by
# the SRAM and register-file clock pins apart. Each group's mean arrival is
# given against the mean of all clk registers, at SS, TT and FF. Prints
# figures only; judges nothing.
#
# Environment: CHECK_ODB, and SPEF for extracted parasitics (each corner
# reads it), else placement estimates with the clock wires on M5 as the tree
# stage sets them. Optional GROUP_DETAIL = N prints the N earliest and latest
# leaves, and GROUP_DUMP = FILE writes each register's gate, leaf and arrivals.
#
# Usage: CHECK_ODB=build/flow/6_cts.odb openroad -no_init -no_splash -exit scripts/clock_groups.tcl

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/platform.tcl
source $flow_dir/slack.tcl
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(CHECK_ODB)
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : [file join [file dirname $flow_dir] constraints func.sdc]}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_corner_spef $::env(SPEF) $corners
    set source "extracted parasitics"
} else {
    source $stack_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement estimates"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Path from a clock pin back to the port: list of instances, nearest first
proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend path $inst
        set input "NULL"
        foreach name {A CLK} {
            set input [$inst findITerm $name]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $path
}

proc family {name} {
    regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
    return $name
}

# Arrival of the active edge at each clock pin, per corner (ps)
proc pin_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} { set edge rise }
    set times [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $times clk]} { return {} }
    return [dict get $times clk]
}

set registers {}
set macros {}
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
    set times [pin_arrivals $pin]
    if {![llength $times]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set values {}
    foreach corner $::corners { lappend values [expr {1e12 * [dict get $times $corner]}] }
    set entry [list $inst $iterm $values]
    if {[[$inst getMaster] isBlock]} { lappend macros $entry } else { lappend registers $entry }
}
if {![llength $registers]} { error "clock_groups: no clk register found" }

# Mean of all registers per corner
set sums {0 0 0}
foreach entry $registers {
    set sums [lmap s $sums v [lindex $entry 2] { expr {$s + $v} }]
}
set count [llength $registers]
set means [lmap s $sums { expr {$s / $count} }]
set spread {}
foreach index {0 1 2} {
    set column [lmap entry $registers { lindex $entry 2 $index }]
    lappend spread [tcl::mathfunc::min {*}$column] [tcl::mathfunc::max {*}$column]
}
puts "clock_groups: $count clk registers, [llength $macros] SRAM and register-file clock pins, $source"
foreach corner $corners index {0 1 2} {
    set low [lindex $spread [expr {2 * $index}]]
    set high [lindex $spread [expr {2 * $index + 1}]]
    puts [format "clock_groups: %s mean %.1f ps, %.1f to %.1f, skew %.1f ps" $corner [lindex $means $index] $low $high [expr {$high - $low}]]
}

# The earliest and latest registers at each corner, with their leaf
foreach corner $corners index {0 1 2} {
    set ranked [lsort -real -index [list 2 $index] $registers]
    foreach {label entry} [list earliest [lindex $ranked 0] latest [lindex $ranked end]] {
        lassign $entry inst iterm values
        set path [clock_path $iterm]
        set leaf [expr {[llength $path] ? [[lindex $path 0] getName] : "(port)"}]
        puts [format "clock_groups: %s %-8s %.1f ps at %s, leaf %s, %d cells from the port" $corner $label \
            [lindex $values $index] [$inst getName] $leaf [llength $path]]
    }
}

# Groups
proc add {group key values} {
    upvar $group table
    if {![dict exists $table $key]} { dict set table $key [list 0 {0 0 0} {1e9 1e9 1e9} {-1e9 -1e9 -1e9}] }
    lassign [dict get $table $key] n sum low high
    dict set table $key [list [expr {$n + 1}] [lmap s $sum v $values { expr {$s + $v} }] \
        [lmap l $low v $values { expr {min($l, $v)} }] [lmap h $high v $values { expr {max($h, $v)} }]]
}
# Optional GROUP_DUMP: one line a register (name, clock gate, leaf, SS TT FF arrival in ps)
if {[info exists ::env(GROUP_DUMP)] && $::env(GROUP_DUMP) ne ""} { set dump [open $::env(GROUP_DUMP) w] }
set gates {}
set leaves {}
set depths {}
set leaf_place {}
foreach entry $registers {
    lassign $entry inst iterm values
    set path [clock_path $iterm]
    set gate "(none)"
    foreach cell $path {
        if {[string match ICG* [[$cell getMaster] getName]]} { set gate [family [$cell getName]]; break }
    }
    add gates $gate $values
    set leaf [expr {[llength $path] ? [[lindex $path 0] getName] : "(port)"}]
    add leaves $leaf $values
    if {![dict exists $leaf_place $leaf] && [llength $path]} {
        set box [[lindex $path 0] getBBox]
        dict set leaf_place $leaf [format "%.0f,%.0f" [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
    }
    add depths [llength $path] $values
    if {[info exists dump]} {
        set gate_inst "(none)"
        foreach cell $path {
            if {[string match ICG* [[$cell getMaster] getName]]} { set gate_inst [$cell getName]; break }
        }
        puts $dump [format "%s %s %s %.1f %.1f %.1f" [$inst getName] $gate_inst $leaf {*}$values]
    }
}
if {[info exists dump]} { close $dump }
proc show {label table {limit 0}} {
    set rows {}
    dict for {key record} $table {
        lassign $record n sum low high
        set mean [lmap s $sum { expr {$s / $n} }]
        set offset [lmap m $mean g $::means { expr {$m - $g} }]
        lappend rows [list $key $n $offset $low $high]
    }
    set rows [lsort -real -index {2 0} $rows]
    if {$limit > 0 && [llength $rows] > 2 * $limit} {
        set rows [concat [lrange $rows 0 [expr {$limit - 1}]] [lrange $rows end-[expr {$limit - 1}] end]]
    }
    foreach row $rows {
        lassign $row key n offset low high
        puts [format "clock_groups: %-6s %+6.1f %+6.1f %+6.1f  SS %6.1f..%6.1f  FF %6.1f..%6.1f  %5d  %s" $label {*}$offset \
            [lindex $low 0] [lindex $high 0] [lindex $low 2] [lindex $high 2] $n $key]
    }
}
puts "clock_groups: columns: group, mean offset from all registers at SS TT FF (ps), SS and FF range (ps), registers, name"
show gate $gates
show depth $depths
set detail [expr {[info exists ::env(GROUP_DETAIL)] ? $::env(GROUP_DETAIL) : 15}]
show leaf $leaves $detail

# Leaves with the widest spread of their own at FF
set widest {}
dict for {key record} $leaves {
    lassign $record n sum low high
    lappend widest [list [expr {[lindex $high 2] - [lindex $low 2]}] [expr {[lindex $high 0] - [lindex $low 0]}] $n $key]
}
foreach row [lrange [lsort -real -decreasing -index 0 $widest] 0 [expr {$detail - 1}]] {
    puts [format "clock_groups: spread FF %5.1f SS %5.1f ps over %d registers on %s" {*}$row]
}

# SRAM and register-file clock pins against the registers' mean
foreach entry [lsort -command {apply {{a b} { expr {[lindex $a 2 0] < [lindex $b 2 0] ? -1 : 1} }}} $macros] {
    lassign $entry inst iterm values
    set offset [lmap v $values m $means { expr {$v - $m} }]
    puts [format "clock_groups: macro  %+6.1f %+6.1f %+6.1f  %s/%s" {*}$offset [$inst getName] [[$iterm getMTerm] getName]]
}
