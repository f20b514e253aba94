# Placement repair, legalization and timing

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/split.tcl
set place_script $::env(FLOW_DIR)/$::env(LEVEL)_place.tcl
if {[file exists $place_script]} {
    source $place_script
}
read_physical_views
load_checkpoint $build_dir/4_global_place.odb SS
read_constraints
free_test_inputs
set_dont_use $repair_dont_use_cells
estimate_parasitics -placement

# A level can cap the loads of a net, so that wide selects become a buffer per group of loads
if {[info exists split_max_loads]} {
    split_wide_nets $split_max_loads $split_buffer_cell
}

# Repair slew, capacitance and fanout
repair_design -verbose
global_connect

# Repair setup at SS on placement parasitics
estimate_parasitics -placement
repair_setup
global_connect

# Legalize
detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring
check_placement -verbose
if {[llength [info procs check_level_placement]] > 0} {
    check_level_placement
}

# Repair may swap cells to SLVT, which the specification caps
check_slvt_share $slvt_limit

# Rails must reach every cell once cells sit in rows
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Report timing at SS
estimate_parasitics -placement
set report_file $build_dir/5_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_file
report_checks -path_delay min -group_path_count 2 -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_tns -digits 1 >> $report_file
report_wns -digits 1 >> $report_file
report_design_area >> $report_file
report_cell_usage -file $build_dir/5_place_cells.rpt
report_tns -digits 1
report_wns -digits 1
report_design_area

write_checkpoint 5_place
save_layout_image $build_dir/5_place.png
