# Global placement and scan stitching

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl
set place_script $::env(FLOW_DIR)/$::env(LEVEL)_place.tcl
if {[file exists $place_script]} {
    source $place_script
}
read_physical_views
load_checkpoint $build_dir/3_pdn.odb SS
read_constraints
set_dont_use $repair_dont_use_cells

# Place
# Density sits a fixed share of the way from the least feasible one to full
set lowest [gpl::get_global_placement_uniform_density -pad_left 1 -pad_right 1]
set density [expr {$lowest + (1.0 - $lowest) * $place_density_margin + 0.01}]
puts [format "Placement: density %.3f, lowest feasible %.3f" $density $lowest]
set placement_args [list -density $density -pad_left 1 -pad_right 1]
if {$timing_driven_placement} {
    lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# Steer units into their windows, where the floorplan gives them
# Each unit's flops are mapped into its window in their placed order, set on free slots three rows
# apart so that none overlap, held there while the rest is placed again, and then released.
proc hold_in_window {prefix x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend flops $inst
        }
    }

    # Slots of the widest flop, every third row
    set width 0
    foreach inst $flops {
        set width [expr {max($width, [[$inst getMaster] getWidth])}]
    }
    set left [expr {round($x0 * $dbu)}]
    set bottom [expr {round($y0 * $dbu)}]
    set pitch_x [expr {$width + 4 * round($::site_width * $dbu)}]
    set pitch_y [expr {3 * round($::row_height * $dbu)}]
    set columns [expr {int((round($x1 * $dbu) - $left) / $pitch_x)}]
    set rows [expr {int((round($y1 * $dbu) - $bottom) / $pitch_y)}]
    if {$columns * $rows < [llength $flops]} {
        error "Placement: window of $prefix has $columns x $rows slots for [llength $flops] flops"
    }

    # Scale the placed spread onto the slot grid, then take the nearest free slot
    set xs {}
    set ys {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
    set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
    set taken [dict create]
    foreach inst $flops x $xs y $ys {
        set column [expr {int(double($x - $x_low) / $x_span * ($columns - 1) + 0.5)}]
        set row [expr {int(double($y - $y_low) / $y_span * ($rows - 1) + 0.5)}]
        for {set reach 0} {1} {incr reach} {
            set found 0
            for {set dr -$reach} {$dr <= $reach && !$found} {incr dr} {
                foreach dc [list [expr {$reach - abs($dr)}] [expr {abs($dr) - $reach}]] {
                    set r [expr {$row + $dr}]
                    set c [expr {$column + $dc}]
                    if {$r < 0 || $r >= $rows || $c < 0 || $c >= $columns || [dict exists $taken $r,$c]} {
                        continue
                    }
                    dict set taken $r,$c 1
                    $inst setLocation [expr {$left + $c * $pitch_x}] [expr {$bottom + $r * $pitch_y}]
                    $inst setPlacementStatus FIRM
                    set found 1
                    break
                }
            }
            if {$found} {
                break
            }
        }
    }
    puts "Placement: [llength $flops] flops of $prefix held in their window"
    return $flops
}

