# Trial top with the block as a macro
source flow/settings.tcl
set_thread_count $::env(THREADS)
set handoff_dir $::env(HANDOFF_DIR)
set model $::env(TRIAL_MODEL)
set constraints $::env(TRIAL_SDC)
set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir

# Read the technology, the cells and the block's abstract and model
read_lef $tech_lef
read_lef $cell_lef
read_lef $handoff_dir/fdu.lef
read_liberty $cell_lib_slow
read_liberty $model
puts "trial: model $model"
puts "trial: constraints $constraints"

# Write a top that takes every block port to a top port of the same name
set master [[ord::get_db] findMaster fdu]
set buses {}
set connections {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend connections ".$name\($name\)"
        continue
    }
    set base [regsub {\[\d+\]$} $name ""]
    if {![dict exists $buses $base]} {
        dict set buses $base [list [string tolower [$mterm getIoType]] {}]
        lappend connections ".$base\($base\)"
    }
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
        dict set buses $base [list [lindex [dict get $buses $base] 0] [concat [lindex [dict get $buses $base] 1] $bit]]
    }
}
set netlist [open $trial_dir/fdu_trial.v w]
puts $netlist "module fdu_trial ([join [dict keys $buses] {, }]);"
dict for {base entry} $buses {
    lassign $entry direction bits
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $netlist "  $direction $range$base;"
}
puts $netlist "  supply1 VDD;"
puts $netlist "  supply0 VSS;"
puts $netlist "  fdu u_fdu ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $trial_dir/fdu_trial.v
link_design fdu_trial

# Floorplan 400 um larger than the block on each side, block fixed in the middle
set block [ord::get_db_block]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set margin 400.0
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 20 20 [expr {$width + 2 * $margin - 20}] [expr {$height + 2 * $margin - 20}]] -site $site
set instance [$block findInst u_fdu]
$instance setLocation [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
$instance setPlacementStatus FIRM
puts "trial: u_fdu fixed at $margin um, $width x $height um"

# Apply the block's constraints at the top, without the reference pins inside the block
set source [open $constraints]
set text [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} [read $source] ""]
close $source
set sdc [open $trial_dir/fdu_trial.sdc w]
puts $sdc [regsub -all {current_design fdu\n} $text "current_design fdu_trial\n"]
close $sdc
read_sdc $trial_dir/fdu_trial.sdc

# Count what the timer finds wrong
set findings 0

# Supply pins must be supplies to the timer
foreach iterm [$instance getITerms] {
    set name [[$iterm getMTerm] getName]
    set lib_pin [get_lib_pins -quiet [get_name [get_libs fdu_*]]/fdu/$name]
    set supply [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]

    # A pg_pin is no timing pin of the cell, so a supply must not appear among them
    if {$supply && $lib_pin ne ""} {
        puts "trial: FAIL supply pin $name is a signal [get_property $lib_pin direction] of the model, with no constraint"
        incr findings
    } elseif {$supply} {
        puts "trial: supply pin $name is a supply of the model, no timing pin"
    } elseif {$lib_pin eq ""} {
        puts "trial: FAIL pin $name of the LEF is not in the model"
        incr findings
    }
}

# Check the setup for unconstrained endpoints, loops and clocks
check_setup -verbose > $trial_dir/check_setup.rpt
set source [open $trial_dir/check_setup.rpt]
set lines [split [string trim [read $source]] "\n"]
close $source
# Accept the two resets alone, because the block's constraints time them by a
# maximum delay from the port and give them no input delay
set expected {
    {Warning: There are 2 input ports missing set_input_delay.} {  core_rst_n} {  out_rst_n}
    {Warning: There are 2 unconstrained endpoints.} {  u_fdu/core_rst_n} {  u_fdu/out_rst_n}
}
foreach line $lines {
    if {$line in $expected} {
        puts "trial: check_setup, expected for the resets: $line"
    } elseif {$line ne ""} {
        puts "trial: FAIL check_setup: $line"
        incr findings
    }
}
puts "trial: check_setup [llength [lsearch -all -not $lines {}]] lines"

# Read the limits at the block's ports
report_check_types -net [get_nets elem_valid] -max_slew -verbose -digits 4
report_check_types -net [get_nets beam_valid] -max_capacitance -verbose -digits 4
report_check_types -max_slew -max_capacitance -violators -digits 4

# Report the worst slacks and paths through block ports
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -to u_fdu/elem_valid -path_delay max -format full_clock_expanded -digits 3
report_checks -through u_fdu/beam_valid -path_delay max -digits 3

if {$findings} {
    error "trial: $findings unexpected findings"
}
puts "trial: PASS, no unconstrained supply pin and no check_setup finding"
