# Clock sizing trial on a built tree
source flow/open.tcl
estimate_parasitics -placement
source flow/clock_sizing.tcl

# Apply the steps that STEPS names, in the flow's order
if {"dummies" in $::env(STEPS)} {
    remove_clock_dummies
}
if {"leaves" in $::env(STEPS)} {
    size_clock_leaves $clock_leaf_sizes $clock_sizing_guard
}
if {"branches" in $::env(STEPS)} {
    size_clock_branches $clock_root_buffer $clock_branch_buffer $clock_sizing_guard
}
if {"small" in $::env(STEPS)} {
    size_clock_branches $clock_branch_buffer [lindex $clock_leaf_sizes 0] $clock_sizing_guard
}
write_db $::env(OUTPUT_DB)
