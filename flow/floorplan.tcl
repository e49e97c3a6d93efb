# Floorplan of dcr_engine: outline, macros, rows, blockages and pins
#
# Environment: SYNTH_NETLIST, FLOOR_ODB, FLOW_SDC

source [file dirname [info script]]/platform.tcl
set_thread_count 8

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design dcr_engine
read_sdc $::env(FLOW_SDC)
source $stack_dir/setRC.tcl

# The mapper's buffers go now, so that the sizing counts only what
# placement starts from. Repair buffers the netlist again once placed.
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc master_area {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "no master $name" }
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Area as the placement check counts it
set cell_area 0.0
set macro_area 0.0
set scan_extra 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    # Placement swaps each DFFHQN (DFFLQN) for its SDFH (SDFL) twin
    if {[regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
        incr flops
        set scan_extra [expr {$scan_extra + [master_area SDF${edge}x${drive}_ASAP7_75t_$flavour] - $area}]
    }
}

# Outline, fixed at the RTL freeze: the 2:1 die that 52% starting
# utilization gave for the frozen netlist (plan, Floorplan). Utilization is
# now measured against it.
set die_width 361.26
set die_height 180.63
set margin 2.16
set row_height 0.27
set tap_distance 25.0
set tap_area [master_area $tap_cell]
set logic_area [expr {$cell_area + $scan_extra}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set core_area [expr {$core_width * $core_height}]
set ram_master [$db findMaster fakeram_256x128]
set ram_width [um [$ram_master getWidth]]
set ram_height [um [$ram_master getHeight]]
set used [expr {$logic_area + $macro_area}]

# Macro row: sixteen ways in facing pairs around a channel each
set channel 9.0
# Pairs repeat on the M5 track pitch, so they stand up to 0.048 um apart
set pair_width [expr {ceil((2 * $ram_width + $channel) / 0.048) * 0.048}]
set row_width [expr {7 * $pair_width + 2 * $ram_width + $channel}]
# The outer ways turn their backs to the core edges, so the row needs no
# clearance beyond the core.
set row_clearance 0.0

puts [format "floorplan: %d cells, %.0f um2 (%d flops, +%.0f um2 as scan flops), macros %.0f um2" \
    [llength [$block getInsts]] $cell_area $flops $scan_extra $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, macro row %.2f um, utilization %.1f%% before taps" \
    $die_width $die_height $core_width $core_height $row_width [expr {100.0 * $used / $core_area}]]
if {$core_width < $row_width + 2 * $row_clearance} {
    puts stderr [format "floorplan: FAIL core width %.2f um is less than the macro row %.2f um and its clearances %.2f um" \
        $core_width $row_width [expr {2 * $row_clearance}]]
    exit 1
}

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site $site
source $stack_dir/make_tracks.tcl
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# The macros' pins sit 0.012 um inside their pin edge. A macro goes to the
# nearest x that puts them on an M5 track (0.012 + k x 0.048), and to a y on
# the M4 grid, so that vias land on the pins.
proc on_track {x orientation width} {
    set pin [expr {$orientation in {MY R180} ? $width - 0.012 : 0.012}]
    return [expr {0.012 - $pin + 0.048 * round(($x + $pin - 0.012) / 0.048)}]
}

# Order table ways, flush with the north edge, bank 0 westmost. Way 0 is
# mirrored so that its pins face way 1 across the channel. Both are turned
# upside down, so that the clock, address and enable pins, which the LEF
# puts at the top of the pin edge, sit at the channel mouth beside the
# logic band: the clock pin is then 0.4 um above the macro's south edge
# instead of 84 um up the channel (review finding 6, run route-1). The pin
# centres lie at 0.060 + k x 0.048 from the macro's own south edge; turned
# over, they land on the M4 tracks (0.012 + k x 0.048) when the macro's
# south edge is at 0.024 + k x 0.048.
set ram_bottom [expr {floor(($core_top - $ram_height - 0.024) / 0.048) * 0.048 + 0.024}]
set row_left [expr {$core_left + ($core_width - $row_width) / 2.0}]
set channels {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set name [$inst getName]
    if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_way(\d)\.u_ram$} $name -> bank way]} {
        error "unexpected way instance $name"
    }
    set x [on_track [expr {$row_left + $bank * $pair_width}] R180 $ram_width]
    if {$way == 0} {
        place_macro -macro_name $name -location [list $x $ram_bottom] -orientation R180
    } else {
        set x [on_track [expr {$x + $ram_width + $channel}] MX $ram_width]
        place_macro -macro_name $name -location [list $x $ram_bottom] -orientation MX
    }
}

