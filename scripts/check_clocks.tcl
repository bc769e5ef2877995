# Clock insertion and skew check
set mode $::env(MODE)
set corner $::env(CORNERS)
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT_NS)] ? $::env(CLOCK_INSERTION_LIMIT_NS) : 2.7}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT_NS)] ? $::env(CLOCK_SKEW_LIMIT_NS) : 0.6}]

# Require the corner's extracted parasitics
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
if {$spef_file eq "" || ![file isfile $spef_file] || [file size $spef_file] == 0} {
    puts "clocks: FAIL $mode $corner no parasitics in \"$spef_file\""
    exit 1
}

# Open the final database and read the parasitics after the constraints' loads
source flow/open.tcl
read_spef $spef_file
puts "clocks: $mode at $corner, parasitics from $spef_file"
set block [ord::get_db_block]

# Clock pins of the macros, which the registers' list may also hold
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match *_CLK [[$iterm getMTerm] getName]]} {
            lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
puts "clocks: $mode at $corner, [llength $macro_pins] macro clock pins"

# Late rise arrival at every register and macro clock pin that the clock reaches
set report [open $::env(FLOW_DIR)/reports/clocks_${mode}_$corner.txt w]
puts $report "# mode corner clock sinks macro_pins insertion_ns earliest_ns skew_ns macro_lead_ns parasitics"
set failures {}
foreach clock {core_clk out_clk} {
    set pins [concat [all_registers -clock $clock -clock_pins] $macro_pins]
    set seen {}
    set arrivals {}
    set macro_arrivals {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set reaching {}
        foreach found [get_property $pin clocks] {
            lappend reaching [get_full_name $found]
        }
        if {[dict exists $seen $name] || $reaching ne [list $clock]} {
            continue
        }
        dict set seen $name 1
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            lappend failures "$clock reaches $name with no arrival"
            continue
        }
        if {$pin in $macro_pins} {
            lappend macro_arrivals $arrival
        } else {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        lappend failures "$clock reaches no register"
        continue
    }
    set all [concat $arrivals $macro_arrivals]
    set latest [tcl::mathfunc::max {*}$all]
    set earliest [tcl::mathfunc::min {*}$all]
    set skew [expr {$latest - $earliest}]
    set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set lead [expr {[llength $macro_arrivals] ? $register_mean - [tcl::mathfunc::min {*}$macro_arrivals] : 0.0}]
    set line [format "%s %s %s %d %d %.3f %.3f %.3f %.3f %s" $mode $corner $clock [llength $arrivals] [llength $macro_arrivals] $latest $earliest $skew $lead $spef_file]
    puts $report $line
    puts "clocks: $line"
    if {$latest > $insertion_limit} {
        lappend failures [format "%s insertion %.3f ns over %.3f ns" $clock $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.3f ns over %.3f ns" $clock $skew $skew_limit]
    }
}
close $report

# Fail on any clock over its limits
foreach words $failures {
    puts "clocks: FAIL $mode $corner $words"
}
if {[llength $failures]} {
    exit 1
}
puts "clocks: PASS $mode $corner, insertion within $insertion_limit ns, skew within $skew_limit ns"
