# Useful skew for the SRAM read paths
#
# An SRAM's clock-to-output at the slow corner takes most of a 7.5 ns
# cycle, and the tree builder balances each SRAM's clock against the
# registers with chains of delay buffers, so some SRAMs are clocked after
# the registers that capture their outputs. Three steps, each judged on
# placement parasitics:
#
# - move_capture_registers: a register that captures a read path under
#   the margin but hangs on a branch net moves to a leaf below it, so
#   that the last step can reach it.
# - advance_macro_clocks: an SRAM whose read paths lack the margin gets
#   its own copy of the buffer at its clock pin, fed from an earlier net
#   of its branch, as far as its read paths need and no earlier than the
#   clock's latest register arrival less the skew budget. The copy stands
#   where the old buffer stands, so the pin keeps its slew; the old buffer
#   and the chain above it go where they drive nothing else.
# - delay_capture_leaves: a leaf that holds a register capturing a read
#   path still under the margin gets buffers ahead of its leaf buffer, as
#   far as the paths that start at its registers allow, and only while one
#   more stage keeps the leaf at or before the clock's latest arrival.
#
# So insertion does not grow, and the spread over registers and SRAMs
# stays within the budget, on placement parasitics.

# The timer's pin for a database pin, by name, as the clock tree's and
# the SRAMs' names hold no bus brackets
proc clock_skew_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "clock skew: no single pin $name in the timer"
    }
    return $pin
}

proc clock_skew_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "clock skew: no arrival at [get_full_name $pin]"
    }
    return $arrival
}

# Earliest and latest arrival over a clock's registers, SRAMs left out
proc clock_skew_span {clock} {
    set earliest 1e9
    set latest -1e9
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            continue
        }
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    if {$latest < $earliest} {
        error "clock skew: $clock reaches no register"
    }
    return [list $earliest $latest]
}

