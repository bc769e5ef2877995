# Netlist for the reset crossing check
yosys -import
source flow/settings.tcl
set output $::env(RESET_NETLIST)

# Read libraries as black boxes
read_liberty -lib -overwrite $cell_lib_slow
foreach lib $macro_libs_slow {
    read_liberty -lib -overwrite $lib
}

# Read the RTL
read_slang --top $top -D SYNTHESIS --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $top
chformal -remove
delete t:\$print

# Keep the advance copies as synthesis does, and name each flop after its register
yosys proc
select -assert-any fdu_advance*/t:\$*dff*
setattr -set keep 1 fdu_advance*/t:\$*dff*
yosys rename -wire t:\$*dff*

# Flatten and map to generic gates and flops, with the macros and clock gates kept
synth -top $top -flatten -nofsm -noabc
opt_clean
select -assert-any t:RM_IHPSG13_*
tee -o [file rootname $output].stat.txt stat
write_json $output
