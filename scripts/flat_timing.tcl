# Flat timing across the slice and the top

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/netsim/flat_timing"}]/${mode}_$corner
file mkdir $out
puts "Flat timing: mode $mode, corner $corner, reports in $out"

set failures {}

proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL $text"
}

proc verdict {} {
    global failures mode corner
    if {[llength $failures] == 0} {
        puts "FLAT TIMING PASS $mode $corner"
        exit 0
    }
    puts "FLAT TIMING FAIL $mode $corner ([llength $failures] failures)"
    exit 1
}

# Inputs
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}

# The SRAMs have a typical view only, which the SDC derates at every corner.
lappend libraries $lib_dir/fakeram7_64x28.lib $lib_dir/fakeregfile_128x64.lib

set slice_netlist [expr {[info exists ::env(SLICE_NETLIST)] ? $::env(SLICE_NETLIST) : "build/cfr_slice/8_final.v"}]
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/cfr_top/8_final.v"}]
set slice_spef [expr {[info exists ::env(SLICE_SPEF)] ? $::env(SLICE_SPEF) : "build/cfr_slice/8_final.spef"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "build/cfr_top/8_final.spef"}]
set sdc constraints/cfr_top_$mode.sdc

# Stop at a missing Liberty, netlist or SDC
foreach file [concat $libraries [list $slice_netlist $top_netlist $sdc]] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
if {[llength $failures] > 0} {
    verdict
}

# A missing SPEF fails the run, but the rest is still timed so that the script can be tried before routing.
set spefs {}
foreach file [list $top_spef $slice_spef] {
    if {[file readable $file]} {
        lappend spefs $file
    } else {
        fail "$file is missing, so the design is timed without parasitics"
    }
}

# Read the libraries and both netlists
# Repeated Liberty warnings (timing groups on output pins) and the clock ratio note are not findings here.
suppress_msg 1212 1010
foreach library $libraries {
    read_liberty $library
}
read_verilog $top_netlist
read_verilog $slice_netlist
link_design cfr_top

# Find the eight slice instances
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == cfr_slice" *] {get_full_name $cell}]]
puts "Slice instances: [llength $slices]"
if {[llength $slices] != 8} {
    fail "found [llength $slices] slice instances, expected 8"
    verdict
}
set slice_cells [llength [get_cells "[string map {\[ \\\[ \] \\\]} [lindex $slices 0]]/*"]]
if {$slice_cells == 0} {
    fail "the slice instances are empty, so the slice netlist did not link"
    verdict
}
puts "Cells in the first slice: $slice_cells"

# Read the parasitics of the top and of every slice instance
proc read_parasitics {} {
    global top_spef slice_spef slices
    set errors {}
    if {[file readable $top_spef]} {
        puts "Reading $top_spef"
        if {[catch {read_spef $top_spef} message]} {
            lappend errors "$top_spef: $message"
        }
    }
    if {[file readable $slice_spef]} {
        foreach slice $slices {
            puts "Reading $slice_spef for $slice"
            if {[catch {read_spef -path $slice $slice_spef} message]} {
                lappend errors "$slice_spef for $slice: $message"
            }
        }
    }
    return $errors
}
foreach message [read_parasitics] {
    fail $message
}

# Read the mode's constraints with the tree built
# A load that the SDC sets after the SPEF is timed wrongly until the SPEF is read again, so it is read twice.
set ::clock_tree_built 1
read_sdc $sdc
if {[llength $spefs] > 0} {
    read_parasitics
}
set_propagated_clock [all_clocks]