# Worst setup slack of the paths that start at an SRAM, or 1e9, over
# every path group (the first path of an unsorted search is only the
# first group's worst)
proc clock_skew_read_slack {inst_name} {
    set paths [find_timing_paths -from [get_cells $inst_name] -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# Clock buffers above a pin, nearest first, up to the root
proc clock_skew_ancestors {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
}

# Remove a buffer that drives nothing, and the buffers above it that then
# drive nothing
proc clock_skew_prune {buffer} {
    set removed 0
    while {$buffer ne "NULL" && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        set output [[$buffer findITerm X] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
            break
        }
        set source [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        if {$source eq "NULL" || [$source getFirstOutput] eq "NULL"} {
            break
        }
        set buffer [[$source getFirstOutput] getInst]
    }
    return $removed
}

# Move an SRAM's clock pin onto its own copy of the buffer that drives it,
# fed from an earlier net of its branch. The SRAM moves only as far as its
# read paths need, never before the floor, never onto a net whose driver
# is farther than reach um from that buffer, and never onto a net at the
# clock fanout limit. Returns the number of buffers freed, or -1 where the
# pin stays.
proc clock_skew_retap {iterm target floor reach index} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set pin [clock_skew_pin $iterm]
    set chain [clock_skew_ancestors $iterm]
    if {[llength $chain] < 2} {
        return -1
    }
    set pin_buffer [lindex $chain 0]
    set own_delay [expr {[clock_skew_arrival [clock_skew_pin [$pin_buffer findITerm X]]] - [clock_skew_arrival [clock_skew_pin [$pin_buffer findITerm A]]]}]
    lassign [$pin_buffer getLocation] x y

    # The earliest net whose estimate stays at or after the target
    set choice 0
    for {set k 1} {$k < [llength $chain]} {incr k} {
        set above [lindex $chain $k]
        set estimate [expr {[clock_skew_arrival [clock_skew_pin [[lindex $chain [expr {$k - 1}]] findITerm A]]] + $own_delay}]
        lassign [$above getLocation] above_x above_y
        set distance [expr {(abs($above_x - $x) + abs($above_y - $y)) / double($micron)}]
        if {$estimate < $target || $distance > $reach} {
            break
        }
        set source [[[lindex $chain [expr {$k - 1}]] findITerm A] getNet]
        set loads 0
        foreach other [$source getITerms] {
            if {[$other isInputSignal]} {
                incr loads
            }
        }
        if {$loads >= $::clock_fanout_limit} {
            continue
        }
        set choice $k
    }
    if {$choice == 0} {
        return -1
    }

    # Try the choice, and step back one net at a time while the pin lands
    # before the floor
    set old_net [$iterm getNet]
    for {set k $choice} {$k >= 1} {incr k -1} {
        set source [[[lindex $chain [expr {$k - 1}]] findITerm A] getNet]
        set copy [odb::dbInst_create $block [$pin_buffer getMaster] clock_skew_sram_buffer_${index}_$k]
        set net [odb::dbNet_create $block clock_skew_sram_net_${index}_$k]
        $net setSigType CLOCK
        [$copy findITerm A] connect $source
        [$copy findITerm X] connect $net
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $net
        global_connect
        estimate_parasitics -placement
        if {[clock_skew_arrival $pin] >= $floor - 0.01} {
            # The old pin buffer, and the chain above it, may now drive nothing
            return [clock_skew_prune $pin_buffer]
        }
        $iterm disconnect
        $iterm connect $old_net
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
    return -1
}

proc advance_macro_clocks {clock margin budget reach} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    lassign [clock_skew_span $clock] earliest latest
    set floor [expr {min($earliest, $latest - $budget)}]
    puts [format "clock skew: %s registers from %.3f to %.3f ns, SRAM clocks no earlier than %.3f ns" $clock $earliest $latest $floor]

    # SRAM clock pins on this clock, worst read slack first
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![string match *_CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set clocks [get_property [clock_skew_pin $iterm] clocks]
            if {[llength $clocks] == 1 && [get_full_name $clocks] eq $clock} {
                lappend pins [list $iterm [clock_skew_read_slack [$inst getName]]]
            }
        }
    }
    set moved 0
    set index 0
    foreach item [lsort -real -index 1 $pins] {
        lassign $item iterm
        set name [[$iterm getInst] getName]
        set pin [clock_skew_pin $iterm]
        set arrival [clock_skew_arrival $pin]
        set slack [clock_skew_read_slack $name]
        if {$slack >= $margin} {
            puts [format "clock skew: %s at %.3f ns, read slack %.3f ns, kept" $name $arrival $slack]
            continue
        }
        set target [expr {max($floor, $arrival - ($margin - $slack))}]
        set removed [clock_skew_retap $iterm $target $floor $reach [incr index]]
        if {$removed < 0} {
            puts [format "clock skew: %s at %.3f ns, read slack %.3f ns, no earlier net within reach and the floor" $name $arrival $slack]
            continue
        }
        incr moved
        puts [format "clock skew: %s from %.3f to %.3f ns on its own buffer, %d buffers freed, read slack %.3f to %.3f ns" \
            $name $arrival [clock_skew_arrival $pin] $removed $slack [clock_skew_read_slack $name]]
    }
    puts "clock skew: $moved SRAM clock pins moved to earlier nets"
}

# Registers that capture an SRAM read path under the margin
proc clock_skew_captures {margin} {
    set block [ord::get_db_block]
    set captures [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach path [find_timing_paths -from [get_cells [$inst getName]] -path_delay max -group_path_count 10000 \
            -endpoint_path_count 1 -slack_max $margin] {
            set cell [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
            dict set captures [$cell getName] $cell
        }
    }
    return $captures
}

# Registers that capture an SRAM read path under the margin but hang on a
# branch net, beside the buffers it drives, move to the nearest leaf below
# that branch with room, so that the leaf step can delay them
proc move_capture_registers {clock margin fanout_limit} {
    estimate_parasitics -placement
    set moved 0
    dict for {name cell} [clock_skew_captures $margin] {
        set clock_pin [$cell findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set net [$clock_pin getNet]
        set children {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                lappend children [$iterm getInst]
            }
        }
        if {[llength $children] == 0} {
            continue
        }
        lassign [$cell getLocation] x y
        set best ""
        set best_distance 0
        foreach child $children {
            set child_net [[$child findITerm X] getNet]
            set loads 0
            set leaf 1
            foreach iterm [$child_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                        set leaf 0
                    }
                }
            }
            if {!$leaf || $loads >= $fanout_limit} {
                continue
            }
            lassign [$child getLocation] child_x child_y
            set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $child_net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "clock skew: $name captures a read path on branch [$net getName], and no leaf below it has room"
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved
        puts "clock skew: $name from branch [$net getName] to leaf [$best getName]"
    }
    estimate_parasitics -placement
    puts "clock skew: $moved capture registers moved from branch nets to leaves"
}

# Leaf nets whose loads are all register clock pins, by name
proc clock_skew_leaves {clock} {
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict lappend leaves [$net getName] $pin
        }
    }
    set result [dict create]
    dict for {name pins} $leaves {
        set net [$block findNet $name]
        set inputs 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr inputs
            }
        }
        set driver [$net getFirstOutput]
        if {$inputs == [llength $pins] && $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            dict set result $name $pins
        }
    }
    return $result
}

