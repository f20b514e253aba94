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

# Move the cells that the level lists onto other supply rails (flow/LEVEL_rail_moves.tcl)
# Each entry names a cell, an even number of rows, so that the cell keeps its orientation and takes
# both of its rails from the rows that it moves to, and the x in um of a free place in that row. Every
# other cell is locked while the moved cells are legalised, and the moved cells' nets are routed
# again, globally and in detail, with the markers' nets.
set moves_file $::env(FLOW_DIR)/$::env(LEVEL)_rail_moves.tcl
if {[file exists $moves_file]} {
    source $moves_file
    set_route_layers
    if {![grt::have_routes]} {
        error "Routing: the database has no global route guides"
    }
    route_globally -start_incremental
    set dbu [$block getDbUnitsPerMicron]
    set row [expr {round($row_height * $dbu)}]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set origins [dict create]
    foreach {name rows x_um} $rail_moves {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "Routing: rail move names $name, which is not in the database"
        }
        if {$rows % 2 != 0 || $rows == 0} {
            error "Routing: rail move of $name by $rows rows, not by a nonzero even number"
        }
        lassign [$inst getLocation] x y
        dict set origins $name [list $y [$inst getOrient]]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {round($x_um * $dbu)}] [expr {$y + $rows * $row}]
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    dict for {name origin} $origins {
        set inst [$block findInst $name]
        lassign $origin y orient
        set y1 [lindex [$inst getLocation] 1]
        if {abs($y1 - $y) < 2 * $row || [$inst getOrient] ne $orient} {
            error "Routing: $name was legalised onto the rails that it left"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
        puts [format "Routing: %s moved %+.2f um onto other rails, to x %.3f um" $name [expr {double($y1 - $y) / $dbu}] \
            [expr {double([lindex [$inst getLocation] 0]) / $dbu}]]
    }
    route_globally -end_incremental
    check_guard_layer
    puts "Routing: [dict size $origins] cells moved onto other rails, [dict size $nets] nets to route again"
}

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
