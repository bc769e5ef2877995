# Connectivity of the final database for the power breakdown
# (scripts/power_breakdown.py): one line a connected pin of each
# instance, fillers and unconnected cells aside, and the type of each net.
#   INPUT_DB   the database to read
#   OUTPUT     the file to write
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set out [open $::env(OUTPUT) w]
puts $out "# instance\tmaster\tpin\tdirection\tnet\tnet_type"
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set direction [expr {[$iterm isOutputSignal] ? "out" : ([$iterm isInputSignal] ? "in" : "other")}]
        puts $out [join [list [string map {\\ {}} [$inst getName]] [$master getName] [[$iterm getMTerm] getName] $direction [string map {\\ {}} [$net getName]] [$net getSigType]] \t]
    }
    incr count
}
close $out
puts "power netlist: $count instances"
