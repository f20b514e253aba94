# Global routing and timing on its parasitics

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/reports.tcl
read_physical_views
set corners {SS FF}
load_checkpoint $build_dir/6_cts.odb $corners
set ::clock_tree_built 1
read_constraints
free_test_inputs
set_propagated_clock [all_clocks]
enable_signoff_checks
set_dont_use $repair_dont_use_cells

# Layers and capacity
set_route_layers
if {[info exists route_script]} {
    source $route_script
    slice_edge_blockages
}

# Route
set congestion_report $build_dir/7_global_route_congestion.rpt
pin_access
route_globally -congestion_report_file $congestion_report -verbose
check_guard_layer
if {[info exists detour_ratio]} {
    reroute_detours $detour_ratio $detour_extra_um
    check_guard_layer
}
estimate_parasitics -global_routing
report_corner_timing $corners $build_dir/7_global_route_timing.rpt

# Repair what the routed wires broke, then legalize and route the changed nets again
set repair [expr {![info exists route_repair] || $route_repair}]
if {!$repair} {
    puts "Timing: no repair after global routing at this level"
}
if {$repair && ([sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0)} {
    repair_design -verbose
    repair_setup
    repair_timing -hold -hold_margin 8 -verbose
    # Route every net again after repair unless the level asks for the incremental route. The
    # slice's incremental route after repair stopped on congestion (GRT-0116) on the RTL of
    # commit 504f4d3, where its first route had cleared all overflow in two extra iterations.
    set full_route [expr {![info exists full_route_after_repair] || $full_route_after_repair}]
    if {!$full_route} {
        route_globally -start_incremental
    }
    detailed_placement -max_displacement $detail_max_displacement
    check_placement -verbose
    global_connect
    if {$full_route} {
        route_globally -congestion_report_file $congestion_report -verbose
        if {[info exists detour_ratio]} {
            reroute_detours $detour_ratio $detour_extra_um
        }
    } else {
        route_globally -end_incremental -congestion_report_file $congestion_report
    }
    check_guard_layer
    check_slvt_share $slvt_limit
    estimate_parasitics -global_routing
    report_corner_timing $corners $build_dir/7_global_route_timing.rpt
}

# The router writes its congestion report only where it leaves overflow
if {[file exists $congestion_report]} {
    puts "Routing: overflow left, see $congestion_report"
} else {
    puts "Routing: no overflow"
}

# Report
# Antennas are not repaired, because the ASAP7 technology LEF has no antenna rules and the kit
# has no diode cell. The routed nets are checked after detailed routing.
report_design_area

write_checkpoint 7_global_route
