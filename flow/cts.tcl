# Clock tree and timing repair
source flow/open.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Put one delay cell at each functional macro input, beside its pin.
# The macros' input hold is longer than a register's clock-to-output,
# and the macro clocks may lead the registers by only a part of it.
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
set hold_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match *_CLK [[$iterm getMTerm] getName]]} {
            continue
        }
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $tie_masters} {
                set tied 1
            }
        }
        if {$tied} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list $x $y] \
            -buffer_name macro_hold_$hold_cells -net_name macro_hold_net_$hold_cells
        incr hold_cells
    }
}
puts "cts: $hold_cells delay cells at macro inputs"

# Legalize, keeping room beside the advance control registers
set_placement_padding -instances [get_cells u_advance.*] -left $advance_padding -right $advance_padding
detailed_placement

# Build both trees. Leaf clusters stay within the library's fanout limit
# of 8, and the root's buffers run from the pin to the centre of the sinks.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -balance_levels \
    -apply_ndr none -repair_clock_nets
report_cts

# Share a clock buffer's loads, sorted west to east, among new copies
# of it that hang on the source net, each copy beside its own loads. With
# keep, the buffer itself holds the first group.
proc regroup_clock_loads {driver source groups keep name} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [[[$driver findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
        }
    }
    set loads [lsort -integer -index 0 $loads]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set nets {}
    for {set group [expr {$keep ? 1 : 0}]} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set copy [odb::dbInst_create $block [$driver getMaster] ${name}_buffer_$group]
        set net [odb::dbNet_create $block ${name}_net_$group]
        $net setSigType CLOCK
        [$copy findITerm A] connect $source
        [$copy findITerm X] connect $net
        set x 0
        set y 0
        foreach member $members {
            lassign $member load_x load_y iterm
            $iterm disconnect
            $iterm connect $net
            incr x $load_x
            incr y $load_y
        }
        $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $copy setPlacementStatus PLACED
        lappend nets $net
    }
    global_connect
    return $nets
}

# Keep every clock buffer within the fanout limit: where the tree
# builder gave a small gated tree (the lanes') one buffer above all its
# leaf buffers, a level of new buffers below it shares them
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads <= $clock_fanout_limit || $driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
        continue
    }
    set groups [expr {($loads + $clock_fanout_limit - 1) / $clock_fanout_limit}]
    regroup_clock_loads $driver $net $groups 0 clock_split_$split
    puts "cts: [$net getName] drove $loads loads, now $groups buffers that share them"
    incr split
}

# Leave a clock leaf beside the advance control with room for the two
# flops of the later change. If every leaf there is full, a copy of the
# fullest leaf's buffer takes half of its loads.
set leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[string match u_advance.* [$inst getName]] && $clock_pin ne "NULL"} {
        dict incr leaves [[$clock_pin getNet] getName]
    }
}
set roomiest ""
set fullest ""
foreach name [dict keys $leaves] {
    set loads [expr {[llength [[$block findNet $name] getITerms]] - 1}]
    if {$roomiest eq "" || $loads < $roomiest_loads} {
        set roomiest $name
        set roomiest_loads $loads
    }
    if {$fullest eq "" || [dict get $leaves $name] > [dict get $leaves $fullest]} {
        set fullest $name
    }
}
if {$roomiest_loads > $clock_cluster_size - 2} {
    set driver [[[$block findNet $fullest] getFirstOutput] getInst]
    set leaf [regroup_clock_loads $driver [[$driver findITerm A] getNet] 2 1 clock_leaf_advance]
    set roomiest [$leaf getName]
    set roomiest_loads [expr {[llength [[$block findNet $roomiest] getITerms]] - 1}]
}
puts "cts: clock leaf $roomiest beside the advance control drives $roomiest_loads of $clock_cluster_size loads"

