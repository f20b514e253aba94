# Resolved constraints of one mode

source $::env(FLOW_DIR)/load.tcl
set sdc_file $::env(HANDOFF_SDC)

# Take the slice's timing models from the slice build that is handed off
if {[info exists ::env(BLOCK_DIR)]} {
    set block_dir $::env(BLOCK_DIR)
}

# Load the final layout at both corners
set corners {SS FF}
load_checkpoint $build_dir/8_final.odb $corners

# Read the mode's SDC on the extracted wires, as the final stage does
# The SDC picks the register nearest the mean clock arrival while it is read, so the tree is timed
# on the final SPEF by then and the reference pins are the final stage's.
foreach corner $corners {
    read_spef -corner $corner $build_dir/8_final.spef
}
set ::clock_tree_built 1
read_constraints
if {$::unmatched_constraints > 0} {
    error "Hand-off SDC: $::unmatched_constraints lines of $::env(SDC_FILES) match nothing"
}
set_propagated_clock [all_clocks]

# Write every value as read
write_sdc -no_timestamp $sdc_file
puts "Wrote $sdc_file"
