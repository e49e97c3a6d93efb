# Hand-off views of dcr_engine: LEF abstract, SPEF and the Liberty view of
# one corner
#
# Environment: FINAL_ODB, VIEW_CORNER, VIEW_DIR, FLOW_SDC

source [file dirname [info script]]/platform.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)

# The timing model counts the ports' driving cell into every arc, so the
# view is written without it
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $stack_dir/setRC.tcl

# Parasitics of the routed block, one set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $stack_dir/rcx_patterns.rules
if {$corner eq "TT"} {
    write_spef $views/dcr_engine.spef
    if {![file exists $views/dcr_engine.spef]} {
        error "no SPEF written: the database has no routed wires"
    }
}

write_timing_model -library_name dcr_engine_$corner $views/dcr_engine_$corner.lib

# The abstract: signal pins, M7 supply pins and the blocked layers
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $views/dcr_engine.lef
    if {![file exists $views/dcr_engine.lef]} {
        error "no LEF abstract written"
    }
}
if {![file exists $views/dcr_engine_$corner.lib]} {
    error "no Liberty view written for $corner"
}
puts "views: $corner written to $views"
