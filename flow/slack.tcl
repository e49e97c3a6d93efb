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
