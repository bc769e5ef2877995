# Useful skew for the SRAM read paths on the routed database, with the
# helper procedures of flow/clock_skew.tcl

# The leaf step again on the routed database, with the routed parasitics
# already read: a capture leaf whose read paths still lack the margin gets
# as many stages as the margin asks for, while the paths from its
# registers keep 0.4 ns and each stage, at stage_delay, keeps the leaf at
# or before the clock's latest register arrival. The new buffers stand at
# the leaf buffer, unplaced legally; returns them.
proc delay_capture_leaves_routed {clock margin buffer max_stages stage_delay} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    lassign [clock_skew_span $clock] earliest latest
    set wanted [dict create]
    dict for {name cell} [clock_skew_captures $margin] {
        set clock_pin [$cell findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            dict set wanted [[$clock_pin getNet] getName] 1
        }
    }
    set plan {}
    dict for {name pins} [clock_skew_leaves $clock] {
        if {![dict exists $wanted $name]} {
            continue
        }
        set registers [get_cells -of_objects $pins]
        # Read each search's slack before the next search, which frees its paths
        set ins [find_timing_paths -to $registers -path_delay max -group_path_count 1 -sort_by_slack]
        set in_slack [expr {[llength $ins] ? [get_property [lindex $ins 0] slack] : 1e9}]
        set outs [find_timing_paths -from $registers -path_delay max -group_path_count 1 -sort_by_slack]
        set out_slack [expr {[llength $outs] ? [get_property [lindex $outs 0] slack] : 1e9}]
        set leaf_latest -1e9
        foreach pin $pins {
            set leaf_latest [expr {max($leaf_latest, [clock_skew_arrival $pin])}]
        }
        set stages [expr {int(ceil(($margin - $in_slack) / $stage_delay))}]
        set stages [expr {min($stages, $max_stages, int(floor(($latest - $leaf_latest) / $stage_delay)), \
            int(floor(($out_slack - $margin - 0.15) / $stage_delay)))}]
        if {$in_slack < $margin && $stages > 0} {
            lappend plan [list $name $stages $in_slack $leaf_latest]
        }
    }

    # A capture register that hangs on a branch net, beside the buffers
    # that the net drives, gets stages of its own ahead of its clock pin
    set leaves [clock_skew_leaves $clock]
    set register_plan {}
    dict for {name cell} [clock_skew_captures $margin] {
        set clock_pin [$cell findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [dict exists $leaves [[$clock_pin getNet] getName]]} {
            continue
        }
        set pin [clock_skew_pin $clock_pin]
        set register [get_cells -of_objects $pin]
        set ins [find_timing_paths -to $register -path_delay max -group_path_count 1 -sort_by_slack]
        set in_slack [expr {[llength $ins] ? [get_property [lindex $ins 0] slack] : 1e9}]
        set outs [find_timing_paths -from $register -path_delay max -group_path_count 1 -sort_by_slack]
        set out_slack [expr {[llength $outs] ? [get_property [lindex $outs 0] slack] : 1e9}]
        set arrival [clock_skew_arrival $pin]
        set stages [expr {int(ceil(($margin - $in_slack) / $stage_delay))}]
        set stages [expr {min($stages, $max_stages, int(floor(($latest - $arrival) / $stage_delay)), \
            int(floor(($out_slack - $margin - 0.15) / $stage_delay)))}]
        if {$in_slack < $margin && $stages > 0} {
            lappend register_plan [list $cell $stages $in_slack $arrival [[$clock_pin getNet] getName]]
        }
    }

    set added {}
    foreach item $register_plan {
        lassign $item cell stages in_slack arrival branch
        lassign [$cell getLocation] x y
        set load [$cell findITerm CLK]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set index [llength $added]
            insert_buffer -buffer_cell $buffer -load_pins [clock_skew_pin $load] \
                -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
                -buffer_name clock_skew_routed_buffer_$index -net_name clock_skew_routed_net_$index
            set new_buffer [[[$load getNet] getFirstOutput] getInst]
            if {![string match clock_skew_routed_buffer_* [$new_buffer getName]]} {
                error "clock skew: no new buffer ahead of [$cell getName]"
            }
            [$load getNet] setSigType CLOCK
            lappend added $new_buffer
            set load [$new_buffer findITerm A]
        }
        puts [format "clock skew: routed register %s on branch %s at %.3f ns, read slack %.3f ns, %d stages ahead" \
            [$cell getName] $branch $arrival $in_slack $stages]
    }
    foreach item $plan {
        lassign $item name stages in_slack leaf_latest
        set net [$block findNet $name]
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        for {set stage 0} {$stage < $stages} {incr stage} {
            set index [llength $added]
            insert_buffer -buffer_cell $buffer -load_pins [clock_skew_pin [$driver findITerm A]] \
                -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
                -buffer_name clock_skew_routed_buffer_$index -net_name clock_skew_routed_net_$index
            set new_net [[$driver findITerm A] getNet]
            set new_buffer [[$new_net getFirstOutput] getInst]
            if {![string match clock_skew_routed_buffer_* [$new_buffer getName]]} {
                error "clock skew: no new buffer ahead of [$driver getName]"
            }
            $new_net setSigType CLOCK
            lappend added $new_buffer
            set driver $new_buffer
        }
        puts [format "clock skew: routed leaf %s at %.3f ns, read slack %.3f ns, %d stages ahead" $name $leaf_latest $in_slack $stages]
    }
    puts [format "clock skew: %d buffers ahead of %d capture leaves and %d registers on branch nets on the routed wires, latest register %.3f ns" \
        [llength $added] [llength $plan] [llength $register_plan] $latest]
    return $added
}
