# Slice floorplan and scan check

# Read the flow settings, then any overrides named by CHECK_SETTINGS
if {![info exists ::env(FLOW_DIR)]} {
    set ::env(FLOW_DIR) [file normalize flow]
}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/cfr_slice.tcl
source [file join [file dirname [info script]] target_measures.tcl]
if {[info exists ::env(CHECK_SETTINGS)]} {
    puts "check_floorplan: settings from $::env(CHECK_SETTINGS)"
    source $::env(CHECK_SETTINGS)
}

# Read the placed database named by CHECK_DB
set database build/cfr_slice/4_global_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
if {![file exists $database]} {
    puts "check_floorplan: no database $database"
    puts "FLOORPLAN FAIL"
    exit 1
}
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
puts "check_floorplan: [llength $cells] cells and [llength $macros] macros"

# Check the utilization
lassign [measure_utilization $block] used core_area utilization
lassign [utilization_window $target_utilization] low high
report utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of a %.1f x %.1f um core (target %.0f%%, accepted %.0f%% to %.0f%%)" \
        [expr {100 * $utilization}] [microns [expr {$core_x1 - $core_x0}]] [microns [expr {$core_y1 - $core_y0}]] \
        [expr {100 * $target_utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# Check the SLVT share of the cells
lassign [count_slvt $block] slvt counted
set share [expr {double($slvt) / max(1, $counted)}]
report slvt_share [expr {$share <= $slvt_limit}] \
    [format "%.1f%% of %d cells are SLVT (at most %.0f%%)" [expr {100 * $share}] $counted [expr {100 * $slvt_limit}]]

# Check the macro count and their place in the core
set expected_macros [dict create fakeregfile_128x64 2 fakeram7_64x28 6]
set counts [dict create]
set outside {}
foreach inst $macros {
    dict incr counts [[$inst getMaster] getName]
    set box [box_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1 || ![string match *PLACED* [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend outside [$inst getName]
    }
}
set count_text {}
dict for {master count} $expected_macros {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    lappend count_text "$found $master (planned $count)"
}
report macros [expr {$counts eq $expected_macros || [lsort -stride 2 $counts] eq [lsort -stride 2 $expected_macros]}] [join $count_text ", "]
report macro_placement [expr {[llength $outside] == 0}] \
    [expr {[llength $outside] ? "not fixed inside the core: [join $outside]" : "every macro is fixed inside the core"}]

# Check the keep-out around every macro
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach other $macros {
        if {$other ne $inst && [overlap $keep_out [box_of [$other getBBox]]]} {
            lappend intruders "[$other getName] in the halo of [$inst getName]"
        }
    }
    foreach cell $cells {
        if {[$cell getPlacementStatus] eq "NONE" || [$cell getPlacementStatus] eq "UNPLACED"} {
            continue
        }
        if {[overlap $keep_out [box_of [$cell getBBox]]]} {
            lappend intruders "[$cell getName] in the halo of [$inst getName]"
        }
    }
}
report macro_halo [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] intrusions, first: [lindex $intruders 0]" : [format "%.1f um around every macro is clear" $macro_halo]}]

# Check that macro pins face the logic
# The pins of an SRAM must face at least as much free core as lies behind it, or a quarter of the
# core, and never less than 10 um, which the pin escapes and the SRAM's hold buffers need.
set min_front [expr {10.0 * $dbu}]
set facing {}
foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr pins
    }
    set offset_x [expr {$sum_x / $pins - ($x0 + $x1) / 2.0}]
    set offset_y [expr {$sum_y / $pins - ($y0 + $y1) / 2.0}]

    # Free core in front of the pin edge and behind the macro, up to the next macro
    if {abs($offset_x) >= abs($offset_y)} {
        set side [expr {$offset_x > 0 ? "east" : "west"}]
        set east [expr {$core_x1 - $x1}]
        set west [expr {$x0 - $core_x0}]
        foreach other $macros {
            lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
            if {$other ne $inst && $oy0 < $y1 && $y0 < $oy1} {
                if {$ox0 >= $x1} { set east [expr {min($east, $ox0 - $x1)}] }
                if {$ox1 <= $x0} { set west [expr {min($west, $x0 - $ox1)}] }
            }
        }
        lassign [expr {$side eq "east" ? [list $east $west] : [list $west $east]}] front back
        set quarter [expr {($core_x1 - $core_x0) / 4.0}]
    } else {
        set side [expr {$offset_y > 0 ? "north" : "south"}]
        set north [expr {$core_y1 - $y1}]
        set south [expr {$y0 - $core_y0}]
        foreach other $macros {
            lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
            if {$other ne $inst && $ox0 < $x1 && $x0 < $ox1} {
                if {$oy0 >= $y1} { set north [expr {min($north, $oy0 - $y1)}] }
                if {$oy1 <= $y0} { set south [expr {min($south, $y0 - $oy1)}] }
            }
        }
        lassign [expr {$side eq "north" ? [list $north $south] : [list $south $north]}] front back
        set quarter [expr {($core_y1 - $core_y0) / 4.0}]
    }
    set good [expr {$front >= $min_front && $front >= min($back, $quarter)}]
    puts [format "     %-28s %-5s pins %-5s, %.1f um free in front and %.1f behind" \
        [$inst getName] [$inst getOrient] $side [microns $front] [microns $back]]
    if {!$good} {
        lappend facing "[$inst getName] ([$inst getOrient])"
    }
}
report macro_orientation [expr {[llength $facing] == 0}] \
    [expr {[llength $facing] ? "pins face the edge: [join $facing {, }]" : "every macro has its pins toward the logic"}]

