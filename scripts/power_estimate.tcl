# Power estimate before routing
source flow/settings.tcl
set_thread_count $::env(THREADS)

# Read the typical corner, placement parasitics and a sign-off activity file
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc constraints/fdu_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
namespace eval ::so {}
source $::env(ACTIVITY)

# Report power and the clock drivers by master
report_power
set drivers [dict create]
foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] eq "CLOCK" && $driver ne "NULL"} {
        dict incr drivers [[[$driver getInst] getMaster] getName]
    }
}
puts "power estimate: clock drivers $drivers"
