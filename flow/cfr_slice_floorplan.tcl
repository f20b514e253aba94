# Antenna slice floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Keep the outline of the RTL freeze
# The top's floorplan and the die-area limit rest on this rectangle, which gave 53% utilization on
# the frozen RTL. Sizing a square core for the target on a later netlist grew the die to 145.584 x
# 146.880 um (slice run 12), so the outline is fixed and the utilization follows the netlist.
set margin_x 1.296
set margin_y 1.08
set die_width 145.152
set die_height 144.720
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.3f" \
    $cell_area $macro_area $die_width $die_height $utilization]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Round a macro origin onto the site grid in x and the M4 pin tracks in y
proc place_on_grid {inst x y orientation} {
    global site_width m4_pitch
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {round($y / $m4_pitch) * $m4_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Find the macros by kind
set delay_macros {}
set coef_macros {}
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend delay_macros $inst }
        fakeram7_64x28 { lappend coef_macros $inst }
    }
}
set delay_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $delay_macros]
set coef_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $coef_macros]

# Split the 64x28 macros into weights and kernels by the unit that owns them
set weight_macros {}
set kernel_macros {}
foreach inst $coef_macros {
    if {[string match $kernel_macro_pattern [$inst getName]]} {
        lappend kernel_macros $inst
    } else {
        lappend weight_macros $inst
    }
}
puts "Floorplan: [llength $delay_macros] delay-line, [llength $weight_macros] weight and [llength $kernel_macros] kernel macros"

# The feedthrough crosses the slice at mid height, between the two delay-line macros
set core_left $margin_x
set core_right [expr {$die_width - $margin_x}]
set middle [expr {$die_height / 2}]
set channel 12.0

# Delay line on the west edge, pins facing the logic
lassign [macro_size [lindex $delay_macros 0]] delay_width delay_height
place_on_grid [lindex $delay_macros 0] $core_left [expr {$middle + $channel / 2}] MY
place_on_grid [lindex $delay_macros 1] $core_left [expr {$middle - $channel / 2 - $delay_height}] MY

# Weights in a column near the spine-facing edge, pins facing west
# The strip east of them keeps room for the port buffers of the loop buses.
lassign [macro_size [lindex $coef_macros 0]] ram_width ram_height
set ram_pitch [expr {$ram_height + 2 * $macro_halo + 1.0}]
set weight_x [expr {$core_right - $ram_width - 14.0}]
set weight_top [expr {$middle + [llength $weight_macros] * $ram_pitch / 2}]
set k 0
foreach inst $weight_macros {
    place_on_grid $inst $weight_x [expr {$weight_top - ($k + 1) * $ram_pitch + 2 * $macro_halo}] R0
    incr k
}

# Kernels in the middle of the slice, between the P1 logic in the north and the P2 logic in the south
set kernel_x [expr {($core_left + $delay_width + $weight_x) / 2 - $ram_width / 2}]
set kernel_top [expr {$middle + [llength $kernel_macros] * $ram_pitch / 2}]
set k 0
foreach inst $kernel_macros {
    place_on_grid $inst $kernel_x [expr {$kernel_top - ($k + 1) * $ram_pitch + 2 * $macro_halo}] R0
    incr k
}

foreach inst [concat $delay_macros $coef_macros] {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "Floorplan: %-40s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}

# Pins
# Each bus is spread evenly over its stretch of edge, on the M4 tracks of the east and west edges and the M5 tracks of the north and south edges.
proc bus_bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc spread_pins {names edge from to} {
    global die_width die_height m4_pitch m4_offset m5_pitch m5_offset pin_layer_horizontal pin_layer_vertical
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set step [expr {($to - $from) / $count}]
    set k 0
    foreach name $names {
        set position [expr {$from + ($k + 0.5) * $step}]
        if {$edge eq "east" || $edge eq "west"} {
            set position [expr {round(($position - $m4_offset) / $m4_pitch) * $m4_pitch + $m4_offset}]
            set x [expr {$edge eq "east" ? $die_width : 0}]
            place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $position] \
                -pin_size {0.2 0.024} -force_to_die_boundary
        } else {
            set position [expr {round(($position - $m5_offset) / $m5_pitch) * $m5_pitch + $m5_offset}]
            set y [expr {$edge eq "north" ? $die_height : 0}]
            place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position $y] \
                -pin_size {0.024 0.2} -force_to_die_boundary
        }
        incr k
    }
}

# Samples in on the north edge, out on the south edge
set stream_from [expr {$die_width * 0.25}]
set stream_to [expr {$die_width * 0.75}]
spread_pins [concat [bus_bits in_iq*] in_valid in_first] north $stream_from $stream_to
spread_pins [concat [bus_bits out_iq*] out_valid out_first] south $stream_from $stream_to

# Feedthrough straight across at mid height, each bit at one height on both edges
set through_from [expr {$middle - 4.0}]
set through_to [expr {$middle + 4.0}]
spread_pins [concat [bus_bits through_east_in*] [bus_bits through_west_out*]] west $through_from $through_to
spread_pins [concat [bus_bits through_east_out*] [bus_bits through_west_in*]] east $through_from $through_to

# Spine-facing edge, from north to south: ring, candidate, controls, beam
set height $die_height
spread_pins [concat [bus_bits ring_in_data*] ring_in_valid [bus_bits ring_out_data*] ring_out_valid ring_clk ring_rst_n] \
    east [expr {$height * 0.88}] [expr {$height * 0.97}]
spread_pins [bus_bits candidate*] east [expr {$through_to + 2.0}] [expr {$height * 0.87}]
spread_pins [concat clk rst_n [bus_bits slot_sync*] [bus_bits slice_id*] scan_en scan_mode [bus_bits scan_in*] [bus_bits scan_out*]] \
    east [expr {$through_from - 4.0}] [expr {$through_from - 0.5}]
spread_pins [bus_bits beam*] east [expr {$height * 0.08}] [expr {$through_from - 4.5}]

# Every port must have a place
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "Floorplan: port [$bterm getName] has no pin"
    }
}

# Routing layers
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
