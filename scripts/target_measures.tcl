# Target measures shared by the project's checks

# Print one check and count it if it failed
proc report {name passed text} {
    global failed
    if {$passed} {
        puts [format "PASS %-20s %s" $name $text]
    } else {
        puts [format "FAIL %-20s %s" $name $text]
        incr failed
    }
}

# Accepted utilization around the target
# The outline is sized from the scan netlist at the target. Rounding to the site and track grid
# and the edge margins move that by under a point, and port buffers, ties, taps and the repairs of
# placement add two to four more, so 2 points under and 5 over the target are accepted. Outside
# that the outline was sized from another netlist, or leaves the tree and routing less room than
# planned. The same window holds on the routed database, so a tree and hold repair that take more
# than the planned room show up here.
proc utilization_window {target} {
    return [list [expr {$target - 0.02}] [expr {$target + 0.05}]]
}

# Cell and macro area over the core area
# Fill and decap cells are left out, since they only occupy what the logic leaves free.
proc measure_utilization {block} {
    set dbu [$block getDbUnitsPerMicron]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return [list $used $core_area [expr {$used / $core_area}]]
}

# SLVT cells among the standard cells
# Macros, hardened blocks, fill, decap and well taps are not counted.
proc count_slvt {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $slvt $cells]
}
