# Hand-off views
source flow/settings.tcl
set_thread_count $::env(THREADS)
set step $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# Typical views, which the flow itself never loads
set typical_corner typ_1p20V_25C
set cell_lib_typical $platform_dir/lib/sg13g2_stdcell_$typical_corner.lib
set macro_libs_typical {}
foreach master $macro_masters {
    lappend macro_libs_typical $sram_dir/lib/${master}_$typical_corner.lib
}

# Parasitics: the platform's extraction rules, which the flow's reports
# and the block's sign-off extract with, and capacitance 12% above
# nominal at the slow corner and 12% below at the fast one, as sign-off
# takes them. The kit's own corner rules for LibreLane give two to three
# times the platform's capacitance on this layout, so they are not used.
set capacitance_scale_slow 1.12
set capacitance_scale_typical 1.0
set capacitance_scale_fast 0.88

# Read the cell and macro Liberty of one corner
proc read_corner_libraries {corner {named 0}} {
    foreach lib [list [set ::cell_lib_$corner] {*}[set ::macro_libs_$corner]] {
        if {$named} {
            read_liberty -corner $corner $lib
        } else {
            read_liberty $lib
        }
    }
}

switch $step {
    layout {
        read_corner_libraries slow
        read_db $::env(INPUT_DB)

        # Abstract with every used layer blocked over the whole block, which
        # the antenna step completes into fdu.lef
        puts "handoff: abstract LEF"
        file mkdir $handoff_dir/work
        write_abstract_lef -bloat_occupied_layers $handoff_dir/work/fdu_abstract.lef

        # Netlists for simulation and timing, and with supplies for LVS
        puts "handoff: netlists"
        write_verilog $handoff_dir/fdu.v
        write_verilog -include_pwr_gnd $handoff_dir/fdu_pg.v
    }

    parasitics {
        set corner $::env(CORNER)
        read_db $::env(INPUT_DB)

        # Extract the routed wires and scale their capacitance to the corner
        set scale [set capacitance_scale_$corner]
        puts "handoff: extraction at $corner, capacitance scaled by $scale"
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
        write_spef $handoff_dir/fdu_$corner.spef

        # Fail where extraction found no wires, since write_spef then only informs
        if {![file exists $handoff_dir/fdu_$corner.spef] || [file size $handoff_dir/fdu_$corner.spef] == 0} {
            error "handoff: no parasitics extracted at $corner"
        }

        # Replace the date of writing with a fixed one, because the date alone
        # would make every rebuild's parasitics differ from the last
        set spef_file $handoff_dir/fdu_$corner.spef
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
            error "handoff: no *DATE line in the header of $spef_file"
        }
        fcopy $source $target
        close $source
        close $target
        file rename -force $spef_file.tmp $spef_file
    }

    constraints {
        set mode $::env(MODE)
        set corners {slow typical fast}
        define_corners {*}$corners
        foreach corner $corners {
            read_corner_libraries $corner 1
        }
        read_db $::env(INPUT_DB)
        foreach corner $corners {
            read_spef -corner $corner $handoff_dir/fdu_$corner.spef
        }

        # Resolve the mode's constraints on the built tree. With all three
        # corners loaded, each port budget refers to the register nearest
        # the mean clock arrival at every corner.
        puts "handoff: $mode constraints"
        set ::clock_tree_built 1
        read_sdc constraints/fdu_$mode.sdc
        write_sdc -no_timestamp $handoff_dir/fdu_$mode.sdc

        # Drop the driving cells from the resolved constraints, because
        # write_timing_model counts the drive of the clock port into every arc
        set model_sdc $handoff_dir/work/fdu_${mode}_model.sdc
        file mkdir [file dirname $model_sdc]
        set source [open $handoff_dir/fdu_$mode.sdc]
        set target [open $model_sdc w]
        set dropped 0
        foreach line [split [read $source] "\n"] {
            if {[string match "set_driving_cell *" $line]} {
                if {[string index $line end] eq "\\"} {
                    error "handoff: a set_driving_cell in fdu_$mode.sdc runs over several lines"
                }
                incr dropped
                continue
            }
            puts $target $line
        }
        close $source
        close $target
        puts "handoff: $mode constraints for the timing models, without $dropped driving cells"

        # Report the worst slack over the three corners, with the parasitics
        # read again because a load set after them is timed wrongly until then
        foreach corner $corners {
            read_spef -corner $corner $handoff_dir/fdu_$corner.spef
        }
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
    }

    model {
        set corner $::env(CORNER)
        set mode $::env(MODE)
        read_corner_libraries $corner
        read_db $::env(INPUT_DB)
        read_spef $handoff_dir/fdu_$corner.spef

        # Resolved constraints without driving cells, then the parasitics
        # again, since a load set after them is timed wrongly until then
        read_sdc $handoff_dir/work/fdu_${mode}_model.sdc
        read_spef $handoff_dir/fdu_$corner.spef

        # Write the model of this corner alone
        puts "handoff: $mode timing model at $corner"
        write_timing_model -library_name fdu_${mode}_$corner -cell_name fdu $handoff_dir/work/fdu_${mode}_${corner}_raw.lib
    }

    default {
        error "handoff: unknown step $step"
    }
}
