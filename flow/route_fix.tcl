# Repair of the router's last markers

source $::env(FLOW_DIR)/load.tcl
read_physical_views
set source_name $::env(FIX_SOURCE)
set marker_report $build_dir/$::env(FIX_REPORT)
set output_name $::env(FIX_OUTPUT)
read_db $build_dir/$source_name.odb
set block [ord::get_db_block]

# Collect the signal nets that the markers name
# Supply nets and hardened blocks also appear in a marker, and stay as they are.
if {![file exists $marker_report]} {
    error "Routing: no marker report $marker_report"
}
set nets [dict create]
set report [open $marker_report]
foreach name [regexp -all -inline {net:\S+} [read $report]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL"} {
        error "Routing: marker net [string range $name 4 end] is not in the database"
    }
    if {![$net isSpecial]} {
        dict set nets [$net getName] $net
    }
}
close $report
puts "Routing: [dict size $nets] nets named by the markers of $::env(FIX_REPORT)"

# Route those nets again
# The ECO's route of top run 17 left four shorts on one net, whose M6 ends reached 75 nm into a
# slice onto its supply pins, and 20 more iterations did not move them. In top run 21 two ECO rounds
# left seven markers on one net whose global route changed layer inside a slice, so where the level
# asks for it, the nets are routed again globally first, steered off the slices' edges.
if {[dict size $nets] > 0} {
    if {[info exists fix_global_route_inside_um]} {
        set_route_layers
        source $route_script
        if {![grt::have_routes]} {
            error "Routing: the database has no global route guides"
        }
        route_nets_again_off_slices [dict values $nets] $fix_global_route_inside_um
        check_guard_layer
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_detail_route_layers
    set drc_report $build_dir/${output_name}_drc.rpt
    set route_args {}
    if {[info exists detail_route_end_iteration]} {
        lappend route_args -droute_end_iter $detail_route_end_iteration
    }
    detailed_route {*}$route_args -output_drc $drc_report -verbose 1
    if {![design_is_routed]} {
        error "Routing: some nets are not routed"
    }
    set report [open $drc_report]
    set markers [llength [regexp -all -inline {violation type:} [read $report]]]
    close $report
    puts "Routing: $markers DRC markers left after routing them again"
}

write_checkpoint $output_name
