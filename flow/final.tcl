# Final views
source flow/open.tcl
set flow_dir $::env(FLOW_DIR)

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
