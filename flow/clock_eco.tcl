# Changes to the base's routed database, each followed by routing of the
# nets it touches: clock sinks off branch nets, capture-leaf stages for the
# SRAM read paths, hold delay cells, setup repair, and routing again of
# nets that extraction reads as partly unrouted
source flow/open.tcl
set block [ord::get_db_block]

# Find sinks that hang on a branch net beside the buffers it drives.
# The tree builder leaves a few registers there, and their clock pins
# see the branch's long wire, whose slew is over sign-off's limit. The
# tree's own balancing loads (clkload) stay where they are.
proc is_clock_buffer {inst} {
    return [expr {[string match "clkbuf_*" [$inst getName]] || [string match "clock_*_buffer_*" [$inst getName]]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Moves are made after the search, so count the sinks each net will gain
set moved {}
set added [dict create]
foreach net [$block getNets] {
    if {![string match "clknet_*" [$net getName]]} {
        continue
    }
    set children {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_clock_buffer [$iterm getInst]]} {
            lappend children [$iterm getInst]
        } elseif {[string match "clkload*" [[$iterm getInst] getName]]} {
            continue
        } else {
            lappend sinks $iterm
        }
    }
    if {[llength $children] == 0 || [llength $sinks] == 0} {
        continue
    }

    # Move each distant sink to the nearest child buffer's net that has room under the fanout limit of 8
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        set reach [expr {(abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / 1000.0}]
        if {$reach <= $clock_sink_reach} {
            continue
        }
        set best ""
        set best_distance 0
        foreach child $children {
            set child_net [output_net $child]
            if {$child_net eq ""} {
                continue
            }
            set planned 0
            if {[dict exists $added [$child_net getName]]} {
                set planned [dict get $added [$child_net getName]]
            }
            if {[sink_count $child_net] + $planned >= 8} {
                continue
            }
            lassign [$child getLocation] child_x child_y
            set distance [expr {abs($child_x - $sink_x) + abs($child_y - $sink_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $child_net
                set best_distance $distance
            }
        }
        if {$best eq "" || $best_distance / 1000.0 >= $reach} {
            puts "clock_eco: [[$sink getInst] getName] is $reach um from its driver, and no child buffer of [$net getName] nearer than that has room"
            continue
        }
        puts "clock_eco: [[$sink getInst] getName]/[[$sink getMTerm] getName], $reach um from its driver, from [$net getName] to [$best getName], [expr {$best_distance / 1000.0}] um away"
        lappend moved [list $sink $net $best]
        dict incr added [$best getName]
    }
}
puts "clock_eco: [llength $moved] sinks to move"

# Reconnect the sinks and route the touched nets again
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
if {[llength $moved] > 0} {
    global_route -start_incremental
    set touched [dict create]
    foreach entry $moved {
        lassign $entry sink from to
        $sink disconnect
        $sink connect $to
        dict set touched [$from getName] $from
        dict set touched [$to getName] $to
    }
    dict for {name net} $touched {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations -output_drc $::env(FLOW_DIR)/reports/eco_drc.rpt -verbose 1

    # Repair antennas on the rerouted nets as the route stage does. The
    # fill makes way for the diodes and comes back after them.
    if {[check_antennas]} {
        remove_fillers
        set rounds 0
        while {[check_antennas] && $rounds < $antenna_rounds} {
            unset_dont_use $antenna_diode
            repair_antennas $antenna_diode -ratio_margin 20
            detailed_route -droute_end_iter $route_iterations -output_drc $::env(FLOW_DIR)/reports/eco_drc.rpt -verbose 1
            incr rounds
        }
        filler_placement $fill_cells
        global_connect
        check_placement -verbose
    }
    check_antennas -report_file $::env(FLOW_DIR)/reports/antenna_eco.txt
}

# Capture leaves on the routed wires. The tree stage judged them on
# placement parasitics, which read the clock nets near the corner-turn
# banks about 0.3 ns late, so it stopped some a stage or two short. With
# the routed parasitics read, each capture leaf whose read paths lack the
# margin gets its stages ahead of the leaf buffer, within the clock's
# latest register arrival; the new buffers are legalized with every other
# cell locked, and the clock nets they split are routed again.
source flow/clock_skew.tcl
source flow/clock_skew_routed.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/leaves_eco.spef
read_spef $::env(FLOW_DIR)/leaves_eco.spef
file delete $::env(FLOW_DIR)/leaves_eco.spef
remove_fillers
global_route -start_incremental
set stages [delay_capture_leaves_routed core_clk $clock_skew_margin [lindex $clock_buffers 0] $clock_skew_stages $clock_skew_stage_delay]
if {[llength $stages] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $stages $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $stages {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
global_route -end_incremental
if {[llength $stages] > 0} {
    detailed_route -droute_end_iter $route_iterations -output_drc $::env(FLOW_DIR)/reports/eco_drc.rpt -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Hold on the routed wires: extract them, read the parasitics, and time the
# fast corner, where sign-off's reduced capacitance makes the shortest
# paths shorter still.
# Each endpoint under the margin gets a delay cell at its pin, placed
# with every other cell locked, and its nets are routed again.
set hold_cell_eco sg13g2_dlygate4sd1_1
set hold_eco_margin 0.03

# An endpoint whose setup slack at the slow corner is under this, in ns,
# gets no delay cell: the cell adds about 0.35 ns there, and the period is
# 7.5 ns. Such an endpoint is reported and left to sign-off.
set hold_eco_setup_reserve 0.5
for {set round 0} {$round < 2} {incr round} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(FLOW_DIR)/hold_eco.spef
    read_spef $::env(FLOW_DIR)/hold_eco.spef
    file delete $::env(FLOW_DIR)/hold_eco.spef
    set paths [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $hold_eco_margin -sort_by_slack]
    if {[llength $paths] == 0} {
        break
    }
    puts "clock_eco: [llength $paths] hold endpoints under $hold_eco_margin ns at fast, round $round"
    remove_fillers
    global_route -start_incremental
    set added {}
    # Take the endpoints and their slack first: a later search frees these paths
    set endpoints {}
    foreach path $paths {
        lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
    }
    foreach endpoint $endpoints {
        lassign $endpoint pin hold_slack
        set name [get_full_name $pin]
        set setup_paths [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
        set setup_slack [expr {[llength $setup_paths] > 0 ? [get_property [lindex $setup_paths 0] slack] : 1e9}]
        if {$setup_slack < $hold_eco_setup_reserve} {
            puts "clock_eco: [format %.4f $hold_slack] ns of hold at $name left alone, setup slack [format %.3f $setup_slack] ns at slow"
            continue
        }
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set number [llength $added]
        insert_buffer -buffer_cell $hold_cell_eco -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name hold_eco_${round}_$number -net_name hold_eco_net_${round}_$number
        puts "clock_eco: [format %.4f $hold_slack] ns at $name"
        lappend added [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    }

    # Legalize the delay cells alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations -output_drc $::env(FLOW_DIR)/reports/eco_drc.rpt -verbose 1
    set rounds 0
    while {[check_antennas] && $rounds < $antenna_rounds} {
        unset_dont_use $antenna_diode
        repair_antennas $antenna_diode -ratio_margin 20
        detailed_route -droute_end_iter $route_iterations -output_drc $::env(FLOW_DIR)/reports/eco_drc.rpt -verbose 1
        incr rounds
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

# Setup on the routed wires, at the slow corner against the flow's 7.5 ns,
# after the hold cells. The read paths' margin was set on the clock tree's
# placement estimate, which reads the routed SRAM clocks up to 0.3 ns
# late. Endpoints under the margin are repaired by resizing and buffering
# on the routed parasitics; only the cells that changed are legalized,
# with every other cell locked, and the nets on their pins are routed again.
set setup_eco_margin 0.05
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/setup_eco.spef
read_spef $::env(FLOW_DIR)/setup_eco.spef
file delete $::env(FLOW_DIR)/setup_eco.spef
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "clock_eco: setup on the routed wires %.3f ns at slow" $worst]
if {$worst < $setup_eco_margin} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set_dont_use $dont_use
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_eco_margin -repair_tns 100
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    puts "clock_eco: setup repair changed or added [llength $changed] cells"
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations -output_drc $::env(FLOW_DIR)/reports/eco_drc.rpt -verbose 1
    set rounds 0
    while {[check_antennas] && $rounds < $antenna_rounds} {
        unset_dont_use $antenna_diode
        repair_antennas $antenna_diode -ratio_margin 20
        detailed_route -droute_end_iter $route_iterations -output_drc $::env(FLOW_DIR)/reports/eco_drc.rpt -verbose 1
        incr rounds
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}


# Nets that extraction reads as partly unrouted: the router can reach a
# pin through a patch or through another pin's shape, which extraction
# does not follow, and sign-off then fails the net. Their wires are routed
# again, up to three rounds. Routing again has given the same wires so
# far; the final stage then moves such a spare input to another tie cell,
# and fails on any net that is left.
proc eco_partial_nets {} {
    set block [ord::get_db_block]
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::env(FLOW_DIR)/partial_check.spef
    read_spef $::env(FLOW_DIR)/partial_check.spef
    file delete $::env(FLOW_DIR)/partial_check.spef
    report_parasitic_annotation -report_unannotated > $::env(FLOW_DIR)/reports/eco_annotation.txt
    set nets [dict create]
    set counted 0
    set in_partial 0
    foreach line [split [exec cat $::env(FLOW_DIR)/reports/eco_annotation.txt] "\n"] {
        if {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
            set counted 1
            set in_partial 1
            continue
        }
        if {[regexp {^Found} $line]} {
            set in_partial 0
            continue
        }
        if {$in_partial && [regexp {^\s+(\S+)\s*$} $line -> pin_name]} {
            set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
            dict set nets [$net getName] $net
        }
    }
    if {!$counted} {
        error "clock_eco: no count of partially unannotated drivers in the annotation report"
    }
    return [dict values $nets]
}
for {set round 0} {$round < 3} {incr round} {
    set nets [eco_partial_nets]
    if {[llength $nets] == 0} {
        break
    }
    set names {}
    foreach net $nets {
        lappend names [$net getName]
    }
    puts "clock_eco: [llength $nets] nets partly missing from the extracted parasitics, routed again: [join $names {, }]"
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations -output_drc $::env(FLOW_DIR)/reports/eco_drc.rpt -verbose 1
}

check_antennas -report_file $::env(FLOW_DIR)/reports/antenna_eco.txt

write_db $::env(FLOW_DIR)/11_eco.odb
