# Picture of the clock trees over the floorplan
#
# Usage: CHECK_ODB=build/flow/6_cts.odb PICTURE=clock.png QT_QPA_PLATFORM=offscreen \
#            openroad -gui -no_init -no_splash -exit scripts/clock_picture.tcl

# Errors rather than exit codes, because the GUI turns exit 1 into 0
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
if {$odb eq "" || ![file isfile $odb]} {
    error "clock_picture: no database at '$odb' (set CHECK_ODB)"
}
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : ""}]
if {$picture eq ""} {
    error "clock_picture: no output file (set PICTURE)"
}
# Highlights and labels are refused in batch mode
if {![gui::enabled]} {
    error "clock_picture: needs openroad -gui (with QT_QPA_PLATFORM=offscreen on a server)"
}
if {[catch {read_db $odb} message]} {
    error "clock_picture: cannot read $odb: $message"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc um {value} { return [ord::dbu_to_microns $value] }

# Clock nets and the cells that drive them
set clock_nets {}
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set tree_cells [[$iterm getInst] getName] [$iterm getInst] }
    }
}
if {![llength $clock_nets]} {
    error "clock_picture: $odb has no net of signal type CLOCK"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^(clock_pad|macro_clock)_} $name]} {
        dict set tree_cells $name $inst
    }
}

# Tree of each clock port, traced through the tree cells
set root_of {}
set ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$bterm getIoType] ne "INPUT"} continue
    set port [$bterm getName]
    lappend ports $port
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $root_of [$net getName]]} continue
        dict set root_of [$net getName] $port
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            foreach output [[$iterm getInst] getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK"} {
                    lappend queue $next
                }
            }
        }
    }
}

# Nets by tree and level, in highlight groups with fixed colours. A net is
# a leaf when no tree cell hangs on it, and the leaves get the dark colours.
set group_of {
    clk,trunk 1 clk,leaf 5
    clk_ctl,trunk 3 clk_ctl,leaf 6
    other,trunk 4 other,leaf 4
}
set net_counts {}
set sinks {}
foreach net $clock_nets {
    set root [expr {[dict exists $root_of [$net getName]] ? [dict get $root_of [$net getName]] : "other"}]
    if {$root ni {clk clk_ctl}} { set root other }
    set kind leaf
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dict exists $tree_cells [[$iterm getInst] getName]]} {
            set kind trunk
        } else {
            dict incr sinks $root
        }
    }
    gui::highlight_net [$net getName] [dict get $group_of $root,$kind]
    dict incr net_counts $root,$kind
}
dict for {key count} $net_counts { puts "clock_picture: $key nets $count" }
dict for {root count} $sinks { puts "clock_picture: $root sink pins $count" }

# Floorplan only: no routing, pins, tracks or standard cells, and macros
# as outlines
set hidden {
    Nets/Signal Nets/Power Nets/Ground Nets/Reset Nets/Scan {Nets/Tie off} Nets/Analog
    Instances/StdCells/Combinational Instances/StdCells/Sequential
    {Instances/StdCells/Buffers/Inverters/Timing opt.} Instances/StdCells/Buffers/Inverters/Netlist
    {Instances/StdCells/Clock tree/Buffer/Inverter} {Instances/StdCells/Clock tree/Clock gate}
    {Instances/StdCells/Level shifter}
    Instances/Physical/Welltap Instances/Physical/Endcap {Instances/Physical/Tie high/low}
    {Instances/Physical/Fill cell} Instances/Physical/Antenna Instances/Physical/Cover
    Instances/Physical/Bump Instances/Physical/Other
    Blockages/Placement Blockages/Routing Tracks/Pref {Tracks/Non Pref}
    {Shape Types/Pins} {Shape Types/Pin Names}
}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} { lappend hidden Layers/[$layer getName] }
}
foreach control $hidden {
    gui::set_display_controls $control visible false
}