# Exposure store: two facing pairs at the top of the logic band, under the
# back-to-back joints of banks 4 and 5 and of banks 5 and 6, where no
# channel opens. The gap above them lets the bank mouths spread.
set file_master [$db findMaster fakeregfile_128x64]
set file_width [um [$file_master getWidth]]
set file_height [um [$file_master getHeight]]
set file_pair_width [expr {2 * $file_width + $channel}]
set mouth_gap 10.8
set file_bottom [expr {floor(($ram_bottom - $mouth_gap - $file_height) / 0.048) * 0.048}]
set file_places {
    u_reserved_buy {5 MY 0}
    u_filled_buy {5 R0 1}
    u_reserved_sell {6 MY 0}
    u_filled_sell {6 R0 1}
}
set file_channels {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set name [$inst getName]
    if {![regexp {u_exposure\.(u_\w+)\.u_ram$} $name -> store] || ![dict exists $file_places $store]} {
        error "unexpected exposure instance $name"
    }
    lassign [dict get $file_places $store] joint orientation side
    set x [on_track [expr {$row_left + $joint * $pair_width - $file_pair_width / 2.0}] MY $file_width]
    if {$side == 1} {
        set x [on_track [expr {$x + $file_width + $channel}] R0 $file_width]
    }
    place_macro -macro_name $name -location [list $x $file_bottom] -orientation $orientation
}

# Every macro must now be placed, on the grid
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} { error "[$inst getName] is not placed" }
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "floorplan: %-44s %-3s %9.3f %9.3f" [$inst getName] [$inst getOrient] [um $x] [um $y]]
}

# Rows: none under the macros, none narrower than 14 um beside them, since
# such a row gets no tap
cut_rows -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 14.0

# Starting utilization with the real taps, which placement inserts again
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 14.0
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} { incr tap_count }
}
tapcell_ripup
set used [expr {$logic_area + $tap_count * $tap_area + $macro_area}]
puts [format "floorplan: %d taps %.0f um2, starting utilization %.1f%% with scan flops and taps" \
    $tap_count [expr {$tap_count * $tap_area}] [expr {100.0 * $used / $core_area}]]
# The outline was sized for 52%. Above 60% placement and the tree's
# buffers no longer fit the plan's margins.
if {$used / $core_area > 0.60} {
    error [format "floorplan: starting utilization %.1f%% is over 60%% of the fixed core" [expr {100.0 * $used / $core_area}]]
}

# Channels keep no standard cells
proc macro_box {name} {
    set inst [$::block findInst $name]
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x128 fakeregfile_128x64}} continue
    if {[$inst getOrient] ni {MY R180}} continue
    # The facing partner is the nearest macro of the same master to the east
    lassign [macro_box [$inst getName]] left bottom right top
    set partner_left 1e9
    foreach other [$block getInsts] {
        if {[[$other getMaster] getName] ne $master || [$other getOrient] ni {R0 MX}} continue
        lassign [macro_box [$other getName]] other_left other_bottom
        if {$other_bottom == $bottom && $other_left > $right && $other_left < $partner_left} {
            set partner_left $other_left
        }
    }
    create_blockage -region [list $right $bottom $partner_left $top]
    lappend channels [list $right $bottom $partner_left $top]
}
puts "floorplan: [llength $channels] channels blocked"

# Routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# South edge on M5, in the message router's order, LSB westmost
set south_pitch 0.864
set south_groups {
    {order_data[0..127] order_valid order_ready}
    {report_data[0..127] report_valid report_ready}
    {delta_data[0..127] delta_valid delta_ready}
}

# West edge on M4, lower half, from the south corner up. rst_n gates the
# stream ready outputs and starts nearest the south edge. rst_ctl_n gates
# the AXI ready outputs and sits beside them.
set west_pitch 0.48
set west_order {
    rst_n clk clk_ctl rst_ctl_n
    axi_awready axi_wready axi_arready
    axi_awaddr[0..12] axi_awvalid
    axi_wdata[0..31] axi_wstrb[0..3] axi_wvalid
    axi_bresp[0..1] axi_bvalid axi_bready
    axi_araddr[0..12] axi_arvalid
    axi_rdata[0..31] axi_rresp[0..1] axi_rvalid axi_rready
    scan_en scan_in[0..15] scan_out[0..15]
}

proc expand {names} {
    set result {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+)\.\.(\d+)\]$} $name -> base first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend result "$base\[$bit\]"
            }
        } else {
            lappend result $name
        }
    }
    return $result
}

set third [expr {$die_width / 3.0}]
set group 0
foreach names $south_groups {
    set pins [expand $names]
    set span [expr {([llength $pins] - 1) * $south_pitch}]
    if {$span > $third} {
        error [format "south group %d spans %.2f um, more than its third %.2f um" $group $span $third]
    }
    # M5 tracks lie at 0.012 + k x 0.048
    set x [expr {$group * $third + ($third - $span) / 2.0}]
    set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size {0.024 0.288} -force_to_die_boundary
        set x [expr {$x + $south_pitch}]
    }
    incr group
}

set pins [expand $west_order]
set y [expr {$core_bottom + 2.0}]
set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
if {$y + ([llength $pins] - 1) * $west_pitch > $die_height / 2.0} {
    error "west pins do not fit the lower half of the edge"
}
foreach pin $pins {
    place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.288 0.024} -force_to_die_boundary
    set y [expr {$y + $west_pitch}]
}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] has no place in the pin order"
    }
}

write_db $::env(FLOOR_ODB)