# Check the annotation
with_output_to_variable annotation { report_parasitic_annotation }
if {[llength $spefs] == 2} {
    report_parasitic_annotation -report_unannotated > $out/unannotated.txt
}
# A driver whose net reaches no load has no wire to extract (the clock tree's load cells and tie
# cells), so it is counted apart; every other unannotated driver fails the run.
proc drives_a_load {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "unannotated driver $name is not a pin of the netlist"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $loads] + [llength $ports] > 0}]
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation gave no counts"
} elseif {[llength $spefs] == 2} {
    set listed [open $out/unannotated.txt]
    set names {}
    set header 0
    foreach line [split [read $listed] "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
            incr header
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
            continue
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            lappend names $name
        } elseif {[string trim $line] ne ""} {
            fail "unparsed line in $out/unannotated.txt: $line"
        }
    }
    close $listed
    if {$header != 1 || [llength $names] != $unannotated} {
        fail "$out/unannotated.txt lists [llength $names] drivers, the count is $unannotated"
    }
    set loaded {}
    foreach name $names {
        if {[drives_a_load $name]} {
            lappend loaded $name
        }
    }
    set idle [expr {[llength $names] - [llength $loaded]}]
    puts "Unannotated drivers: $unannotated ($idle drive no load), partially unannotated: $partial"
    if {[llength $loaded] > 0 || $partial > 0} {
        fail "[llength $loaded] drivers with loads unannotated (first: [lindex $loaded 0]) and $partial partially, listed in $out/unannotated.txt"
    }
} else {
    puts "Unannotated drivers: $unannotated, partially unannotated: $partial"
}

# Report setup and hold over the whole design
set summary [open $out/summary.txt w]
puts $summary "mode $mode corner $corner"
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set line [format "%s WNS %.1f ps TNS %.1f ps" $check [expr {min($worst, 0.0)}] $total]
    puts $line
    puts $summary $line
    report_checks -path_delay $side -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out/$check.rpt
    if {$worst < 0} {
        fail [format "%s slack %.1f ps" $check $worst]
    }
}

# Sort the slice ports by interface
set interface_of [dict create \
    in_iq samples_in in_valid samples_in in_first samples_in \
    out_iq samples_out out_valid samples_out out_first samples_out \
    candidate candidate beam beam slot_sync beam \
    ring_in_data ring_in ring_in_valid ring_in slice_id ring_in \
    ring_out_data ring_out ring_out_valid ring_out \
    through_east_in through_east_in through_west_in through_west_in \
    through_east_out through_east_out through_west_out through_west_out \
    scan_in scan_in scan_out scan_out scan_en test scan_mode test \
    rst_n resets ring_rst_n resets]

