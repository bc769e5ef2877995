# Final views
source flow/open.tcl
set flow_dir $::env(FLOW_DIR)

# Nets that extraction reads as partly unrouted. The router can reach a
# pin through a patch or through another pin's shape, which extraction
# does not follow, and sign-off then fails the net; routing it again gives
# the same wires. A spare input so reached moves to another tie cell of
# its island with room, which only rewires the tie, and both nets are
# routed again. Where every tie of the island is full, the island gets
# one more tie cell, placed with every other cell locked. Each check runs
# in a session of its own, as extraction changes the database that it
# reads; up to three rounds.
proc final_partial_pins {db} {
    set out $::env(FLOW_DIR)/reports/partial_pins.txt
    exec env INPUT_DB=$db PARTIAL_OUT=$out CORNERS=slow openroad -no_splash -exit scripts/partial_nets.tcl \
        >& $::env(FLOW_DIR)/logs/partial_nets.log
    return [split [string trim [exec cat $out]] "\n"]
}
set block [ord::get_db_block]
set tie_master [lindex $spare_tie 0]
set pins [final_partial_pins $::env(INPUT_DB)]

# Add a tie cell to an island, beside the spare that needs it
proc final_new_tie {block island master x y} {
    set index 0
    while {[$block findInst ${island}_tie_$index] ne "NULL"} {
        incr index
    }
    set tie [odb::dbInst_create $block $master ${island}_tie_$index]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${island}_tie_net_$index]
    [$tie findITerm L_LO] connect $net
    $net setDoNotTouch 1
    puts "final: added [$tie getName] to island $island"
    return $net
}
for {set round 1} {[llength $pins] > 0} {incr round} {
    if {$round > 3} {
        error "final: nets still partly unrouted after three rounds: [join $pins {, }]"
    }
    # Start incremental routing ahead of the changes, so that a new tie's net is routed too
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
    global_route -start_incremental
    set nets [dict create]
    set added_ties {}
    foreach name $pins {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set net [$iterm getNet]
        dict set nets [$net getName] $net
        set driver [$net getFirstOutput]
        if {![$iterm isInputSignal] || $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_master} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set island [regsub {_[a-z0-9]+_[0-9]+$} [[$iterm getInst] getName] ""]
        set best ""
        set best_distance 0
        foreach other [$block getInsts] {
            if {[[$other getMaster] getName] ne $tie_master || $other eq [$driver getInst]
                || ![string match ${island}_tie_* [$other getName]]} {
                continue
            }
            set other_net [[$other findITerm L_LO] getNet]
            if {$other_net eq "NULL" || [llength [$other_net getITerms]] > $spare_tie_fanout} {
                continue
            }
            lassign [$other getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $other_net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            set best [final_new_tie $block $island [[ord::get_db] findMaster $tie_master] $x $y]
            lappend added_ties [[$best getFirstOutput] getInst]
            set best_distance 0
        }
        # Spares and their tie nets are dont_touch: lifted for the rewiring alone
        set spare [$iterm getInst]
        set kept [list [$spare isDoNotTouch] [$net isDoNotTouch] [$best isDoNotTouch]]
        $spare setDoNotTouch 0
        $net setDoNotTouch 0
        $best setDoNotTouch 0
        $iterm disconnect
        $iterm connect $best
        $spare setDoNotTouch [lindex $kept 0]
        $net setDoNotTouch [lindex $kept 1]
        $best setDoNotTouch [lindex $kept 2]
        dict set nets [$best getName] $best
        puts "final: $name from [$net getName] to [$best getName], [expr {$best_distance / 1000.0}] um away"
    }
    # Place the added ties with every other cell locked, and fill again. The fill goes first, since a
    # locked filler stays.
    if {[llength $added_ties] > 0} {
        remove_fillers
        set locked {}
        foreach inst [$block getInsts] {
            if {[lsearch -exact $added_ties $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }

        filler_placement $fill_cells
        global_connect
        check_placement -verbose

        # Protect the added ties like every other spare, once they stand where they stay and have supplies
        foreach inst $added_ties {
            $inst setDoNotTouch 1
        }
    }
    puts "final: round $round, [dict size $nets] nets routed again: [join [dict keys $nets] {, }]"
    set_thread_count $::env(ROUTE_THREADS)
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations -output_drc $flow_dir/reports/final_drc.rpt -verbose 1
    set_thread_count $::env(THREADS)
    write_db $flow_dir/final_partial.odb
    set pins [final_partial_pins $flow_dir/final_partial.odb]
    file delete $flow_dir/final_partial.odb
}

# Database, DEF and netlist, ahead of extraction, which drops the router's patches
write_db $flow_dir/fdu_final.odb
write_def $flow_dir/fdu_final.def
write_verilog $flow_dir/fdu_final.v

# Parasitics of the routed wires for the flow's own reports
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/fdu_final.spef

# Replace the date of writing with a fixed one, because the date alone
# would make every rebuild's parasitics differ from the last
set spef_file $flow_dir/fdu_final.spef
set source [open $spef_file r]
set target [open $spef_file.tmp w]
fconfigure $source -translation binary
fconfigure $target -translation binary
set dated 0
while {[gets $source line] >= 0} {
    if {[string match {\*DATE *} $line]} {
        puts $target {*DATE "00:00:00 Thursday January 1, 1970"}
        set dated 1
        break
    }
    puts $target $line
    if {$line eq ""} {
        break
    }
}
if {!$dated} {
    close $source
    close $target
    file delete $spef_file.tmp
    error "final: no *DATE line in the header of $spef_file"
}
fcopy $source $target
close $source
close $target
file rename -force $spef_file.tmp $spef_file

# Every loaded net must be whole in these parasitics. The router can reach
# a pin through a patch or through another pin's shape, which extraction
# does not follow, and sign-off then reads the net as partly unrouted.
read_spef $spef_file
report_parasitic_annotation -report_unannotated > $flow_dir/reports/parasitic_annotation.txt
# A driver without any parasitics is a fault too where its net has loads: a spare's unused output has
# none, an unrouted net has some.
set partial {}
set counted 0
set section ""
foreach line [split [exec cat $flow_dir/reports/parasitic_annotation.txt] "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        incr counted
        set section partial
        continue
    }
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        incr counted
        set section unannotated
        continue
    }
    if {[regexp {^Found} $line]} {
        set section ""
        continue
    }
    if {$section ne "" && [regexp {^\s+(\S+)\s*$} $line -> pin_name]} {
        if {$section eq "partial"} {
            lappend partial $pin_name
            continue
        }
        set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend partial $pin_name
                    break
                }
            }
        }
    }
}
if {$counted != 2} {
    error "final: the annotation report lacks the count of unannotated or partially unannotated drivers"
}
if {[llength $partial] > 0} {
    error "final: [llength $partial] loaded nets are missing from the extracted parasitics in whole or in part, driven by [join $partial {, }]"
}
puts "final: every loaded net is whole in the extracted parasitics"
