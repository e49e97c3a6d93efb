# Parasitics of a routed dcr_engine database, in a session of their own
#
# Environment: EXTRACT_ODB, EXTRACT_SPEF
# Extraction drops the router's patches from the database in memory, so it
# runs apart from any session that writes the database.

source [file dirname [info script]]/platform.tcl

foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
}
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $stack_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
