# Port timing of the block or of its model
source flow/settings.tcl
set_thread_count $::env(THREADS)
set side $::env(SIDE)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)

# Corner views, with the typical ones that the flow never loads
set cell_lib_typical $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_libs_typical {}
foreach master $macro_masters {
    lappend macro_libs_typical $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_lef $tech_lef
read_lef $cell_lef
read_liberty [set cell_lib_$corner]

# Block: the hand-off netlist with the corner's SRAM views and parasitics
if {$side eq "netlist"} {
    foreach lef $macro_lefs {
        read_lef $lef
    }
    foreach lib [set macro_libs_$corner] {
        read_liberty $lib
    }
    read_verilog $handoff_dir/fdu.v
    link_design fdu
    read_spef $handoff_dir/fdu_$corner.spef
} elseif {$side eq "model"} {
    read_lef $handoff_dir/fdu.lef
    read_liberty $::env(MODEL_LIBERTY)
    read_verilog $::env(WRAPPER)
    link_design fdu_model_top
} else {
    error "accuracy: unknown side $side"
}

# Constraints, then the parasitics again, since a load set after them is
# timed wrongly until then
read_sdc $::env(SDC_FILE)
if {$side eq "netlist"} {
    read_spef $handoff_dir/fdu_$corner.spef
}

# Write each port's worst slacks over clocked ends, the ends without a
# clock apart, and each clock's latency, for one pass
proc report_pass {report pass} {
    puts "accuracy: $::side $pass pass"
    foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
        foreach port $ports {
            set name [get_full_name $port]
            if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
                puts $report "port $pass $name $direction constant constant"
                continue
            }
            set slacks {}
            foreach path_delay {max min} {
                if {$direction eq "input"} {
                    set ends [find_timing_paths -from $port -path_delay $path_delay -group_path_count 1]
                } else {
                    set ends [find_timing_paths -to $port -path_delay $path_delay -group_path_count 1]
                }
                set worst none
                foreach end $ends {
                    set slack [get_property $end slack]
                    if {[get_property $end endpoint_clock] eq "NULL"} {
                        puts $report "unclocked $pass $name $path_delay [get_full_name [get_property $end endpoint]] $slack"
                    } elseif {$worst eq "none" || $slack < $worst} {
                        set worst $slack
                    }
                }
                lappend slacks $worst
            }
            puts $report "port $pass $name $direction [join $slacks]"
        }
    }
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        if {$::side eq "netlist"} {
            set pin [get_ports $name]
        } else {
            set pin [get_pins u_model/$name]
        }
        puts $report "slew $pass $name [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
        puts $report "begin latency $pass $name"
        sta::redirect_string_begin
        report_clock_latency -clock $clock -digits 4
        puts $report [string trimright [sta::redirect_string_end]]
        puts $report "end latency $pass $name"
    }
}

set report [open $::env(REPORT).partial w]

# Time as the constraints stand, derates included
report_pass $report derated

# Time again without derates, as the model was written
unset_timing_derate
report_pass $report nominal

close $report
file rename -force $::env(REPORT).partial $::env(REPORT)
puts "accuracy: $side report $::env(REPORT)"
