# Top routing: keep the top's highest routing layer off the slice edges that carry the slices' pins
#
# In top runs 9 and 11 the detailed router reached a slice pin at the slice's edge from an M7 track
# just inside the slice outline, and dropped its via to M6 inside the slice, onto the end of a
# slice's M6 supply strap: 6 and 8 shorts that it did not remove. A blockage on M7 along each pin
# edge keeps those vias outside the slice.
#
# In top run 20 the ECO's route took two top nets that pass g_slice[5]'s west edge 0.5 um into the
# slice on M6, over the ends of its M6 supply pins: four shorts that both ECO rounds kept. A blockage
# on M6 as well (top run 21) did not stop it, so the level's list of blocked layers holds M7 only.

# The vertical edges of a hardened block that hold signal pins
# Each slice has pins on both edges. With a blockage only on the edge that holds most of them, the
# router of top run 17 dropped a via from M7 onto M6 75 nm inside g_slice[4]'s west edge, next to
# its through_west_out[7] pin, and left four shorts with the slice's supply pins.
proc pin_edges {inst} {
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {$x - [$box xMin] < [$box xMax] - $x} {
            lappend edges [$box xMin]
        } else {
            lappend edges [$box xMax]
        }
    }
    return [lsort -integer -unique $edges]
}

# The strips of one layer's blockage along one block's pin edges, in database units
proc edge_strips {inst width} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set half [expr {int(round($width / 2.0 * $dbu))}]
    set box [$inst getBBox]
    set strips {}
    foreach edge [pin_edges $inst] {
        lappend strips [list [expr {$edge - $half}] [$box yMin] [expr {$edge + $half}] [$box yMax]]
    }
    return $strips
}

# The blockages on one layer that the block holds, by strip
proc edge_blockages_made {layer} {
    set made [dict create]
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} {
            dict set made [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $obstruction
        }
    }
    return $made
}

# Take the blockages off the final database: they guide the router and are no metal
proc remove_slice_edge_blockages {} {
    dict for {name width} $::edge_blockages {
        set made [edge_blockages_made [[ord::get_db_tech] findLayer $name]]
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            foreach strip [edge_strips $inst $width] {
                if {[dict exists $made $strip]} {
                    odb::dbObstruction_destroy [dict get $made $strip]
                    incr count
                }
            }
        }
        puts "Routing: $count $name blockages taken off the final database"
    }
}

proc slice_edge_blockages {} {
    set block [ord::get_db_block]
    dict for {name width} $::edge_blockages {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} {
            error "Routing: edge blockage layer $name not found"
        }
        set made [edge_blockages_made $layer]
        set count 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            foreach strip [edge_strips $inst $width] {
                if {![dict exists $made $strip]} {
                    odb::dbObstruction_create $block $layer {*}$strip
                    incr count
                }
            }
        }
        puts "Routing: $count new $name blockages along the slices' pin edges"
    }
}

# Manhattan span of a net's pins, in database units
proc net_pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [iterm_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] < 2} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Length of a net's global route: each guide runs along its long side
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr length [expr {abs(([$box xMax] - [$box xMin]) - ([$box yMax] - [$box yMin]))}]
    }
    return $length
}

# Signal and clock nets whose global route is longer than ratio times their pins' span plus a length in um
proc detoured_nets {ratio extra_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    set beyond 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set span [net_pin_span $net]
        set length [guide_length $net]
        if {$length > $ratio * $span + $extra_um * $dbu} {
            lappend found $net
            incr beyond [expr {$length - $span}]
        }
    }
    puts [format "Routing: %d nets routed longer than %.1f times their pins' span plus %.0f um, %.0f um beyond their spans" \
        [llength $found] $ratio $extra_um [expr {double($beyond) / $dbu}]]
    return $found
}

# Route again the nets that the router's congestion passes sent round the slices
# In top run 11, sample nets from the north edge to the bottom row went down the west edge strip on
# M2 and M3, about 300 um further than the straight M7 path over the slices, which the incremental
# router took once the nets were routed again. The incremental router only routes a net again when
# its pins change, so the loads are taken off in one pass and put back in the next.
proc reroute_detours {ratio extra_um} {
    set nets [detoured_nets $ratio $extra_um]
    if {[llength $nets] == 0} {
        return
    }
    route_nets_again $nets
    detoured_nets $ratio $extra_um
}

proc route_nets_again {nets} {
    route_globally -start_incremental
    set held {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                lappend held [list $iterm $net]
            }
        }
    }
    route_globally -end_incremental
    route_globally -start_incremental
    foreach pair $held {
        lassign $pair iterm net
        $iterm connect $net
    }
    route_globally -end_incremental
}

# M7 strips just inside each slice's pin edges, in database units
# The global router counts M7 over a slice as free, and where a net leaves such a track it changes
# layer in the same gcell, inside the slice, onto the slice's M4 to M6. In top run 21 the ECO's
# global route took net11928 up M7 in the first gcell inside g_slice[5]'s west edge, down to M4
# there and out across the edge; two ECO rounds of the detailed router left the same seven markers
# with the slice at that edge (x 181.2 um).
proc inner_edge_strips {inst width_um} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {int(round($width_um * $dbu))}]
    set box [$inst getBBox]
    set strips {}
    foreach edge [pin_edges $inst] {
        if {$edge == [$box xMin]} {
            lappend strips [list $edge [$box yMin] [expr {$edge + $width}] [$box yMax]]
        } else {
            lappend strips [list [expr {$edge - $width}] [$box yMin] $edge [$box yMax]]
        }
    }
    return $strips
}

# Route nets again globally with M7 blocked a width inside every slice's pin edges, then take the
# blockages off again: they steer only these nets' global routes
proc route_nets_again_off_slices {nets width_um} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M7]
    set made {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach strip [inner_edge_strips $inst $width_um] {
                lappend made [odb::dbObstruction_create $block $layer {*}$strip]
            }
        }
    }
    route_nets_again $nets
    foreach obstruction $made {
        odb::dbObstruction_destroy $obstruction
    }
    puts "Routing: [llength $nets] nets routed again globally with M7 blocked $width_um um inside the slices' pin edges ([llength $made] strips)"
}