# Check the pin sides
# In the slice's own frame the spine-facing edge is east and the outer edge west.
set sides {
    north {in_iq* in_valid in_first}
    south {out_iq* out_valid out_first}
    west {through_east_in* through_west_out*}
}
proc expected_side {name} {
    global sides
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return east
}
lassign $die die_x0 die_y0 die_x1 die_y1
set edge_slack [expr {round(0.5 * $dbu)}]
set misplaced {}
set per_side [dict create north 0 south 0 east 0 west 0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
        continue
    }
    set name [$bterm getName]
    set want [expected_side $name]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend misplaced "$name (no pin)"
        continue
    }
    foreach bpin $bpins {
        foreach shape [$bpin getBoxes] {
            set on(north) [expr {$die_y1 - [$shape yMax] <= $edge_slack}]
            set on(south) [expr {[$shape yMin] - $die_y0 <= $edge_slack}]
            set on(east) [expr {$die_x1 - [$shape xMax] <= $edge_slack}]
            set on(west) [expr {[$shape xMin] - $die_x0 <= $edge_slack}]
            if {!$on($want)} {
                lappend misplaced "$name (wanted $want)"
            }
        }
    }
    dict incr per_side $want
}
report pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] off their edge, first: [lindex $misplaced 0]" : "north [dict get $per_side north], south [dict get $per_side south], east [dict get $per_side east], west [dict get $per_side west]"}]

# Trace a net forward through buffers and inverters to the pins and ports it reaches
proc reached {net} {
    set found {}
    set frontier [list $net]
    set seen [dict create]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found [list port $bterm]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach pin [$inst getITerms] {
                        if {[$pin isOutputSignal]} {
                            lappend next [$pin getNet]
                        }
                    }
                } else {
                    lappend found [list pin $iterm]
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Check the scan chains
# Each chain runs from scan_in to scan_out through scan flops of one clock only.
set in_chain [dict create]
set chain_faults {}
set chain_text {}
foreach chain $scan_chains {
    lassign $chain index clock
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        lappend chain_faults "chain $index has no ports"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set clocks [dict create]
    set ended 0
    while {$length < 100000} {
        set targets [reached $net]
        set next ""
        foreach target $targets {
            lassign $target kind object
            if {$kind eq "port" && [$object getName] eq [$scan_out getName]} {
                set ended 1
            } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
                set next [$object getInst]
            }
        }
        if {$ended || $next eq ""} {
            break
        }
        if {[dict exists $in_chain [$next getName]]} {
            lappend chain_faults "chain $index meets [$next getName] a second time"
            break
        }
        dict set in_chain [$next getName] $index
        dict incr clocks [clock_source [$next findITerm CLK]]
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
        lappend chain_faults "chain $index does not reach scan_out\[$index\] after $length flops"
    }
    if {$length == 0} {
        lappend chain_faults "chain $index has no flops"
    }
    if {[dict keys $clocks] ne [list $clock]} {
        lappend chain_faults "chain $index mixes or misses its clock: [dict keys $clocks] (wanted $clock)"
    }
    lappend chain_text "$index on $clock: $length"
}

# Every scan flop must sit in a chain
set loose 0
set plain 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ![dict exists $in_chain [$inst getName]]} {
        incr loose
    }
    if {[regexp {^DFF|^ASYNC_DFF} $master]} {
        incr plain
    }
}
if {$loose > 0} {
    lappend chain_faults "$loose scan flops are in no chain"
}
report scan_chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "chains [join $chain_text {, }] flops"}]
puts "     $plain flops without a scan twin stay out of the chains (reset synchronizers)"

# Check the routing layers
# The slice routes signals and its supply pins on M1 to M6 only, so that M7 stays free over it.
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set layer_faults {}
if {$max_routing_layer ne "M6"} {
    lappend layer_faults "the flow routes to $max_routing_layer"
}
set block_top [$block getMaxRoutingLayer]
if {$block_top > 0 && $block_top != $top_level} {
    lappend layer_faults "the database routes to level $block_top"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend layer_faults "pin [$bterm getName] on [[$shape getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                lappend layer_faults "[$net getName] strap on [$layer getName]"
                break
            }
        }
    }
}
report routing_layers [expr {[llength $layer_faults] == 0}] \
    [expr {[llength $layer_faults] ? "[llength $layer_faults] faults, first: [lindex $layer_faults 0]" : "signals, pins and straps on M1 to $max_routing_layer"}]

# Verdict
if {$failed > 0} {
    puts "FLOORPLAN FAIL ($failed checks failed)"
    exit 1
}
puts "FLOORPLAN PASS"
exit 0
