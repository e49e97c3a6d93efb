# Power grid of dcr_engine on M1 to M7
#
# Environment: FLOOR_ODB, PDN_ODB, FLOW_SDC
#
# Pitches from the static IR budget, 3% of 0.7 V = 21 mV on each rail.
# Power is 16 x 3.0 + 4 x 1.8 = 55.2 mW in the SRAMs and about 60 mW of
# logic, 164 mA a rail over 345 x 172 um, about 2.9 uA/um2 on macros and
# logic alike. The grid is fed along its M7 straps, the block pins.
# Sheet resistance (setRC, per um at minimum width): M1 1.27, M2 0.83,
# M5 0.46, M6 0.38, M7 0.40 ohm/sq. A strap fed at both ends drops
# J x (strip it collects) x (ohm/um) x span^2 / 8:
#   M1 + M2 rails, 28 ohm/um, 0.27 um strip, M5 pitch 10.8 um     0.3 mV
#   M5 straps 0.12 um, 3.8 ohm/um, 10.8 um strip, M6 pitch 21.6   7.2 mV
#   M6 straps 0.288 um, 1.3 ohm/um, 21.6 um strip, M7 pitch 21.6  5.0 mV
#   via stacks (V1 to V6, single cuts at the rails)                about 1 mV
# This is about 13.5 mV (1.9%), leaving a third of the budget for the
# logic power estimate and the chip grid above.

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

# Channels, as the floorplan blocked them for cells, also keep out the
# straps: they carry the bank read data. The obstructions steer the grid
# and are removed once it is built.
set keepouts {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach layer {M5 M6 M7} {
        lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts "pdn: [expr {[llength $keepouts] / 3}] channels kept clear"

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array leaves cuts 34 nm apart against the deck's
# 45 nm, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# The SRAMs' supplies are M4 stripes, reached from the M5 straps above.
# A register file is narrower than the M5 pitch, so it gets straps of its
# own at a quarter of it.
define_pdn_grid -name ways -macro -cells fakeram_256x128 \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid ways -layers {M4 M5}
define_pdn_grid -name files -macro -cells fakeregfile_128x64 \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid files -layers {M4 M5}
add_pdn_connect -grid files -layers {M5 M6}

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

write_db $::env(PDN_ODB)
