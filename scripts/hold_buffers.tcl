# Hold buffers of a database by what they drive: a scan flop's SI, a flop's
# D, an SRAM input, another hold buffer (chained), or anything else; also the
# HB delay cells among them, and the routed ECO's delay cells (eco_hold*),
# counted in the total and apart. Prints one line; judges nothing.
#
# Usage: CHECK_ODB=build/flow/6_cts.odb openroad -no_init -no_splash -exit scripts/hold_buffers.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set counts [dict create total 0 scan_link 0 functional_d 0 sram_input 0 chained 0 other 0 delay_cells 0 eco_cells 0]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] && ![string match eco_hold* [$inst getName]]} continue
    dict incr counts total
    if {[string match eco_hold* [$inst getName]]} { dict incr counts eco_cells }
    if {[string match HB* [[$inst getMaster] getName]]} { dict incr counts delay_cells }
    set kind other
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set target [$load getInst]
            set pin [[$load getMTerm] getName]
            if {[string match hold* [$target getName]] || [string match eco_hold* [$target getName]]} {
                set kind chained
            } elseif {[[$target getMaster] isBlock]} {
                set kind sram_input
            } elseif {$pin eq "SI"} {
                set kind scan_link
            } elseif {$pin eq "D"} {
                set kind functional_d
            }
            if {$kind ne "other"} break
        }
    }
    dict incr counts $kind
}
puts "hold_buffers: $counts"
