# Trial of the SRAM read-path skew steps on a clock-tree database, with
# placement parasitics, against the flow constraints (core_clk at 7.5 ns).
# INPUT_DB is a stage database from the clock tree on; STEPS lists the
# steps: captures (move_capture_registers), macros (advance_macro_clocks),
# leaves (delay_capture_leaves) and
# repair (setup repair as in the flow). Prints slack and skew after each.
source flow/open.tcl
source flow/clock_skew.tcl
set_dont_use $dont_use
set steps $::env(STEPS)

proc trial_report {label} {
    estimate_parasitics -placement
    lassign [clock_skew_span core_clk] earliest latest
    set macro_min 1e9
    set macro_max -1e9
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        foreach iterm [$inst getITerms] {
            if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                set pin [clock_skew_pin $iterm]
                set clocks [get_property $pin clocks]
                if {[llength $clocks] == 1 && [get_full_name $clocks] eq "core_clk"} {
                    set a [clock_skew_arrival $pin]
                    set macro_min [expr {min($macro_min, $a)}]
                    set macro_max [expr {max($macro_max, $a)}]
                }
            }
        }
    }
    set all_min [expr {min($earliest, $macro_min)}]
    set all_max [expr {max($latest, $macro_max)}]
    puts [format "trial %s: setup wns %.3f tns %.3f, hold wns %.3f; core_clk registers %.3f to %.3f, SRAMs %.3f to %.3f, skew %.3f" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] $earliest $latest $macro_min $macro_max [expr {$all_max - $all_min}]]
    foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1] {
        puts [format "trial %s:   %.3f %s -> %s" $label [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

trial_report start
foreach step $steps {
    switch $step {
        captures { move_capture_registers core_clk $clock_skew_margin $clock_fanout_limit }
        macros { advance_macro_clocks core_clk $clock_skew_margin $clock_skew_budget $clock_skew_reach }
        leaves { delay_capture_leaves core_clk $clock_skew_margin [lindex $clock_buffers 0] $clock_skew_stages $clock_skew_stage_delay }
        repair { repair_timing -setup -setup_margin $setup_margin -repair_tns 100 }
        default { error "trial: unknown step $step" }
    }
    trial_report $step
}
