# Supply wires and vias of VDD over each macro of a database, by layer: a
# diagnosis of how the grid reaches the macros' pins (see the power grid
# section of the plan). Prints one line a macro; judges nothing.
#
# Usage: CHECK_ODB=build/flow/8_final.odb openroad -no_init -no_splash -exit scripts/grid_vias.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set net [$block findNet VDD]
if {$net eq "NULL"} { error "grid_vias: no VDD net in $::env(CHECK_ODB)" }
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    set counts {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] < [$b xMin] || [$box xMin] > [$b xMax] || [$box yMax] < [$b yMin] || [$box yMin] > [$b yMax]} continue
            if {[$box isVia]} {
                set key via
                catch {set key "via:[[[$box getTechVia] getBottomLayer] getName]"}
                catch {set key "via:[[[$box getBlockVia] getBottomLayer] getName]"}
            } else {
                set key "wire:[[$box getTechLayer] getName]"
            }
            dict incr counts $key
        }
    }
    puts "grid_vias: [$inst getName] [$inst getOrient] [lsort -stride 2 $counts]"
}
