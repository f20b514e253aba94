# Clock tree and timing repair

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/reports.tcl
read_physical_views
set corners {SS FF}
load_checkpoint $build_dir/5_place.odb $corners
read_constraints
set_dont_use $repair_dont_use_cells
set block [ord::get_db_block]

# Level procedures that shape the tree
if {[info exists cts_script]} {
    source $cts_script
    cts_before
}

# Take the SRAM clock pins off their nets
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the flops,
# so they join the register tree once it is built.
set clock_nets [dict create]
set registers [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set clock_nets [$iterm getNet] 1
    if {![[[$iterm getInst] getMaster] isBlock]} {
        dict set registers [$iterm getInst] 1
    }
}
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [dict exists $clock_nets $net]} {
            lappend sram_clock_pins [list $iterm $net]
            $iterm disconnect
        }
    }
}
puts "Clock: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# Build the tree in the first Vt
# Clock wires are modelled on M5, which has about 19 ohm/um against the platform's 51 for clocks.
set clock_vt $vt_suffix([lindex $vt_list 0])
set clock_buffers [lmap size {4 8 12f} {string cat BUFx${size}_ASAP7_75t_ $clock_vt}]
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -sink_clustering_enable -repair_clock_nets
if {[info exists cts_script]} {
    cts_after
}

# Find the nets of a tree that drive registers, below its root net
proc register_leaf_nets {root registers} {
    set leaves {}
    set pending [list $root]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $registers $inst]} {
                set drives_register 1
                continue
            }
            set inputs 0
            set output ""
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    incr inputs
                } elseif {[$pin isOutputSignal]} {
                    set output [$pin getNet]
                }
            }
            if {$inputs == 1 && $output ne "" && $output ne "NULL"} {
                lappend pending $output
            }
        }
        if {$drives_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Give each SRAM a buffer of its own beside the nearest leaf of its clock's register tree
# The buffer hangs from the same net as that leaf, so the SRAM is clocked with its flops, while
# the SRAM's 25 fF for each clock pin stays off the register leaves, whose clock slew it would spoil.
set strong_buffer [[ord::get_db] findMaster [lindex $clock_buffers end]]
set sram_nets [dict create]
foreach entry $sram_clock_pins {
    lassign $entry iterm root
    set key [list [$iterm getInst] $root]
    if {![dict exists $sram_nets $key]} {
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set leaf ""
        set best_distance 0
        foreach net [register_leaf_nets $root $registers] {
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    lassign [[$candidate getInst] getLocation] x y
                    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                    if {$leaf eq "" || $distance < $best_distance} {
                        set leaf [$candidate getInst]
                        set best_distance $distance
                    }
                }
            }
        }
        if {$leaf eq ""} {
            error "Clock: no register leaf below [$root getName] for [[$iterm getInst] getName]"
        }

        # Place the new buffer on the leaf's spot, to be legalized below
        set index [dict size $sram_nets]
        set buffer [odb::dbInst_create $block $strong_buffer clkbuf_sram_$index]
        $buffer setLocation {*}[$leaf getLocation]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_sram_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        dict set sram_nets $key $net
        puts [format "Clock: %s beside %s, %.1f um from %s" [$buffer getName] [$leaf getName] \
            [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] [[$iterm getInst] getName]]
    }
    $iterm connect [dict get $sram_nets $key]
}

# Legalize the tree buffers
detailed_placement -max_displacement $detail_max_displacement
global_connect

# Constrain again on the built tree
# The port budgets now count from the registers' mean clock arrival, so the SDC is read once more.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
free_test_inputs
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
enable_signoff_checks
estimate_parasitics -placement
report_clock_skew -digits 1
if {[info exists cts_script]} {
    buffer_block_clock_pins [lindex $clock_buffers end] $block_clock_pins
    foreach port $balanced_clock_ports {
        balance_clock_groups $port $port_delay_cell $port_early_ps
    }
    report_clock_skew -digits 1
}

# Repair setup, then hold with a small margin at both corners
repair_setup
repair_timing -hold -hold_margin 8 -verbose

# Legalize the repair
detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring
check_placement -verbose
global_connect
check_slvt_share $slvt_limit

# Report
estimate_parasitics -placement
report_corner_timing $corners $build_dir/6_cts_timing.rpt
report_clock_skew -digits 1
report_design_area

write_checkpoint 6_cts
