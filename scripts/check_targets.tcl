# Layout targets that sign-off does not measure

# Level and database
set level cfr_slice
if {[info exists ::env(TARGETS_LEVEL)]} {
    set level $::env(TARGETS_LEVEL)
}
if {$level ni {cfr_slice cfr_top}} {
    puts "check_targets: unknown level $level"
    puts "TARGETS FAIL"
    exit 1
}
set database build/$level/8_final.odb
if {[info exists ::env(TARGETS_DB)]} {
    set database $::env(TARGETS_DB)
}

# Read the flow settings of the level
if {![info exists ::env(FLOW_DIR)]} {
    set ::env(FLOW_DIR) [file normalize flow]
}
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level.tcl
source [file join [file dirname [info script]] target_measures.tcl]
set specification doc/plan.rst
set channel_limit 12.0

if {![file exists $database]} {
    puts "check_targets: no database $database"
    puts "TARGETS FAIL"
    exit 1
}
puts "check_targets: $level from $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Width and height of a figure in the specification's table of sizes
# The table row names the figure, then gives the plan's and the measured value as "W x H um".
proc specified_size {figure} {
    global specification
    set file [open $specification]
    set lines [split [read $file] "\n"]
    close $file
    set row [lsearch -exact [lmap line $lines {string trim $line}] "* - $figure"]
    if {$row < 0 || ![regexp {^- ([0-9.]+) x ([0-9.]+) } [string trim [lindex $lines [expr {$row + 2}]]] -> width height]} {
        return {}
    }
    return [list $width $height]
}

# Compare a measured size with the specification's, which gives tenths of a micron
proc check_size {name figure width height} {
    set specified [specified_size $figure]
    if {[llength $specified] == 0} {
        report $name 0 "the specification gives no \"$figure\""
        return
    }
    lassign $specified want_width want_height
    set close [expr {abs($width - $want_width) <= 0.0501 && abs($height - $want_height) <= 0.0501}]
    report $name $close [format "%.3f x %.3f um, specified %.1f x %.1f um (%s)" \
        $width $height $want_width $want_height $figure]
}

# Check the SLVT share at this level
lassign [count_slvt $block] slvt counted
set share [expr {double($slvt) / max(1, $counted)}]
report slvt_share [expr {$counted > 0 && $share <= $slvt_limit}] \
    [format "%.1f%% of %d cells are SLVT (at most %.0f%%)" [expr {100 * $share}] $counted [expr {100 * $slvt_limit}]]

# Corners of the outline, without the closing point
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set k 0} {$k < [$points size]} {incr k} {
    set point [$points get $k]
    set corner [list [$point getX] [$point getY]]
    if {[lsearch -exact $corners $corner] < 0} {
        lappend corners $corner
    }
}
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set die_width [microns [expr {$die_x1 - $die_x0}]]
set die_height [microns [expr {$die_y1 - $die_y0}]]

if {$level eq "cfr_slice"} {

    # Check the utilization of the slice
    lassign [measure_utilization $block] used core_area utilization
    lassign [utilization_window $target_utilization] low high
    report utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.1f%% (%.0f of %.0f um2 of core, target %.0f%%, accepted %.0f%% to %.0f%%)" \
            [expr {100 * $utilization}] $used $core_area [expr {100 * $target_utilization}] \
            [expr {100 * $low}] [expr {100 * $high}]]

    # Check the slice outline, a rectangle
    report outline_shape [expr {[llength $corners] == 4}] "[llength $corners] corners, a rectangle has 4"
    check_size outline_size "Slice outline at 53%" $die_width $die_height

} else {

    # Check the L outline, with the notch in the south-east corner
    set missing {}
    foreach corner [list [list $die_x0 $die_y0] [list $die_x1 $die_y0] [list $die_x1 $die_y1] [list $die_x0 $die_y1]] {
        if {[lsearch -exact $corners $corner] < 0} {
            lappend missing $corner
        }
    }
    set is_l [expr {[llength $corners] == 6 && $missing eq [list [list $die_x1 $die_y0]]}]
    report outline_shape $is_l [expr {$is_l ? "an L, notch in the south-east corner" : \
        "[llength $corners] corners, bounding-box corners missing: [llength $missing]"}]
    check_size outline_size "Top outline (bounding box of the L)" $die_width $die_height

    # Measure the notch from its inner corner
    # The floorplan snaps the notch's edges to 0.432 um in x and 2.16 um in y, so a quarter of the
    # width and a third of the height are met to within one such step.
    set notch_width 0.0
    set notch_height 0.0
    foreach corner $corners {
        lassign $corner x y
        if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
            set notch_width [microns [expr {$die_x1 - $x}]]
            set notch_height [microns [expr {$y - $die_y0}]]
        }
    }
    check_size notch_size "Notch in the south-east corner" $notch_width $notch_height
    set quarter [expr {$die_width / 4}]
    set third [expr {$die_height / 3}]
    report notch_share [expr {abs($notch_width - $quarter) <= 0.432 && abs($notch_height - $third) <= 2.16}] \
        [format "%.3f x %.3f um against a quarter of the width and a third of the height, %.3f x %.3f um" \
            $notch_width $notch_height $quarter $third]

    # Check the channels between slice rows
    # Slices stand in two columns; a channel is the gap between vertical neighbours in a column.
    set columns [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "cfr_slice"} {
            set box [$inst getBBox]
            dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$inst getName]]
        }
    }
    set channel_faults {}
    set channel_text {}
    set widest 0.0
    if {[dict size $columns] != 2} {
        lappend channel_faults "slices stand in [dict size $columns] columns, not 2"
    }
    dict for {x column} $columns {
        set column [lsort -integer -index 0 $column]
        if {[llength $column] != 4} {
            lappend channel_faults "[llength $column] slices in the column at x = [format %.3f [microns $x]] um, not 4"
        }
        for {set row 1} {$row < [llength $column]} {incr row} {
            lassign [lindex $column [expr {$row - 1}]] -> below_top below_name
            lassign [lindex $column $row] above_bottom -> above_name
            set width [microns [expr {$above_bottom - $below_top}]]
            set widest [expr {max($widest, $width)}]
            lappend channel_text [format %.2f $width]
            if {$width < 0 || $width > $channel_limit} {
                lappend channel_faults [format "%.3f um between %s and %s" $width $below_name $above_name]
            }
        }
    }
    report channel_width [expr {[llength $channel_faults] == 0}] [expr {[llength $channel_faults] ? \
        [join $channel_faults "; "] : \
        [format "%d channels of %s um, at most %.1f um" [llength $channel_text] [join $channel_text {, }] $channel_limit]}]
}

# Verdict
if {$failed > 0} {
    puts "TARGETS FAIL ($failed checks failed)"
    exit 1
}
puts "TARGETS PASS"
exit 0
