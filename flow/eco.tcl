# Timing ECO on the routed database

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/reports.tcl
read_physical_views
set corners {SS FF}
load_checkpoint $build_dir/7_route.odb $corners
set block [ord::get_db_block]
set spef $build_dir/7_route.spef

# Constrain on the extracted wires
# The SPEF is read again after the SDC, because a load set after the first read is timed wrongly until then.
foreach corner $corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints
free_test_inputs
set_propagated_clock [all_clocks]
enable_signoff_checks
foreach corner $corners {
    read_spef -corner $corner $spef
}
set_dont_use $repair_dont_use_cells
report_corner_timing $corners $build_dir/7_eco_before.rpt

# Pass the routed database on unchanged where the level asks for no repair
if {[info exists route_repair] && !$route_repair} {
    puts "ECO: no repair at this level, the routed database is passed on"
    write_checkpoint 7_eco
    exit
}

# Note every instance and its place, to find what the repair adds or moves
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# Repair on the extracted wires
# Setup is protected, so hold endpoints whose fix would cost setup stay in the report.
# The sign-off's extraction read setup up to 0.1 ps worse than this one on the slice (slice run 7),
# so setup is repaired to a margin of a few picoseconds.
set_route_layers
# Load the routed database's guides into the global router first: an incremental session on a
# detail-routed database starts with no routes, so the resizer's trees from them are empty, buffering
# is skipped, and setup repair stops with RSZ-0074 at a load beside its driver (slice run 8).
if {![grt::have_routes]} {
    error "ECO: the routed database has no global route guides"
}
global_route -start_incremental

# Bring the level's port registers back to their clock target on the extracted wires
set nets_to_route {}
if {[info exists cts_script]} {
    source $cts_script
    set nets_to_route [rebalance_port_tree [lindex $port_register_clocks 0] $port_delay_cell $port_early_ps]
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
if {[info exists eco_repair_design] && $eco_repair_design} {
    repair_design -verbose
}
# Where setup repair still stops, the routed database goes on unchanged, and the log says so.
if {[catch {repair_setup 3.0} message]} {
    puts "ECO: setup repair stopped ($message), so the routed database goes on without the ECO"
    file copy -force $build_dir/7_route.odb $build_dir/7_eco.odb
    puts "Wrote $build_dir/7_eco.odb, a copy of $build_dir/7_route.odb"
    exit
}
repair_timing -hold -hold_margin 5 -verbose
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose
global_connect

# Reroute the nets of every added, resized or moved cell
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}
# Route again the nets of the routed database's violations, with the level's blockages in place
if {[info exists route_script]} {
    source $route_script
    slice_edge_blockages
    foreach name [nets_in_violations $build_dir/7_route_drc.rpt] {
        lappend nets_to_route [$block findNet $name]
        puts "ECO: $name routed again"
    }
}
foreach net $nets_to_route {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: $changed cells added, resized or moved"
global_route -end_incremental -congestion_report_file $build_dir/7_eco_congestion.rpt
check_guard_layer
set_detail_route_layers

# Route the changed nets
# The router stops (DRT-1231) on a pin whose old wire reaches it only in a routing window that holds
# none of its access points. That pin's net loses its wire and the route starts again.
set drc_report $build_dir/7_eco_drc.rpt
set route_attempts 0
# Iterations past the eighth changed nothing on slice run 8, so each route stops there.
set route_args [list -output_drc $drc_report -droute_end_iter 8 -verbose 1]
while {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    if {[incr route_attempts] > 10 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
        error $message
    }
    set net [[$block findITerm $pin_name] getNet]
    odb::dbWire_destroy [$net getWire]
    puts "ECO: [$net getName] routed again, because the router found no access to $pin_name"
}

# Route the nets of the router's last violations again
# New wires can clash with old ones at the routing windows' edges, which the router does not move
# (65 violations left on slice run 8). The wires of every net in a violation are taken up.
for {set round 1} {$round <= 2} {incr round} {
    set stream [open $drc_report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
    close $stream
    if {[llength $names] == 0} {
        break
    }
    set count 0
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "ECO: round $round, $count nets of the router's violations routed again"
    detailed_route {*}$route_args
}
if {![design_is_routed]} {
    error "ECO: some nets are not routed"
}
check_slvt_share $slvt_limit
report_design_area

write_checkpoint 7_eco
