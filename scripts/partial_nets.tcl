# Pins of the nets that extraction reads as partly unrouted, one a line
# in PARTIAL_OUT, from the database INPUT_DB. Run in a session of its own:
# extraction changes the database that it reads.
source flow/open.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(PARTIAL_OUT).spef
read_spef $::env(PARTIAL_OUT).spef
file delete $::env(PARTIAL_OUT).spef
report_parasitic_annotation -report_unannotated > $::env(PARTIAL_OUT).report
set pins {}
set counted 0
set in_partial 0
foreach line [split [exec cat $::env(PARTIAL_OUT).report] "\n"] {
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
        lappend pins $pin_name
    }
}
if {!$counted} {
    error "partial_nets: no count of partially unannotated drivers in the annotation report"
}
set out [open $::env(PARTIAL_OUT) w]
foreach pin $pins {
    puts $out $pin
}
close $out
puts "partial_nets: [llength $pins] pins on partly unrouted nets"
