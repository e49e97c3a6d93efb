# Worst and total negative slack of each corner, one line a check
proc slack_figures {label corners} {
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            puts [format "%s: %s %s worst slack %.1f ps, total negative slack %.1f ps" $label $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] \
                [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
        }
    }
}

# Hold endpoints within a window of the margin, one line each per corner:
# corner, class, endpoint, slack, capture clock delay, launch clock delay
# (ps). Class: sram (an SRAM input), port (starts at a port), scan (a
# scan-in pin), out (an output port), d (any other register input). Read by
# scripts/hold_step to follow each endpoint from stage to stage.
proc hold_class {path_end} {
    set end_pin [get_property $path_end endpoint]
    set start_pin [get_property $path_end startpoint]
    if {[get_property $end_pin is_port]} { return out }
    if {[[[[sta::sta_to_db_pin $end_pin] getInst] getMaster] isBlock]} { return sram }
    if {[get_property $start_pin is_port]} { return port }
    if {[get_property $end_pin lib_pin_name] eq "SI"} { return scan }
    return d
}
proc hold_endpoint_dump {path corners slack_max} {
    set handle [open $path w]
    foreach corner $corners {
        foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max $slack_max] {
            puts $handle [format "%s %s %s %.2f %.2f %.2f" $corner [hold_class $path_end] \
                [get_full_name [get_property $path_end endpoint]] \
                [expr {1e12 * [$path_end slack]}] [expr {1e12 * [$path_end target_clk_delay]}] \
                [expr {1e12 * [$path_end source_clk_latency]}]]
        }
    }
    close $handle
}

# Extracted parasitics, read once for each corner: read once for all, the
# fast corner's hold was off (plan, Extraction correlation)
proc read_corner_spef {spef corners} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
