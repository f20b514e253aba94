# Timing ECO on the routed database

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/split.tcl
read_physical_views
set corners {SS FF}

# A round reads a routed database and its extraction and writes the repaired one. The first round
# starts from detailed routing, a second from the first's swapped database. A round routes every
# net again (ECO_REROUTE=all) or only the nets of the cells that it adds, resizes or moves, with
# those that the source's router left with markers (ECO_REROUTE=changed, ECO_MARKERS).
set source_name [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "7_route"}]
set spef_name [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : $source_name}]
set output_name [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "7_eco"}]
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "all"}]
if {$reroute ni {all changed}} {
    error "ECO: ECO_REROUTE is all or changed, not $reroute"
}
load_checkpoint $build_dir/$source_name.odb $corners
set block [ord::get_db_block]
set spef $build_dir/$spef_name.spef

# Constrain on the extracted wires
read_extracted_timing $corners $spef
set_dont_use $repair_dont_use_cells
report_corner_timing $corners $build_dir/${output_name}_before.rpt

# Pass the routed database on unchanged where the level asks for no repair
if {[info exists route_repair] && !$route_repair} {
    puts "ECO: no repair at this level, the routed database is passed on"
    write_checkpoint $output_name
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
# and routing every net again from the guides moved the slice's setup from +3.0 ps to -2.8 ps
# (slice run 9), so setup is repaired to a margin of 10 ps. With it, the same slice still ended at
# -13.8 ps (slice run 9, ECO 2): the margin does not carry through the reroute, and a second repair
# on the rerouted wires is still to be written.
set_route_layers
# Load the routed database's guides into the global router first: an incremental session on a
# detail-routed database starts with no routes, so the resizer's trees from them are empty, buffering
# is skipped, and setup repair stops with RSZ-0074 at a load beside its driver (slice run 8).
if {![grt::have_routes]} {
    error "ECO: the routed database has no global route guides"
}
route_globally -start_incremental

# Estimate the nets that the repair changes from their placement, where the level asks for it
# Without an estimate the resizer timed its new and changed nets on wire load models (EST-0027), so
# the first round of top run 17 repaired to +10.5 ps and its extraction read -190.4 ps. Estimates
# from the global routes stopped repair_design with RSZ-0074 on a second round (top run 17), whose
# loaded guides miss pins that the first round legalized. The estimate covers every net, so the
# extraction is read over it again for the nets that stay as routed. The slice keeps the repair of
# slice run 10, which its sign-off passed.
if {[info exists eco_estimate] && $eco_estimate} {
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Bring the level's port registers back to their clock target on the extracted wires
# Only the first round, on the detailed route, moves clock leaves: their nets then have no extracted
# wires, and reading the extraction again in a later round leaves them with parasitics of the old
# connections (STA-1651, top run 15).
set clock_nets {}
if {[info exists cts_script] && $source_name eq "7_route"} {
    source $cts_script
    set clock_nets [rebalance_port_tree [lindex $port_register_clocks 0] $port_delay_cell $port_early_ps]
    # A leaf that the rebalance moves is connected in the database, outside the resizer, and the next
    # buffer that the resizer inserted stopped on EST-0104 (top run 21, seven leaves moved), so the
    # estimate is made again before the extraction is read over it.
    if {[llength $clock_nets] > 0 && [info exists eco_estimate] && $eco_estimate} {
        estimate_parasitics -placement
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# In a later round, buffer the leaves of port registers that the first round's moves left late on
# the extracted wires (flow/cfr_top_cts.tcl, buffer_late_port_leaves)
if {[info exists cts_script] && $source_name ne "7_route" && [info exists port_late_buffer_cell]} {
    source $cts_script
    set buffered [buffer_late_port_leaves [lindex $port_register_clocks 0] $port_late_buffer_limit_ps \
        $port_late_buffer_cell $port_late_buffer_min_um]
    if {$buffered > 0 && [info exists eco_estimate] && $eco_estimate} {
        estimate_parasitics -placement
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    }
}

# Delay the clock of the units that the level names, on the extracted wires
if {[info exists cts_script] && [info exists delayed_units]} {
    source $cts_script
    foreach unit $delayed_units {
        delay_unit_clock {*}$unit $port_delay_cell $delay_step_ps
    }
    # Leaves that the rebalance moved have no wire on their new net yet, so their registers seem early:
    # in top run 21 the first round delayed them as well, and they came 58 ps late on the extraction.
    # Their early registers are delayed in the next round instead.
    if {[info exists port_early_limit_ps] && [llength $clock_nets] > 0} {
        puts "Clock: early port registers are left to the next round, since moved leaves have no wire yet"
    } elseif {[info exists port_early_limit_ps]} {
        delay_early_port_registers [lindex $port_register_clocks 0] $port_early_limit_ps $port_delay_cell $delay_step_ps
    }
}

# Nets that still have more than split_max_loads loads are split by place, as at placement
# (flow/split.tcl). In top run 20 a select of 150 loads on one buffer reached the route, and the
# repair below buffered it only along its length (-85.6 ps after two rounds).
if {[info exists split_max_loads]} {
    split_wide_nets $split_max_loads $split_buffer_cell
}

# Slew is repaired to 10% under the limit, since routing every net again from the guides left 18
# pins at FF up to 3% over it (slice run 9), where the repair had found one.
if {[info exists eco_repair_design] && $eco_repair_design} {
    repair_design -verbose -slew_margin 10
}

# Split the extracted nets that still break the slew limit
# The resizer buffers a net on its own estimate of the wire, so three nets of 159 to 219 um, two of
# them from channel repeaters on M3, kept up to 431 ps of slew through two rounds (top run 18). Each
# such net gets a buffer halfway between its driver and the loads over the limit.
if {[info exists eco_split_slew_um]} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set loads [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {[llength $pin] == 1 && [get_property $pin direction] eq "input"} {
                dict set loads [get_full_name [get_nets -of_objects $pin]] $name 1
            }
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    dict for {name pins} $loads {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [pin_centre [$driver getBBox]] x0 y0
        set xs {}
        set ys {}
        foreach pin [dict keys $pins] {
            lassign [pin_centre [[sta::sta_to_db_pin [get_pins $pin]] getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
        set x1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y1 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        if {abs($x1 - $x0) + abs($y1 - $y0) < $eco_split_slew_um * $dbu} {
            continue
        }
        insert_buffer -buffer_cell $channel_repeater_cell -load_pins [lmap pin [dict keys $pins] {get_pins $pin}] \
            -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
            -buffer_name slewbuf_$split -net_name slewnet_$split
        incr split
    }
    puts "ECO: $split extracted nets over the slew limit split halfway"
}
# Where setup repair still stops, the routed database goes on unchanged, and the log says so.
set setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 10.0}]
if {[catch {repair_setup $setup_margin} message]} {
    puts "ECO: setup repair stopped ($message), so the routed database goes on without the ECO"
    file copy -force $build_dir/$source_name.odb $build_dir/$output_name.odb
    puts "Wrote $build_dir/$output_name.odb, a copy of $build_dir/$source_name.odb"
    exit
}
set hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 5}]
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose
global_connect

# Report the repaired timing, which the round's extraction is compared with
report_corner_timing $corners $build_dir/${output_name}_repaired.rpt

# Count the added, resized or moved cells, and collect their nets
set changed 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getMaster] [$inst getLocation]]} {
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
}
foreach net $clock_nets {
    dict set changed_nets [$net getName] $net
}
puts "ECO: $changed cells added, resized or moved, on [dict size $changed_nets] nets"

