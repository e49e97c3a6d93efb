# Power grid of dcr_engine on M1 to M7
#
# Environment: FLOOR_ODB, PDN_ODB, FLOW_SDC; PDN_RIPUP=1 replaces the grid of
# a placed or routed database (for IR trials only)

source [file dirname [info script]]/platform.tcl
set_thread_count 8
load_checkpoint $::env(FLOOR_ODB) $::env(FLOW_SDC)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channels, as the floorplan blocked them for cells, keep out the M5 straps:
# the way pins leave on M4 and turn down the channel on M5. M6 and M7 cross
# them. The obstructions steer the grid and are removed once it is built.
set keepouts {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer M5] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "pdn: [llength $keepouts] channels kept clear of M5"

# Core grid. The pitches are derived in the plan (Power grid): M6 and M7 at
# 10.8 um put an M7 pair over every macro and keep each M6 run to an M7
# strap within 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
# The M7 straps are the supply pins. They run to the die's north and south
# edges, because the chip has no layer above M7 and can join them only there.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array leaves cuts 34 nm apart against the deck's
# 45 nm, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macro grids. Each SRAM's supply is a set of M4 stripes, fed by its own M5
# straps and M6 straps at half the core pitch up to the core's M7. The halo
# is half the rows' 1 um clearance, so that the core's M5 straps still
# reach the last rail beside a macro.
foreach {grid cell} {ways fakeram_256x128 files fakeregfile_128x64} {
    define_pdn_grid -name $grid -macro -cells $cell \
        -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
}

if {[info exists ::env(PDN_RIPUP)] && $::env(PDN_RIPUP)} {
    pdngen -ripup
}
pdngen

foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
}

# Report
foreach net {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
        incr count [llength [$swire getWires]]
    }
    puts "pdn: $net $count shapes"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Every macro under M7 straps of both supplies
set m7 [$tech findLayer M7]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set straps 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
                if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
                    && [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]} {
                    incr straps
                }
            }
        }
        if {$straps == 0} { error "pdn: no $net M7 strap over [$inst getName]" }
    }
}
puts "pdn: every macro under M7 straps of VDD and VSS"

write_db $::env(PDN_ODB)
