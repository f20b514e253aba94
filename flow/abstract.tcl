# Abstract views of a placed block

source $::env(FLOW_DIR)/load.tcl
read_physical_views
set source $build_dir/$::env(ABSTRACT_SOURCE).odb
set view $::env(VIEW)

if {$view eq "lef"} {
    read_db $source
    write_abstract_lef -bloat_occupied_layers $build_dir/$top_module.lef
    puts "Wrote $build_dir/$top_module.lef"
} else {
    # Load this corner alone, because with several corners loaded every view gets the slow clock-to-output
    load_checkpoint $source [list $view]

    # Leave the clock ports undriven, since the model would count their driver into every arc
    set ::clock_port_driver 0
    read_constraints
    estimate_parasitics -placement
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${top_module}_$view -cell_name $top_module $build_dir/${top_module}_$view.lib
    puts "Wrote $build_dir/${top_module}_$view.lib"
}
