# Clock buffer sizing

# A dummy load of the tree builder: a cell whose outputs drive nothing
proc clock_sizing_dummy {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Register and macro clock pins by the net that reaches them
proc clock_sizing_register_pins {} {
    set register_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict lappend register_pins [[$iterm getNet] getName] $pin
        }
    }
    return $register_pins
}

# A clock sink: a macro, or a register other than a clock gate
proc clock_sizing_sink {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || ([$master isSequential] && ![string match *lgcp* [$master getName]])}]
}

proc clock_sizing_latest {pins} {
    set latest -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

proc clock_sizing_clock {pins} {
    return [get_full_name [lindex [get_property [lindex $pins 0] clocks] 0]]
}

# Latest register arrival of each clock
proc clock_sizing_limits {} {
    set limit [dict create]
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        set arrival [get_property $pin arrival_max_rise]
        if {[llength $clocks] != 1 || ![string is double -strict $arrival]} {
            continue
        }
        set clock [get_full_name $clocks]
        if {![dict exists $limit $clock] || $arrival > [dict get $limit $clock]} {
            dict set limit $clock $arrival
        }
    }
    dict for {clock latest} $limit {
        puts [format "clock sizing: %s latest register arrival %.3f ns" $clock $latest]
    }
    return $limit
}

# Remove the tree builder's dummy loads
proc remove_clock_dummies {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkload* [$inst getName]] || ![clock_sizing_dummy $inst]} {
            continue
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    estimate_parasitics -placement
    puts "clock sizing: removed $removed dummy loads"
}

# Size leaf buffers, smallest first, each up to the size that keeps its
# registers within guard of the clock's latest arrival. Buffers that drive
# a macro keep their size.
proc size_clock_leaves {sizes guard} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set register_pins [clock_sizing_register_pins]
    set limit [clock_sizing_limits]

    # Find leaves: buffers whose loads are all register clock pins
    set leaves {}
    set before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![dict exists $register_pins [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $sizes} {
            continue
        }
        set inputs 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr inputs
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    incr inputs 100
                }
            }
        }
        set pins [dict get $register_pins [$net getName]]
        if {$inputs == [llength $pins]} {
            lappend leaves [list [$driver getInst] $pins [clock_sizing_clock $pins]]
            dict incr before [[[$driver getInst] getMaster] getName]
        }
    }
    puts "clock sizing: [llength $leaves] leaf buffers, $before"

    # Start every leaf at the smallest size
    foreach leaf $leaves {
        [lindex $leaf 0] swapMaster [$db findMaster [lindex $sizes 0]]
    }

    # Step up late leaves one size a round
    for {set round 1} {$round <= [llength $sizes]} {incr round} {
        estimate_parasitics -placement
        set stepped 0
        foreach leaf $leaves {
            lassign $leaf inst pins clock
            if {[clock_sizing_latest $pins] <= [dict get $limit $clock] - $guard} {
                continue
            }
            set size [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$size < [llength $sizes] - 1} {
                $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
                incr stepped
            }
        }
        puts "clock sizing: round $round stepped up $stepped leaf buffers"
        if {$stepped == 0} {
            break
        }
    }

    estimate_parasitics -placement
    set after [dict create]
    foreach leaf $leaves {
        dict incr after [[[lindex $leaf 0] getMaster] getName]
    }
    puts "clock sizing: leaf buffers now $after"
}

# Registers below a clock net, through buffers and gates
proc clock_sizing_below {net register_pins} {
    set pins {}
    if {[dict exists $register_pins [$net getName]]} {
        set pins [dict get $register_pins [$net getName]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                lappend pins {*}[clock_sizing_below [$output getNet] $register_pins]
            }
        }
    }
    return $pins
}

# Step branch buffers down one size where the registers and macros below
# have room, then step back up, a round at a time, each one with a late
# register or macro below
proc size_clock_branches {large small guard} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set register_pins [clock_sizing_register_pins]
    set limit [clock_sizing_limits]

    # Find branches: buffers that drive no register or macro directly.
    # Clock gates pass the clock on, so a buffer that drives one is a branch.
    set branches {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $large} {
            continue
        }
        set direct 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [clock_sizing_sink [$iterm getInst]]} {
                set direct 1
            }
        }
        if {$direct} {
            continue
        }
        set pins [clock_sizing_below $net $register_pins]
        if {[llength $pins]} {
            lappend branches [list [$driver getInst] $pins [clock_sizing_clock $pins]]
        }
    }

    # Step down every branch with room
    set stepped {}
    foreach branch $branches {
        lassign $branch inst pins clock
        if {[clock_sizing_latest $pins] < [dict get $limit $clock] - $guard} {
            $inst swapMaster [$db findMaster $small]
            lappend stepped $branch
        }
    }
    puts "clock sizing: [llength $branches] branch buffers, [llength $stepped] with room step down to $small"

    # Step late ones back up until none is late
    set back 1
    for {set round 1} {$back && $round <= 30} {incr round} {
        estimate_parasitics -placement
        set back 0
        set kept {}
        foreach branch $stepped {
            lassign $branch inst pins clock
            if {[clock_sizing_latest $pins] > [dict get $limit $clock] - $guard} {
                $inst swapMaster [$db findMaster $large]
                incr back
            } else {
                lappend kept $branch
            }
        }
        set stepped $kept
        puts "clock sizing: round $round stepped $back branch buffers back up"
    }
    if {$back} {
        error "clock sizing: branch buffers still late after 30 rounds"
    }
    puts "clock sizing: [llength $stepped] branch buffers at $small"
}
