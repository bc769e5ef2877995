# Port limits of the timing models
source flow/settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)

# Cell and SRAM Liberty of the corner
set cell_lib_typical $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_libs_typical {}
foreach master $macro_masters {
    lappend macro_libs_typical $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
foreach lib [list [set cell_lib_$corner] {*}[set macro_libs_$corner]] {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $handoff_dir/fdu_$corner.spef
set_cmd_units -time ns -capacitance pF

# Read no constraints, so that every slew and load comes from the block
# alone: an input's limit is that of its load pins, and an output's room
# is its driver's limit less the wire and pins already on the net
set scratch $handoff_dir/work/limits_$corner.rpt
set table_path $handoff_dir/work/fdu_limits_$corner.txt
set table [open $table_path.tmp w]
puts $table "# port direction limit value_ns_or_pF pin driver_limit_pF net_load_pF"
set count 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set port [$bterm getName]
    set net [get_nets [[$bterm getNet] getName]]
    set direction [string tolower [$bterm getIoType]]

    # Take the least limit of the net's loads, or its driver's room
    if {$direction eq "input"} {
        report_check_types -net $net -max_slew -verbose -digits 5 > $scratch
    } else {
        report_check_types -net $net -max_capacitance -verbose -digits 5 > $scratch
    }
    set source [open $scratch]
    set text [read $source]
    close $source
    if {![regexp {Pin (\S+)} $text -> pin]} {
        error "handoff: no limit check on the net of $port at $corner"
    }
    if {$direction eq "input"} {
        if {![regexp {max slew\s+([0-9.]+)} $text -> limit]} {
            error "handoff: unreadable slew check on $port at $corner"
        }
        puts $table "$port input max_transition $limit $pin - -"
    } else {
        if {![regexp {max capacitance\s+([0-9.]+)\s+capacitance\s+([0-9.]+)} $text -> limit load]} {
            error "handoff: unreadable capacitance check on $port at $corner"
        }
        set room [format %.5f [expr {$limit - $load}]]
        if {$room <= 0} {
            error "handoff: the driver of $port has no capacitance left at $corner"
        }
        puts $table "$port output max_capacitance $room $pin $limit $load"
    }
    incr count
}
close $table
file rename -force $table_path.tmp $table_path
puts "handoff: limits of $count ports at $corner in $table_path"