# Add the nets that the source's router left with markers
if {[info exists ::env(ECO_MARKERS)]} {
    set marker_report $build_dir/$::env(ECO_MARKERS)
    if {![file exists $marker_report]} {
        error "ECO: no marker report $marker_report"
    }
    set report [open $marker_report]
    set marked 0
    foreach name [lsort -unique [regexp -all -inline {net:\S+} [read $report]]] {
        set net [$block findNet [string range $name 4 end]]
        if {$net eq "NULL"} {
            error "ECO: marker net [string range $name 4 end] is not in the database"
        }
        if {![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
            incr marked
        }
    }
    close $report
    puts "ECO: $marked nets with markers in $::env(ECO_MARKERS) are routed again too"
}
# Add the nets whose pins an earlier attempt of this round's router found without an access point
# The router computes access only for the pins of the nets that it is given; an untouched net that it
# takes up later near a marker stopped it on DRT-1231 (top run 21's second round, 42 minutes in). Its
# wire is taken up too on the next attempt, which repeats the same repair.
set noaccess_file $build_dir/${output_name}_noaccess.txt
if {[file exists $noaccess_file]} {
    set file [open $noaccess_file]
    set taken 0
    foreach name [split [string trim [read $file]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: net $name of $noaccess_file is not in the database"
        }
        dict set changed_nets $name $net
        incr taken
    }
    close $file
    puts "ECO: $taken nets whose pins had no access point in an earlier attempt are routed again too"
}
if {[info exists route_script]} {
    source $route_script
    slice_edge_blockages
}
route_globally -end_incremental -congestion_report_file $build_dir/${output_name}_congestion.rpt
check_guard_layer

# Take up every signal wire and route again from the guides
# Routing only the changed nets left 65 violations on slice run 8, where new wires met old ones at the
# routing windows' edges, and took 8 to 10 minutes an iteration without reducing them after the
# third. The first detailed route of that slice, from the guides, ended with none.
# A second round takes up only the wires of the changed cells' nets.
if {$reroute eq "all"} {
    set nets [$block getNets]
} else {
    set nets [dict values $changed_nets]
}
foreach net $nets {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_detail_route_layers
set route_args [list -output_drc $build_dir/${output_name}_drc.rpt -verbose 1]
if {[info exists detail_route_end_iteration]} {
    lappend route_args -droute_end_iter $detail_route_end_iteration
}
# A pin without an access point (DRT-1231) ends the attempt: its net is added to the list above,
# and the stage is run again (Makefile, run_eco).
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set router_log [utl::teeStringEnd]
if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $router_log]
    if {[llength $pins] == 0} {
        error "ECO: the detailed router stopped: $message"
    }
    set file [open $noaccess_file a]
    foreach {- pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "ECO: the router's pin $pin names no instance in the database"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "ECO: the router's pin $pin has no net in the database"
        }
        puts $file [[$iterm getNet] getName]
    }
    close $file
    error "ECO: the router found pins without an access point; their nets are listed in $noaccess_file for the next attempt"
}
if {![design_is_routed]} {
    error "ECO: some nets are not routed"
}
check_slvt_share $slvt_limit
report_design_area

write_checkpoint $output_name