set windows [odb::dbStringProperty_find [ord::get_db_block] station_windows]
if {$windows ne "NULL"} {
    set held {}
    foreach window [$windows getValue] {
        lappend held {*}[hold_in_window {*}$window]
    }
    # The level can give this second pass flags of its own in place of the first pass's
    set window_args $placement_args
    if {[info exists window_placement_args]} {
        set window_args [list -density $density -pad_left 1 -pad_right 1 {*}$window_placement_args]
    }
    global_placement {*}$window_args
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Pull a station's logic into its window, where the level names the station
# The placer puts logic between two far stations where the wire is shortest for it alone, which for a
# compare feeding many registers in a window can be far outside the window: every path through it
# then runs out and back. The combinational cells that drive only the station's flops, directly or
# through each other, and stand far above or below its window are set inside its edge; detailed
# placement legalizes them there.
proc hold_cone_in_window {prefix x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            dict set flops [$inst getName] 1
        }
    }
    # Combinational fan-in of the flops, up to flops, blocks and ports
    set cone [dict create]
    set front [dict keys $flops]
    while {[llength $front] > 0} {
        set next {}
        foreach name $front {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    set inst [$driver getInst]
                    set master [$inst getMaster]
                    if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential]
                        || [dict exists $cone [$inst getName]] || [dict exists $flops [$inst getName]]} {
                        continue
                    }
                    dict set cone [$inst getName] $inst
                    lappend next [$inst getName]
                }
            }
        }
        set front $next
    }
    # Keep only the cells whose every load lies in the cone or is one of the flops
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name inst} $cone {
            set own 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} {
                    continue
                }
                if {[llength [$net getBTerms]] > 0} {
                    set own 0
                }
                foreach load [$net getITerms] {
                    set load_name [[$load getInst] getName]
                    if {[$load isInputSignal] && ![dict exists $cone $load_name] && ![dict exists $flops $load_name]} {
                        set own 0
                    }
                }
            }
            if {!$own} {
                dict unset cone $name
                set changed 1
            }
        }
    }
    # Set those more than the reach above or below the window inside it, over the half of the window
    # on their side, a row apart in the order of their distance, the nearest at the edge. Nearer
    # cells, and the spread across the spine and its channels, are the placer's: the centre's logic
    # does not fit in its window. Top runs 20 and 21 set all 443 a row inside the two edges. Spread
    # this way (top place 6, on the same placement), placement timing went from -29.2 to -1.5 ps and
    # the global route's TNS before repair from -30.3 to -10.5 ns. The first global route's overflow,
    # on the spine's vertical layers at the window's edges, stayed (1,290 against 1,307): it comes from
    # the centre's buses that leave the window, not from these cells.
    set edge [expr {round($::row_height * $dbu)}]
    set reach [expr {round($::cone_reach * $dbu)}]
    set bottom [expr {round($y0 * $dbu)}]
    set top [expr {round($y1 * $dbu)}]
    set rows [expr {max(1, ($top - $bottom) / 2 / $edge - 1)}]
    set below {}
    set above {}
    dict for {name inst} $cone {
        lassign [$inst getLocation] x y
        if {$y < $bottom - $reach} {
            lappend below [list $inst $y]
        } elseif {$y > $top + $reach} {
            lappend above [list $inst $y]
        }
    }
    set moved 0
    set distance 0.0
    set rank 0
    foreach item [lsort -integer -decreasing -index 1 $below] {
        lassign $item inst y
        set new_y [expr {$bottom + $edge * (1 + $rank % $rows)}]
        $inst setLocation [lindex [$inst getLocation] 0] $new_y
        set distance [expr {$distance + double(abs($new_y - $y)) / $dbu}]
        incr rank
    }
    incr moved $rank
    set rank 0
    foreach item [lsort -integer -increasing -index 1 $above] {
        lassign $item inst y
        set new_y [expr {$top - $edge * (1 + $rank % $rows) - [[$inst getMaster] getHeight]}]
        $inst setLocation [lindex [$inst getLocation] 0] $new_y
        set distance [expr {$distance + double(abs($new_y - $y)) / $dbu}]
        incr rank
    }
    incr moved $rank
    puts [format "Placement: %d of the %d cells that drive only %s moved into its window, %.0f um in all" \
        $moved [dict size $cone] $prefix $distance]
}

if {$windows ne "NULL" && [info exists cone_windows]} {
    foreach window [$windows getValue] {
        if {[lindex $window 0] in $cone_windows} {
            hold_cone_in_window {*}$window
        }
    }
}

# Set the level's own cells before the chains are stitched by location
if {[llength [info procs place_level_cells]] > 0} {
    place_level_cells
}

# Stitch the chains by location, then buffer the ports and the level's own nets
stitch_scan_chains $scan_chains $build_dir/scan_chains.txt
buffer_ports -buffer_cell $port_buffer_cell
if {[llength [info procs buffer_level_nets]] > 0} {
    buffer_level_nets
}

# Join new cells to the supplies
global_connect

write_checkpoint 4_global_place