# Hang each spare flop on the nearest leaf of the core_clk register tree
# with room. The tree builder leaves lone sinks, as the islands' flops
# are, on branch nets, whose long wires break the clock slew limit. The
# macro tree's leaves run about 1 ns early and are left out.
set leaf_loads [dict create]
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_core_clk_regs [$net getName]]} {
        dict set leaf_loads [$net getName] [expr {[llength [$net getITerms]] - 1}]
    }
}
proc nearest_leaf {leaf_loads x y limit} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set best ""
    set best_distance 1e9
    foreach name [dict keys $leaf_loads] {
        if {[dict get $leaf_loads $name] >= $limit} {
            continue
        }
        lassign [[[[$block findNet $name] getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($micron)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

set hung 0
foreach inst [$block getInsts] {
    if {![string match spare_i*_sdfrbpq_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] flop_x flop_y
    set best [nearest_leaf $leaf_loads $flop_x $flop_y $clock_fanout_limit]

    # Where no leaf within reach has room (between the corner-turn banks,
    # say) a spare flop gets a leaf buffer of its own, on the nearest net
    # with room that drives leaf buffers, so its clock arrives with theirs
    if {[lindex $best 1] > $clock_sink_reach} {
        set tree_loads [dict create]
        foreach name [dict keys $leaf_loads] {
            if {![string match clknet_leaf_* $name]} {
                continue
            }
            set parent [[[[$block findNet $name] getFirstOutput] getInst] findITerm A]
            set net [$parent getNet]
            dict set tree_loads [$net getName] [expr {[llength [$net getITerms]] - 1}]
        }
        set source [lindex [nearest_leaf $tree_loads $flop_x $flop_y $clock_fanout_limit] 0]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] clock_leaf_spare_buffer_$hung]
        set leaf [odb::dbNet_create $block clock_leaf_spare_net_$hung]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect [$block findNet $source]
        [$buffer findITerm X] connect $leaf
        $buffer setLocation $flop_x $flop_y
        $buffer setPlacementStatus PLACED
        global_connect
        dict set leaf_loads [$leaf getName] 0
        puts "cts: [$inst getName] gets its own leaf buffer on $source"
        set best [list [$leaf getName] 0]
    }
    set best [lindex $best 0]
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [$block findNet $best]
    dict incr leaf_loads $best
    incr hung
}
puts "cts: $hung spare flops hung on core_clk leaves"

# Legalize the tree's buffers
detailed_placement

# Read the constraints again, now counting port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/fdu_flow.sdc
estimate_parasitics -placement
report_clock_skew

# Size the tree's buffers for power. Leaf and branch buffers step down
# wherever each clock's latest register arrival holds, and the dummy loads
# go, since smaller leaves delay the early branches instead.
source flow/clock_sizing.tcl
remove_clock_dummies
size_clock_leaves $clock_leaf_sizes $clock_sizing_guard
size_clock_branches $clock_root_buffer $clock_branch_buffer $clock_sizing_guard
size_clock_branches $clock_branch_buffer [lindex $clock_leaf_sizes 0] $clock_sizing_guard
report_clock_skew

# Useful skew for the SRAM read paths at 7.5 ns: capture registers off
# branch nets, SRAM clocks earlier within the skew budget, then late
# capture leaves where the read paths still lack the margin
source flow/clock_skew.tcl
move_capture_registers core_clk $clock_skew_margin $clock_fanout_limit
advance_macro_clocks core_clk $clock_skew_margin $clock_skew_budget $clock_skew_reach
delay_capture_leaves core_clk $clock_skew_margin [lindex $clock_buffers 0] $clock_skew_stages $clock_skew_stage_delay
detailed_placement
report_clock_skew

# Repair setup, then hold at both corners with a small margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_cells_allowed
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_dont_use $hold_cells_allowed

# Legalize the repair
set_placement_padding -instances [get_cells u_advance.*] -left $advance_padding -right $advance_padding
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(FLOW_DIR)/8_cts.odb
