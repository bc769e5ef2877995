# Group the failing setup endpoints of one mode and corner by kind, and
# write the worst paths with the stages that take their time.
#
# Run like flow/timing.tcl (MODE, CORNERS, SDC_FILE, SPEF_FILE,
# CLOCK_TREE_BUILT, INPUT_DB, FLOW_DIR), with PATH_GROUPS_DIR for the
# output. Writes endpoints.tsv (one row per failing endpoint), groups.tsv
# (count, worst and total slack per group) and worst_paths.rpt (the
# PATH_GROUPS_WORST worst core_clk paths in full, which
# scripts/worst_paths.py summarises).
# PATH_GROUPS_SLACK (default 0) takes endpoints up to that slack in ns.
#
# Kinds, first match wins: port (a port starts or ends the path),
# clock_gate_enable (the endpoint is a clock gate's enable), macro_output
# (an SRAM's output starts it), macro_input (it ends at an SRAM input),
# advance_copy (it starts at a register of u_advance), channel (a wire
# between two of its pins crosses the channel between two neighbouring
# SRAMs), and otherwise register to register, named by the units of its
# start and end.
source flow/open.tcl
set out $::env(PATH_GROUPS_DIR)
file mkdir $out
set worst_count 20
if {[info exists ::env(PATH_GROUPS_WORST)]} {
    set worst_count $::env(PATH_GROUPS_WORST)
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Channels: the gap between two SRAMs that face each other across less
# than 250 um, over the span that both cover
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $macros] != 9} {
    error "path_groups: [llength $macros] SRAMs in the database, not 9"
}
set channels {}
set reach [expr {250 * $micron}]
foreach a $macros {
    lassign $a a_name ax0 ay0 ax1 ay1
    foreach b $macros {
        lassign $b b_name bx0 by0 bx1 by1
        if {$a_name eq $b_name} {
            continue
        }
        # b east of a, sharing some of a's height
        if {$bx0 >= $ax1 && $bx0 - $ax1 < $reach && min($ay1, $by1) > max($ay0, $by0)} {
            lappend channels [list "$a_name|$b_name" $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        }
        # b north of a, sharing some of a's width
        if {$by0 >= $ay1 && $by0 - $ay1 < $reach && min($ax1, $bx1) > max($ax0, $bx0)} {
            lappend channels [list "$a_name|$b_name" [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
        }
    }
}
set report [open $out/channels.txt w]
foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    puts $report [format "%s %.1f %.1f %.1f %.1f" $name [expr {$x0 / double($micron)}] [expr {$y0 / double($micron)}] \
        [expr {$x1 / double($micron)}] [expr {$y1 / double($micron)}]]
}
close $report
if {[llength $channels] == 0} {
    error "path_groups: no channel between the SRAMs"
}

# Does the box between two points meet a channel?
proc crossed_channel {x0 y0 x1 y1} {
    foreach channel $::channels {
        lassign $channel name cx0 cy0 cx1 cy1
        if {min($x0, $x1) < $cx1 && max($x0, $x1) > $cx0 && min($y0, $y1) < $cy1 && max($y0, $y1) > $cy0} {
            return $name
        }
    }
    return ""
}

proc pin_location {pin} {
    set block [ord::get_db_block]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set bterm [$block findBTerm $name]
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "path_groups: no pin $name in the database"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

proc unit_of {name} {
    if {[regexp {^g_lane\[\d+\]\.(u_lane)\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    return "top"
}

proc master_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

set gate_masters {sg13g2_lgcp_1 sg13g2_slgcp_1}
set macro_masters_found {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set slack_limit 0.0
if {[info exists ::env(PATH_GROUPS_SLACK)]} {
    set slack_limit $::env(PATH_GROUPS_SLACK)
}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit]
set rows {}
set groups [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set start_master [master_of $start_pin]
    set end_master [master_of $end_pin]
    set start_name [expr {[get_property $start_pin is_port] ? $start : [get_full_name [get_cells -of_objects $start_pin]]}]
    set end_name [expr {[get_property $end_pin is_port] ? $end : [get_full_name [get_cells -of_objects $end_pin]]}]

    set crossed ""
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set here [pin_location $pin]
        if {$previous ne "" && $crossed eq ""} {
            set crossed [crossed_channel {*}$previous {*}$here]
        }
        set previous $here
    }

    if {$start_master eq "port" || $end_master eq "port"} {
        set kind port
        set detail [expr {$start_master eq "port" ? "from $start" : "to $end"}]
    } elseif {$end_master in $gate_masters} {
        set kind clock_gate_enable
        set detail $end_name
    } elseif {$start_master in $macro_masters_found} {
        set kind macro_output
        set detail $start_name
    } elseif {$end_master in $macro_masters_found} {
        set kind macro_input
        set detail $end_name
    } elseif {[string match u_advance.* $start_name]} {
        set kind advance_copy
        set detail "to [unit_of $end_name]"
    } elseif {$crossed ne ""} {
        set kind channel
        set detail $crossed
    } else {
        set kind register
        set detail "[unit_of $start_name] to [unit_of $end_name]"
    }
    lappend rows [list $kind $detail $slack $start $end $crossed]
    set key "$kind\t$detail"
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 1e9 0.0]
    }
    lassign [dict get $groups $key] count worst total
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}

set table [open $out/endpoints.tsv w]
puts $table "kind\tdetail\tslack_ns\tstartpoint\tendpoint\tchannel_crossed"
foreach row $rows {
    lassign $row kind detail slack start end crossed
    puts $table [format "%s\t%s\t%.3f\t%s\t%s\t%s" $kind $detail $slack $start $end $crossed]
}
close $table

set table [open $out/groups.tsv w]
puts $table "kind\tdetail\tendpoints\tworst_ns\ttotal_ns"
set sorted {}
dict for {key value} $groups {
    lappend sorted [list $key {*}$value]
}
foreach item [lsort -real -index 2 $sorted] {
    lassign $item key count worst total
    puts $table [format "%s\t%d\t%.3f\t%.3f" $key $count $worst $total]
}
close $table

# The worst core_clk paths in full, for scripts/worst_paths.py
report_checks -path_delay max -path_group core_clk -group_path_count $worst_count -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 > $out/worst_paths.rpt
puts "path_groups: [llength $rows] endpoints under $slack_limit ns in [dict size $groups] groups, [llength $channels] channels"
