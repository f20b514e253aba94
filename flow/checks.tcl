# Checks shared by the stages and CI

# Count supply pins that are on no net
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach name [lrange $open 0 19] {
        puts "Check: supply pin on no net: $name"
    }
    if {[llength $open] > 0} {
        error "Check: [llength $open] supply pins are on no net"
    }
    puts "Check: every supply pin is on a net"
}

# Count unconstrained timing endpoints
proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -loops
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set faults {}
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count] && $count > 0} {
        lappend faults "$count unconstrained endpoints"
    }
    if {[regexp {There (?:are|is) (\d+) combinational loop} $text -> count] && $count > 0} {
        lappend faults "$count combinational loops"
    }
    if {[llength $faults] > 0} {
        error "Check: [join $faults {, }]"
    }
    puts "Check: no unconstrained endpoint and no loop"
}

# Macros inside the core, apart, in an allowed orientation and with their pins on track
proc check_macros {allowed_orientations} {
    global m4_pitch m4_offset m5_pitch m5_offset
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }

    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name is outside the core"
        }
        if {[lsearch -exact $allowed_orientations [$inst getOrient]] < 0} {
            lappend faults "$name has orientation [$inst getOrient]"
        }

        # Pins on M4 must sit on an M4 track, pins on M5 on an M5 track
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
            set pin_box [$iterm getBBox]
            if {$layer eq "M4"} {
                set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                set offset [expr {round($m4_offset * $dbu)}]
                set pitch [expr {round($m4_pitch * $dbu)}]
            } elseif {$layer eq "M5"} {
                set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                set offset [expr {round($m5_offset * $dbu)}]
                set pitch [expr {round($m5_pitch * $dbu)}]
            } else {
                continue
            }
            if {($centre - $offset) % $pitch != 0} {
                lappend faults "$name pin [$mterm getName] is off the $layer tracks"
            }
        }
    }

    # No two macros overlap
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }

    set faults [lsort -unique $faults]
    foreach fault [lrange $faults 0 19] {
        puts "Check: $fault"
    }
    if {[llength $faults] > 0} {
        error "Check: [llength $faults] macro placement faults"
    }
    puts "Check: [llength $macros] macros are legal"
}

# Share of SLVT cells among the standard cells
proc check_slvt_share {limit} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_* $name] || [string match TAPCELL* $name]} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    set share [expr {$total > 0 ? double($slvt) / $total : 0.0}]
    puts [format "Check: SLVT %d of %d cells, %.1f%%" $slvt $total [expr {100 * $share}]]
    if {$share > $limit} {
        error [format "Check: SLVT share %.3f exceeds %.2f" $share $limit]
    }
}