# Time the paths through each slice's ports
# Every interface is checked in all eight placed contexts, because each copy has its own wires at the top.
set boundary [open $out/boundary.txt w]
set header [format "%-20s %-12s %9s %9s  %s" slice interface "setup ps" "hold ps" "worst setup path"]
puts $header
puts $summary $header
puts $boundary $header
set worst_crossing [dict create]
foreach slice $slices {
    set started [clock seconds]
    set groups [dict create]
    foreach pin [get_pins -of_objects [get_cells $slice]] {
        regsub {^.*/} [get_full_name $pin] {} port
        regsub {\[.*$} $port {} base
        if {[dict exists $interface_of $base]} {
            dict lappend groups [dict get $interface_of $base] $pin
        }
    }
    foreach interface [lsort [dict keys $groups]] {
        set through [dict get $groups $interface]
        set slack(max) ""
        set slack(min) ""
        set route ""
        foreach side {max min} {
            set ends [find_timing_paths -through $through -path_delay $side -group_path_count 1]
            if {[llength $ends] == 0} {
                continue
            }
            set end [lindex $ends 0]
            set slack($side) [get_property $end slack]
            if {$side eq "max"} {
                set route "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
            }
            if {![dict exists $worst_crossing $interface,$side] || $slack($side) < [lindex [dict get $worst_crossing $interface,$side] 0]} {
                dict set worst_crossing $interface,$side [list $slack($side) $through]
            }
            if {$slack($side) < 0} {
                fail [format "%s %s %s slack %.1f ps" $slice $interface [expr {$side eq "max" ? "setup" : "hold"}] $slack($side)]
            }
        }
        if {$slack(max) eq "" && $slack(min) eq ""} {
            continue
        }
        set line [format "%-20s %-12s %9s %9s  %s" $slice $interface \
            [expr {$slack(max) eq "" ? "-" : [format %.1f $slack(max)]}] \
            [expr {$slack(min) eq "" ? "-" : [format %.1f $slack(min)]}] $route]
        puts $line
        puts $summary $line
        puts $boundary $line
    }
    puts "Timed the ports of $slice in [expr {[clock seconds] - $started}] s"
}
close $boundary

# Time the buses between the spine's stations and from the output registers to the ports
# The sources are registers and the ends are data pins or ports, so scan paths into SI stay out.
set buses {}
for {set row 0} {$row < 4} {incr row} {
    set half [expr {$row / 2}]
    lappend buses "row_candidates\[$row\]" u_spine.g_row\[$row\] u_spine.g_half\[$half\] \
        [list cells "u_spine.g_row\[$row\].u_row.candidate\[*"] [list pins "u_spine.g_half\[$half\].u_half.candidate\[*/D"]
}
for {set half 0} {$half < 2} {incr half} {
    lappend buses "half_candidates\[$half\]" u_spine.g_half\[$half\] u_spine.u_centre \
        [list cells "u_spine.g_half\[$half\].u_half.candidate\[*"] [list pins "u_spine.u_centre.*/D"]
}
for {set half 0} {$half < 2} {incr half} {
    lappend buses broadcast u_spine.u_centre u_spine.g_half\[$half\] \
        [list cells "u_spine.u_centre.broadcast\[*"] [list pins "u_spine.g_half\[$half\].u_half.beam\[*/D"]
    lappend buses centre_slot u_spine u_spine.g_half\[$half\] \
        {} [list pins "u_spine.g_half\[$half\].u_half.slot_out\[*/D"]
}
for {set row 0} {$row < 4} {incr row} {
    set half [expr {$row / 2}]
    lappend buses "half_beams\[$half\]" u_spine.g_half\[$half\] u_spine.g_row\[$row\] \
        [list cells "u_spine.g_half\[$half\].u_half.beam\[* u_spine.g_half\[$half\].u_half.slot_out\[*"] \
        [list pins "u_spine.g_row\[$row\].u_row.beam\[*/D u_spine.g_row\[$row\].u_row.slot_out\[*/D"]
}
lappend buses in_slot in_slot u_spine {ports in_slot} {}
for {set slice 0} {$slice < 8} {incr slice} {
    set registers [list "out_valid\[$slice\]*" "out_first\[$slice\]*"]
    set outputs [list "out_valid\[$slice\]" "out_first\[$slice\]"]
    for {set bit [expr {32 * $slice}]} {$bit < 32 * $slice + 32} {incr bit} {
        lappend registers "out_iq\[$bit\]*"
        lappend outputs "out_iq\[$bit\]"
    }
    lappend buses "output_registers\[$slice\]" top ports [list cells $registers] [list ports $outputs]
}

set bus_report [open $out/buses.txt w]
set header [format "%-20s %-22s %-22s %9s %9s" bus from to "setup ps" "hold ps"]
puts $header
puts $summary $header
puts $bus_report $header
foreach {bus from to sources ends} $buses {
    set options {}
    foreach {option spec} [list -from $sources -to $ends] {
        if {[llength $spec] == 0} {
            continue
        }
        lassign $spec kind patterns
        set objects [get_$kind -quiet $patterns]
        if {[llength $objects] == 0} {
            fail "bus $bus from $from to $to: no $kind match $patterns"
            set options {}
            break
        }
        lappend options $option $objects
    }
    if {[llength $options] == 0} {
        continue
    }
    set slack(max) ""
    set slack(min) ""
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set paths [find_timing_paths {*}$options -path_delay $side -group_path_count 1]
        if {[llength $paths] == 0} {
            fail "bus $bus from $from to $to: no $check path"
            continue
        }
        set slack($side) [get_property [lindex $paths 0] slack]
        if {$slack($side) < 0} {
            fail [format "bus %s from %s to %s %s slack %.1f ps" $bus $from $to $check $slack($side)]
        }
    }
    set line [format "%-20s %-22s %-22s %9s %9s" $bus $from $to \
        [expr {$slack(max) eq "" ? "-" : [format %.1f $slack(max)]}] \
        [expr {$slack(min) eq "" ? "-" : [format %.1f $slack(min)]}]]
    puts $line
    puts $summary $line
    puts $bus_report $line
}
close $bus_report

# Report the worst crossing path of each interface over the eight slices
close [open $out/boundary_paths.rpt w]
foreach key [lsort [dict keys $worst_crossing]] {
    lassign [split $key ,] interface side
    report_checks -through [lindex [dict get $worst_crossing $key] 1] -path_delay $side -format full_clock -digits 1 \
        >> $out/boundary_paths.rpt
}
close $summary

verdict
