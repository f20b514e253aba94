# Abstract views of a placed or routed block

source $::env(FLOW_DIR)/load.tcl
read_physical_views
set source $build_dir/$::env(ABSTRACT_SOURCE).odb
set parasitics $build_dir/$::env(ABSTRACT_SOURCE).spef
set view $::env(VIEW)

if {$view eq "lef"} {
    read_db $source
    write_abstract_lef -bloat_occupied_layers $build_dir/$top_module.lef
    puts "Wrote $build_dir/$top_module.lef"
} else {
    # Load this corner alone, because with several corners loaded every view gets the slow clock-to-output
    load_checkpoint $source [list $view]
    if {[file exists $parasitics]} {
        read_spef $parasitics
    }

    # Read the constraints without their port drivers, since the model would count a driver into every arc
    # Stages from the clock tree on time the built tree, and the block's latency goes into the model.
    set ::clock_port_driver 0
    set ::clock_tree_built [expr {[scan $::env(ABSTRACT_SOURCE) %d] >= 6}]
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    read_constraints
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }

    # Time on extracted parasitics where the source has them
    # The SPEF is read again after the SDC, because a load set after the first read is timed wrongly until then.
    if {[file exists $parasitics]} {
        read_spef $parasitics
    } else {
        estimate_parasitics -placement
    }
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${top_module}_$view -cell_name $top_module $build_dir/${top_module}_$view.lib
    puts "Wrote $build_dir/${top_module}_$view.lib"
}
