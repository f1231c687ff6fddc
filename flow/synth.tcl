# Aniseed synthesis

yosys -import

set out_dir $::env(SYNTH_OUT)
set ecp5_dir [file join [exec yosys-config --datdir] ecp5]

# Read the design
read_verilog -lib -specify +/ecp5/cells_sim.v
set list_options {}
foreach list $::env(RTL_LISTS) {
    lappend list_options -f $list
}
read_slang -DSYNTHESIS -v $ecp5_dir/cells_bb.v {*}$list_options --top aniseed_top

# Map to the device
synth_ecp5 -nowidelut -top aniseed_top -json $out_dir/aniseed_top.yosys.json

# Report
tee -q -o $out_dir/utilization.txt stat
