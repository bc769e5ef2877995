# Useful skew for the SRAM read paths
#
# An SRAM's clock-to-output at the slow corner takes most of a 7.5 ns
# cycle, and the tree builder balances each SRAM's clock against the
# registers with chains of delay buffers, so some SRAMs are clocked after
# the registers that capture their outputs. Two steps, both within the
# clock's register arrivals as built, so skew and insertion do not grow:
#
# - advance_macro_clocks: an SRAM whose read paths lack the margin loses
#   buffers from the chain that clocks SRAMs alone above its clock pin,
#   as long as every SRAM below stays no earlier than the clock's latest
#   register arrival less the skew budget; the buffer next to the pin
#   stays, so the pin keeps its slew.
# - delay_capture_leaves: a leaf whose registers capture an SRAM read path
#   that still lacks the margin gets buffers ahead of its leaf buffer, as
#   far as the paths that start at those registers allow, while the leaf
#   stays 0.1 ns (about one buffer) under the clock's latest arrival.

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

# Worst setup slack of the paths that start at an SRAM, or 1e9
proc clock_skew_read_slack {inst_name} {
    set paths [find_timing_paths -from [get_cells $inst_name] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# Clock sinks below a clock cell's output, through buffers and gates:
# a list of macro pins and a count of register pins
proc clock_skew_below {inst} {
    set macros {}
    set registers 0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                lappend macros $iterm
            } elseif {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
                incr registers
            } else {
                lassign [clock_skew_below [$iterm getInst]] below_macros below_registers
                lappend macros {*}$below_macros
                incr registers $below_registers
            }
        }
    }
    return [list $macros $registers]
}

# Buffers above a macro clock pin that clock SRAMs alone, nearest first
proc clock_skew_macro_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        if {[lindex [clock_skew_below [$driver getInst]] 1] > 0} {
            break
        }
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
}

# Take a buffer out: its loads move to its input net
proc clock_skew_bypass {buffer} {
    set source [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
    }
    odb::dbNet_destroy $output
}

proc advance_macro_clocks {clock margin budget} {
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
    set removed_all 0
    foreach item [lsort -real -index 1 $pins] {
        lassign $item iterm slack_before
        set name [[$iterm getInst] getName]
        set pin [clock_skew_pin $iterm]
        set arrival [clock_skew_arrival $pin]
        set slack [clock_skew_read_slack $name]
        if {$slack >= $margin} {
            puts [format "clock skew: %s at %.3f ns, read slack %.3f ns, kept" $name $arrival $slack]
            continue
        }

        # Take out buffers from the top of the chain that clocks SRAMs
        # alone, keeping the one at the pin, where every SRAM below stays
        # within the skew budget of the latest register
        set chain [clock_skew_macro_chain $iterm]
        set removed 0
        for {set j [expr {[llength $chain] - 1}]} {$j >= 1} {incr j -1} {
            set buffer [lindex $chain $j]
            set saved [expr {[clock_skew_arrival [clock_skew_pin [$buffer findITerm X]]] - [clock_skew_arrival [clock_skew_pin [$buffer findITerm A]]]}]
            set fits 1
            foreach below [lindex [clock_skew_below $buffer] 0] {
                if {[clock_skew_arrival [clock_skew_pin $below]] - $saved < $floor} {
                    set fits 0
                }
            }
            if {!$fits} {
                continue
            }
            clock_skew_bypass $buffer
            estimate_parasitics -placement
            incr removed
        }
        incr removed_all $removed
        puts [format "clock skew: %s from %.3f to %.3f ns, %d of %d buffers above it removed, read slack %.3f to %.3f ns" \
            $name $arrival [clock_skew_arrival $pin] $removed [llength $chain] $slack [clock_skew_read_slack $name]]
    }
    puts "clock skew: $removed_all buffers removed above SRAM clock pins"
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

proc delay_capture_leaves {clock margin buffer max_stages} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    lassign [clock_skew_span $clock] earliest latest
    set delayed 0
    set inserted 0
    dict for {name pins} [clock_skew_leaves $clock] {
        set registers [get_cells -of_objects $pins]
        set ins [find_timing_paths -to $registers -path_delay max -group_path_count 1]
        if {[llength $ins] == 0} {
            continue
        }
        set in_path [lindex $ins 0]
        set in_slack [get_property $in_path slack]
        set start [sta::sta_to_db_inst [get_cells -of_objects [get_property $in_path startpoint]]]
        if {$in_slack >= $margin || $start eq "NULL" || ![[$start getMaster] isBlock]} {
            continue
        }
        set stages 0
        set net [$block findNet $name]
        while {$stages < $max_stages} {
            set outs [find_timing_paths -from $registers -path_delay max -group_path_count 1]
            set out_slack [expr {[llength $outs] ? [get_property [lindex $outs 0] slack] : 1e9}]
            set leaf_latest -1e9
            foreach pin $pins {
                set leaf_latest [expr {max($leaf_latest, [clock_skew_arrival $pin])}]
            }
            set in_slack [get_property [lindex [find_timing_paths -to $registers -path_delay max -group_path_count 1] 0] slack]
            # One more stage must leave the registers' own paths their
            # margin and stay within the clock's latest arrival
            if {$in_slack >= $margin || $out_slack < $margin + 0.15 || $leaf_latest > $latest - 0.1} {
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
                [get_property [lindex [find_timing_paths -to $registers -path_delay max -group_path_count 1] 0] slack]]
        }
    }
    puts "clock skew: $inserted buffers ahead of $delayed capture leaves"
}
