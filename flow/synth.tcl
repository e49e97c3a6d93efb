# Synthesis of dcr_engine at the slow corner (yosys -c flow/synth.tcl)
#
# Environment: DESIGN_FILES (package first), SYNTH_NETLIST, FLOW_BUILD

yosys -import
source [file dirname [info script]]/platform.tcl

set top dcr_engine
set period 1111
set netlist $::env(SYNTH_NETLIST)
set build $::env(FLOW_BUILD)

# Cell and macro views
set slow_libs [corner_libs SS]
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Elaboration
read_slang -D SYNTHESIS --compat vcs --ignore-assertions --top $top {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top $top

# Register arrays become flops word by word, before the memory passes can
# widen them. A widened array gives its flops the names of other words
# (bank_credit[1] held banks 4 to 7), and the rtl check then can't pair
# them with the RTL's registers.
memory_collect
memory_map

# Generic synthesis, flat. The macros are black boxes and stay as they are.
# Multipliers are Booth encoded, and adders take Kogge-Stone carries in
# place of the default ripple, which ABC does not restructure.
set operator_args [list -booth -extra-map $flow_home/platforms/common/lcu_kogge_stone.v]
synth -top $top -flatten -noabc {*}$operator_args -run :fine
select -assert-min 20 t:fakeram_256x128 t:fakeregfile_128x64 %u
setattr -set keep 1 t:fakeram_256x128 t:fakeregfile_128x64

# Clock gating. The RTL places its own gates behind a wrapper; Yosys adds
# them only to a netlist that has none.
if {[llength [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]] == 0} {
    clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE
}

# Fine synthesis without the platform's adder map, which slows the datapath
synth -top $top -noabc {*}$operator_args -run fine:
opt -purge

# Flops keep their registers' names, for equivalence
splitnets
yosys rename -wire t:*DFF*

# Registers on the primary flavour, DFFHQN for every plain flop
dfflibmap -liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# Logic mapping for delay at the target period over every flavour
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $slow_libs {
    lappend lib_args -liberty $lib
}
# The platform's area script maps for delay (map -B 0.9). Its default
# speed script left the 64-bit exposure add as a ripple of majority gates.
abc -script $flow_home/scripts/abc_area.script {*}$lib_args {*}$dont_use_args -constr $constraints -D $period

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y
check -assert -mapped

# Cell count and area
tee -o $build/synth_stat.txt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
write_verilog -noattr -noexpr -nohex -nodec $netlist