proc delay_capture_leaves {clock margin buffer max_stages stage_delay} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    lassign [clock_skew_span $clock] earliest latest

    # Only leaves that hold a register capturing a read path under the margin
    set wanted [dict create]
    dict for {name cell} [clock_skew_captures $margin] {
        set clock_pin [$cell findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            dict set wanted [[$clock_pin getNet] getName] 1
        }
    }
    set delayed 0
    set inserted 0
    dict for {name pins} [clock_skew_leaves $clock] {
        if {![dict exists $wanted $name]} {
            continue
        }
        set registers [get_cells -of_objects $pins]
        set ins [find_timing_paths -to $registers -path_delay max -group_path_count 1 -sort_by_slack]
        if {[llength $ins] == 0} {
            continue
        }
        # A later clock helps every path into the leaf's registers, so the
        # worst of them decides, whatever starts it
        set in_slack [get_property [lindex $ins 0] slack]
        if {$in_slack >= $margin} {
            continue
        }
        set stages 0
        set net [$block findNet $name]
        while {$stages < $max_stages} {
            set outs [find_timing_paths -from $registers -path_delay max -group_path_count 1 -sort_by_slack]
            set out_slack [expr {[llength $outs] ? [get_property [lindex $outs 0] slack] : 1e9}]
            set leaf_latest -1e9
            foreach pin $pins {
                set leaf_latest [expr {max($leaf_latest, [clock_skew_arrival $pin])}]
            }
            set in_slack [get_property [lindex [find_timing_paths -to $registers -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
            # One more stage must leave the registers' own paths their
            # margin and stay within the clock's latest arrival
            if {$in_slack >= $margin || $out_slack < $margin + 0.15 || $leaf_latest + $stage_delay > $latest} {
                break
            }
            set driver [[$net getFirstOutput] getInst]
            lassign [$driver getLocation] x y
            set micron [$block getDbUnitsPerMicron]
            set input [clock_skew_pin [$driver findITerm A]]
            insert_buffer -buffer_cell $buffer -load_pins $input \
                -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
                -buffer_name clock_skew_buffer_$inserted -net_name clock_skew_net_$inserted
            set new_net [[$driver findITerm A] getNet]
            set new_buffer [[$new_net getFirstOutput] getInst]
            if {![string match clock_skew_buffer_* [$new_buffer getName]]} {
                error "clock skew: no new buffer ahead of [$driver getName]"
            }
            $new_net setSigType CLOCK
            incr inserted
            incr stages
            estimate_parasitics -placement
        }
        if {$stages} {
            incr delayed
            set leaf_latest -1e9
            foreach pin $pins {
                set leaf_latest [expr {max($leaf_latest, [clock_skew_arrival $pin])}]
            }
            puts [format "clock skew: leaf %s (%d registers) %d stages later, now at %.3f ns, read slack %.3f ns" \
                $name [llength $pins] $stages $leaf_latest \
                [get_property [lindex [find_timing_paths -to $registers -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]]
        }
    }
    puts "clock skew: $inserted buffers ahead of $delayed capture leaves"
}
