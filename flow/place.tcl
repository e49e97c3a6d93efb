# Placement of dcr_engine: taps, scan flops, global and detailed placement
#
# Environment: PDN_ODB, PLACE_ODB, FLOW_SDC, REPORT_DIR

source [file dirname [info script]]/platform.tcl
set_thread_count 8
load_checkpoint $::env(PDN_ODB) $::env(FLOW_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set_dont_use $dont_use

# Taps and end caps, every 25 um along each row
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 14.0

# Scan flops. OpenROAD's scan_replace fails on this kit, so each DFFHQN
# (DFFLQN) becomes its SDFH (SDFL) twin by odb, keeping D, CLK and QN.
# SE goes to scan_en and SI to the flop's own QN until the chains are
# stitched, which keeps the load on QN that the chain will add.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} continue
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { error "no scan twin for $name" }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach pin {D CLK QN} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "place: $swapped flops replaced by scan flops"

# Starting utilization, as the placement check counts it
proc starting_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return [expr {100.0 * $used / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}]
}
puts [format "place: starting utilization %.1f%%" [starting_utilization]]

# Ties, one per load, and a buffer at every port
repair_tie_fanout -separation 0 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 0 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
global_connect

# Global placement, timing driven
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Electrical repair, then setup repair so that the placed slack shows the
# logic rather than the mapper's first sizing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
global_connect

# Detailed placement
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

# Figures as the placement check counts them
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flavour_counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr flavour_counts $flavour
        }
    }
}
set used [expr {$cell_area + $tap_area + $macro_area}]
puts [format "place: outline %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "place: %d cells, %.0f um2, taps %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $cells $cell_area $tap_area $macro_area [expr {100.0 * $used / ($core_width * $core_height)}]]
puts [format "place: flavours RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" \
    [dict get $flavour_counts R] [dict get $flavour_counts L] [dict get $flavour_counts SL] \
    [expr {100.0 * [dict get $flavour_counts SL] / $cells}]]

# Timing at the slow corner, clocks ideal
puts "place: worst slack [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps"
puts "place: total negative slack [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/4_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt

write_db $::env(PLACE_ODB)

# Layout picture. Batch mode takes one display option, and hiding the
# power rails is enough to show the cells.
save_image -resolution 0.2 -display_option {Nets/Power 0} $reports/4_place.png
