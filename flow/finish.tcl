# Fill, final views and GDS of dcr_engine
#
# Environment: ROUTE_ODB, FINAL_ODB, FLOW_SDC, REPORT_DIR

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/slack.tcl

# Corners: SS for setup, FF for hold, TT for the clock slew limit
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set final_odb $::env(FINAL_ODB)
set final [file rootname $final_odb]
set start [clock seconds]

# Layout picture of the routed block, taken before the fill hides the cells
save_image -resolution 0.2 $final.png

# Filler cells in every gap of every row, taps kept
set fillers {}
foreach flavour $flavours {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Views, written before extraction, which drops the router's patches
write_db $final_odb
write_def $final.def
write_verilog -remove_cells [list {*}$fillers TAPCELL_ASAP7_75t_R] $final.v

# Timing on extracted parasitics, extracted in a session of its own
# (extract.tcl) and read for every corner: extract_parasitics here with
# three corners loaded left data nets without parasitics at SS and FF (run
# release-1: SS hold -91.0 ps against +9.9 ps on the ECO stage's SPEF of
# the same wires). The constraints follow the parasitics, as in the ECO.
set ::env(EXTRACT_ODB) $final_odb
set ::env(EXTRACT_SPEF) $final.spef
exec openroad -no_init -no_splash -threads 8 -exit [file dirname [file normalize [info script]]]/extract.tcl >& $final.spef.log
read_corner_spef $final.spef {SS TT FF}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
slack_figures finish {SS TT FF}
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/8_final_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/8_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_electrical.txt

# Clock slew at every SRAM and register-file pin, typical corner
set typical [list [sta::find_scene TT]]
set worst 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk wclk rclk}} continue
        set vertex [lindex [[get_pins [$inst getName]/$pin] vertices] 0]
        set slew [expr {max([$vertex slew_scenes_string rise $typical max 0 1], [$vertex slew_scenes_string fall $typical max 0 1])}]
        set worst [expr {max($worst, $slew)}]
        puts [format "finish: slew %5.1f ps at %s/%s" $slew [$inst getName] $pin]
    }
}
puts [format "finish: worst SRAM clock slew %.1f ps at TT (limit 60 ps)" $worst]

# GDS from the DEF and the cells' GDS, with the platform's layer map and a
# run-time technology file whose LEF paths count from the DEF's folder
set layout_dir [file dirname $final_odb]
set lyt $layout_dir/klayout.lyt
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec $::env(PYTHON_EXE) $flow_home/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $lyt \
    --lef-files {*}$lefs --reference-dir $layout_dir
set cell_gds {}
foreach flavour $flavours {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
# The SRAM views have no layout and stay empty cells in the GDS.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=dcr_engine -rd in_def=$final.def -rd in_files=[join $cell_gds " "] \
    -rd seal_file= -rd out_file=$final.gds -rd tech_file=$lyt -rd layer_map= \
    -r $flow_home/util/def2stream.py >& $reports/8_gds.log
puts "finish: wrote $final.gds"

puts "finish: [expr {[clock seconds] - $start}] s"
