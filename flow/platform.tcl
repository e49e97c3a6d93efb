# ASAP7 views shared by every stage

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set stack_dir [expr {[info exists ::env(STACK_DIR)] ? $::env(STACK_DIR) : "build/stack"}]

# Threshold flavours, the primary first
set flavours {R L SL}

# Liberty by corner: SS for setup, FF for hold, TT for the typical view
proc corner_libs {corner} {
    global platform_dir flavours
    set libs {}
    foreach flavour $flavours {
        set tag ${flavour}VT
        foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
            lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_${date}.lib.gz
        }
        lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
    return $libs
}
set macro_names {fakeram_256x128 fakeregfile_128x64}
set macro_libs {}
set macro_lefs {}
foreach name $macro_names {
    lappend macro_libs $platform_dir/lib/NLDM/$name.lib
    lappend macro_lefs $platform_dir/lef/$name.lef
}

# Physical views on the seven-layer stack
set tech_lef $stack_dir/asap7_tech_7m.lef
set cell_lefs {}
foreach flavour $flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Cells kept out of mapping and repair. The platform bars the weak cells,
# scan flops and gates. DFFHQx4, the negative-edge Q flop and the
# set/reset flop have no scan twin, so plain flops map to DFFHQN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set buffer_cell BUFx2_ASAP7_75t_R

# The kit's Liberty has timing groups on output pins, which OpenSTA ignores
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
}

# Checkpoint of an earlier stage with its timing views, RC and constraints
proc load_checkpoint {odb sdc} {
    global macro_libs stack_dir
    read_db $odb
    foreach lib [concat [corner_libs SS] $macro_libs] {
        read_liberty $lib
    }
    read_sdc $sdc
    source $stack_dir/setRC.tcl
}