# Core outline. Rulers are the only line the GUI draws on command, and
# they carry their length.
set core [$block getCoreArea]
set core_corners [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_corners x0 y0 x1 y1
gui::add_ruler $x0 $y0 $x1 $y0
gui::add_ruler $x1 $y0 $x1 $y1
gui::add_ruler $x1 $y1 $x0 $y1
gui::add_ruler $x0 $y1 $x0 $y0

# Tree cells as markers, which stay readable at any scale
set markers {
    buffer   {"\u25cf" #ff9020 7  "clock buffer"}
    inverter {"\u25c6" #ff9020 11 "clock inverter"}
    gate     {"\u25a0" #ff3030 14 "clock gate (ICG)"}
    macro    {"\u25b2" #ffffff 14 "macro_clock_*"}
    pad      {"\u2605" #80c0ff 16 "clock_pad_*"}
}
proc marker {kind x y} {
    lassign [dict get $::markers $kind] glyph color size
    add_label -position [list $x $y] -anchor center -color $color -size $size $glyph
}

set cell_counts {}
foreach kind [dict keys $markers] { dict set cell_counts $kind 0 }
dict for {name inst} $tree_cells {
    set master [[$inst getMaster] getName]
    if {[string match clock_pad_* $name]} {
        set kind pad
    } elseif {[string match macro_clock_* $name]} {
        set kind macro
    } elseif {[string match ICG* $master]} {
        set kind gate
    } elseif {[regexp {^(INV|CKINV)} $master]} {
        set kind inverter
    } else {
        set kind buffer
    }
    set box [$inst getBBox]
    marker $kind [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict incr cell_counts $kind
}
dict for {kind count} $cell_counts { puts "clock_picture: $kind cells $count" }

# Clock ports. The names are stacked because the ports lie a pin pitch
# apart, far closer than a line of text.
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set line [expr {0.018 * $die_height}]
set index 0
foreach port $ports {
    set box [[$block findBTerm $port] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -anchor center -color #00ff00 -size 14 "\u25b6"
    set text_y [expr {$y + ($index - ([llength $ports] - 1) / 2.0) * $line}]
    add_label -position [list [expr {$x - 2}] $text_y] -anchor "right center" -color #00ff00 -size 11 $port
    incr index
}

# Legend in a strip under the die
set strip [expr {0.14 * $die_height}]
set row1 [expr {-0.3 * $strip}]
set row2 [expr {-0.7 * $strip}]
set step [expr {$die_width / 6.0}]
set column 0
dict for {kind entry} $markers {
    set x [expr {2.0 + $column * $step}]
    marker $kind [expr {$x + 1.5}] $row1
    add_label -position [list [expr {$x + 5}] $row1] -anchor "left center" -color white -size 11 \
        "[lindex $entry 3] ([dict get $cell_counts $kind])"
    incr column
}
set lines {
    "clk trunk" #ffff00 "clk leaf" #008000 "clk_ctl trunk" #ff00ff "clk_ctl leaf" #a000a0
    "core outline (ruler, um)" #00ffff
}
if {[dict exists $net_counts other,trunk] || [dict exists $net_counts other,leaf]} {
    lappend lines "CLOCK nets off both trees" #ff0000
}
set column 0
foreach {text color} $lines {
    set x [expr {2.0 + $column * $step}]
    add_label -position [list [expr {$x + 1.5}] $row2] -anchor center -color $color -size 11 "\u2501\u2501"
    add_label -position [list [expr {$x + 5}] $row2] -anchor "left center" -color white -size 11 $text
    incr column
}
add_label -position [list [expr {$die_width - 1}] $row1] -anchor "right center" -color #b0b0b0 -size 10 \
    "[file tail $odb], [llength $clock_nets] clock nets"

# The offscreen GUI has no view size until it is fitted once, and an image
# saved before that comes out empty
gui::fit
file delete -force $picture
set area [list [expr {-0.04 * $die_width}] [expr {-$strip}] [expr {1.01 * $die_width}] [expr {1.01 * $die_height}]]
save_image -area $area -width 2200 $picture
if {![file isfile $picture]} {
    error "clock_picture: no image written to $picture"
}
puts "clock_picture: wrote $picture"
