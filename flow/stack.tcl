# Seven-layer stack (M1 to M7) derived from the installed ASAP7 platform
#
# Usage: tclsh flow/stack.tcl OUTPUT_DIR

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/stack.tcl OUTPUT_DIR"
    exit 2
}
set output [lindex $argv 0]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [file join $flow_home platforms asap7]
file mkdir $output

proc fail {message} {
    puts stderr "stack: $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

proc write_file {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
    puts "stack: wrote $path"
}

# Kept and removed layers
set kept_routing {M1 M2 M3 M4 M5 M6 M7}
set kept_cuts {V1 V2 V3 V4 V5 V6}
# V9 and Pad sit above M9; without it V9 would land on M7, so they go too.
set removed {M8 M9 V7 V8 V9 Pad}

# Technology LEF
set source_lef [file join $platform lef asap7_tech_1x_201209.lef]
set lines [split [read_file $source_lef] "\n"]
set result {}
set block {}
set block_name ""
set found_layers {}
set dropped_blocks {}
foreach line $lines {
    if {$block_name eq ""} {
        if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+([^\s;]+)[^;]*$} $line -> kind name]} {
            set block_kind $kind
            set block_name $name
            set block [list $line]
            continue
        }
        lappend result $line
        continue
    }
    lappend block $line
    if {![regexp "^\\s*END\\s+[string map {. \\.} $block_name]\\s*$" $line]} continue

    # A via or via rule goes when any of its layers goes
    set drop 0
    if {$block_kind eq "LAYER"} {
        lappend found_layers $block_name
        set drop [expr {$block_name in $removed}]
    } else {
        foreach body_line $block {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $body_line -> layer] && $layer in $removed} { set drop 1 }
        }
    }
    if {$drop} {
        lappend dropped_blocks "$block_kind $block_name"
    } else {
        lappend result {*}$block
    }
    set block_name ""
}
if {$block_name ne ""} { fail "$source_lef ends inside $block_name" }
foreach layer [concat $kept_routing $kept_cuts $removed] {
    if {$layer ni $found_layers} { fail "layer $layer not found in $source_lef" }
}
set text [join $result "\n"]
foreach layer $removed {
    if {[regexp "\\m$layer\\M" [regsub -all {#[^\n]*} $text ""]]} { fail "$layer still named in the technology LEF" }
}
puts "stack: removed [join $dropped_blocks {, }]"
write_file [file join $output asap7_tech_7m.lef] $text

# RC settings for the estimates
set source_rc [file join $platform setRC.tcl]
set result {}
set found {}
foreach line [split [read_file $source_rc] "\n"] {
    if {[regexp {set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind layer]} {
        lappend found $layer
        if {$layer in $removed} continue
    }
    lappend result $line
}
foreach layer [concat [lrange $kept_routing 1 end] $kept_cuts V7 V8] {
    if {$layer ni $found} { fail "$layer has no set_layer_rc in $source_rc" }
}
write_file [file join $output setRC.tcl] [join $result "\n"]

# Routing tracks
set source_tracks [file join $platform openRoad make_tracks.tcl]
set result {}
set found {}
foreach line [split [read_file $source_tracks] "\n"] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer]} {
        lappend found $layer
        if {$layer in $removed} continue
    }
    lappend result $line
}
foreach layer [concat $kept_routing M8 M9] {
    if {$layer ni $found} { fail "$layer has no tracks in $source_tracks" }
}
write_file [file join $output make_tracks.tcl] [join $result "\n"]

# Extraction rules. Levels 8 and 9 are M8 and M9, level 10 the pad layer.
# Every section and table that names a level above 7 goes, and M7 is
# written as the rules' top level (empty UNDER tables, no OVERUNDER).
set source_rules [file join $platform rcx_patterns.rules]
set top 7
set result {}
set section {}
set levels {}
proc close_section {} {
    upvar section section result result top top levels levels
    if {![llength $section]} return
    set words [lindex $section 0]
    set keep 1
    set level [lindex $words 1]
    lappend levels $level
    if {$level > $top} { set keep 0 }
    switch [llength $words] {
        3 {
            set kind [lindex $words 2]
            if {$level == $top && $kind eq "OVERUNDER"} { set keep 0 }
            if {$keep && $level == $top && $kind in {UNDER DIAGUNDER}} {
                set section [list [lindex $section 0] "WIDTH Table 0 entries: " ""]
            }
        }
        4 {
            if {[lindex $words 2] in {UNDER DIAGUNDER} && [lindex $words 3] > $top} { set keep 0 }
        }
        6 {
            if {[lindex $words 5] > $top} { set keep 0 }
        }
        default { fail "unexpected rules section '[lindex $section 0]'" }
    }
    if {$keep} { lappend result {*}$section }
    set section {}
}
set layer_count_seen 0
foreach line [split [read_file $source_rules] "\n"] {
    if {[regexp {^LayerCount\s+(\d+)} $line -> count]} {
        if {$count != 10} { fail "expected LayerCount 10 in $source_rules, found $count" }
        set layer_count_seen 1
        lappend result "LayerCount $top"
        continue
    }
    if {[regexp {^Metal\s+\d+} $line]} {
        close_section
        set section [list [string trim $line]]
        continue
    }
    if {[regexp {^END DensityModel} $line]} {
        close_section
        lappend result $line
        continue
    }
    if {[llength $section]} {
        lappend section $line
    } else {
        lappend result $line
    }
}
close_section
if {!$layer_count_seen} { fail "no LayerCount in $source_rules" }
foreach level {1 2 3 4 5 6 7 8 9} {
    if {$level ni $levels} { fail "level $level (M$level) not found in $source_rules" }
}
set text [join $result "\n"]
if {[regexp -line {^Metal\s+(8|9|10)\M|UNDER\s+(8|9|10)\s*$} $text match]} {
    fail "extraction rules still name a removed level: $match"
}
write_file [file join $output rcx_patterns.rules] $text
