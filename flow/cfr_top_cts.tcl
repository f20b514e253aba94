# Top clock tree: the output registers on a tree of their own, balanced to the registers' mean
# clock arrival, and a buffer at each slice clock pin
#
# The sign-off wants every register on a port path within 40.7 ps (5% of the period) of the mean
# clock arrival of all registers. The output registers stand along the south edge and in the strip
# east of the column, up to 600 um from the clock port, and one tree for all registers clocked them
# up to 186 ps after the mean on the routed wires (top run 9). They therefore get a net and a tree
# of their own, from a buffer beside the clock port. The tree builder balances that tree with the
# others of the clock, and the port tree's root is then delayed in steps until the port registers'
# mean arrival is within a step of port_early_ps before the mean of all registers.

# Instances of the registers on port paths, by the level's name patterns
proc port_registers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $::port_register_patterns {
            if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Before the tree: take the output registers off the clock net
proc cts_before {} {
    set ::port_clock_pins {}
    set ::port_clock_root ""
    if {!$::port_tree_of_own} {
        return
    }
    foreach inst [port_registers] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            set net [$iterm getNet]
            if {$::port_clock_root eq ""} {
                set ::port_clock_root $net
            } elseif {$net ne $::port_clock_root} {
                error "Clock: port registers on two clock nets, [$::port_clock_root getName] and [$net getName]"
            }
            lappend ::port_clock_pins $iterm
            $iterm disconnect
        }
    }
    if {[llength $::port_clock_pins] == 0} {
        error "Clock: no port register matches $::port_register_patterns"
    }
    port_root
}

# The timer's pin of a database instance pin
proc sta_pin {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
        error "Clock: no timing pin for [$iterm getName]"
    }
    return $pin
}

# Centre of an instance pin or a port, in database units
proc pin_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Before the tree: the port registers' own net, from a buffer beside the clock port
# The tree builder then builds that net's tree apart from the other registers'.
proc port_root {} {
    set block [ord::get_db_block]
    set root_net $::port_clock_root
    set port [lindex [$root_net getBTerms] 0]
    if {$port eq ""} {
        error "Clock: the port registers' clock net [$root_net getName] has no port"
    }
    lassign [pin_centre [[lindex [$port getBPins] 0] getBBox]] x y
    lassign [[$block getDieArea] ll] x0 y0
    lassign [[$block getDieArea] ur] x1 y1
    set inset [expr {5 * [$block getDbUnitsPerMicron]}]
    set x [expr {min(max($x, $x0 + $inset), $x1 - $inset)}]
    set y [expr {min(max($y, $y0 + $inset), $y1 - $inset)}]

    set master [[ord::get_db] findMaster $::port_root_cell]
    set buffer [odb::dbInst_create $block $master clkbuf_ports_root]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_ports]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $::port_clock_pins {
        $iterm connect $net
    }
    [$buffer findITerm A] connect $root_net
    puts "Clock: [llength $::port_clock_pins] port registers on clk_ports, from clkbuf_ports_root beside [$port getName]"
}

# After the tree: take out the tree builder's delay buffers
# Its latency balancing matched the whole clock to the output registers' tree and raised every
# register's arrival by about 320 ps (top run 11). The parts of the tree are balanced by
# balance_clock_groups instead.
proc cts_after {} {
    if {!$::port_tree_of_own} {
        return
    }
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        foreach iterm [$output getITerms] {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbNet_destroy $output
        incr count
    }
    puts "Clock: $count delay buffers of the tree builder taken out"
}

# Mean clock arrival at SS of the registers of one clock, and of the port registers among them
proc clock_means {clock} {
    set ports [dict create]
    foreach iterm $::port_clock_pins {
        dict set ports [[$iterm getInst] getName] 1
    }
    set all {}
    set at_ports {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        lappend all $arrival
        if {[dict exists $ports [$inst getName]]} {
            lappend at_ports $arrival
        }
    }
    if {[llength $at_ports] == 0} {
        error "Clock: no port register is timed on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set port_mean [expr {[tcl::mathop::+ {*}$at_ports] / [llength $at_ports]}]
    set spread [list [tcl::mathfunc::min {*}$at_ports] [tcl::mathfunc::max {*}$at_ports]]
    return [list $mean $port_mean $spread]
}

# Insertion delay of a hardened block's clock pin in its slow-corner timing view: the middle of the
# view's min_clock_tree_path and max_clock_tree_path
proc block_insertion_ps {pin} {
    set file [lindex [block_libraries SS] 0]
    set stream [open $file]
    set text [read $stream]
    close $stream
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "Clock: no pin $pin in $file"
    }
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string cat {timing_type : } $kind {;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp -start $start $pattern $text -> value]} {
            error "Clock: no $kind for pin $pin in $file"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Clock sinks below a pin: register clock pins and block clock pins
proc clock_sinks {iterms} {
    set sinks {}
    set pending $iterms
    while {[llength $pending] > 0} {
        set iterm [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
            lappend sinks $iterm
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend pending $load
                    }
                }
            }
        }
    }
    return $sinks
}

# Input pins from the clock port down to a sink, the sink last
proc clock_path {sink} {
    set path [list $sink]
    set net [$sink getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "Clock: net [$net getName] has no driver"
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            error "Clock: [$driver getName] has no clock input"
        }
        set path [linsert $path 0 $input]
        set net [$input getNet]
    }
    return $path
}

# Balance the parts of a clock's tree against each other with delay cells
# The sinks below a clock port fall into groups: the registers, the port registers where they have a
# tree of their own, and each kind of block clock pin. A group's lateness is
# the mean, over its sinks, of the clock arrival less its target: the registers' mean arrival for a
# register, that mean less port_early_ps for a port register, and that mean less the block's insertion
# delay for a block clock pin. The earliest group gets one delay cell at a time, ahead of the lowest
# pin that all its sinks share, until all groups are within one cell of the latest. Needs the
# constraints read and the clocks propagated.
proc balance_clock_groups {port delay_cell early_ps} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "Clock: no port $port"
    }
    set ports [dict create]
    foreach inst [port_registers] {
        dict set ports $inst 1
    }

    # Group the sinks, and find each group's shared pin
    set loads [lmap iterm [[$bterm getNet] getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    set members [dict create]
    set paths [dict create]
    foreach sink [clock_sinks $loads] {
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock]} {
            set group "block [[$sink getMTerm] getName]"
        } elseif {$::port_tree_of_own && [dict exists $ports $inst]} {
            set group ports
        } else {
            set group registers
        }
        dict lappend members $group $sink
        dict lappend paths $group [clock_path $sink]
    }
    if {![dict exists $members registers]} {
        error "Clock: no register below $port outside the port registers"
    }
    set roots [dict create]
    dict for {group group_paths} $paths {
        set shared [lindex $group_paths 0]
        foreach path [lrange $group_paths 1 end] {
            set length 0
            while {$length < [llength $shared] && $length < [llength $path] && [lindex $shared $length] eq [lindex $path $length]} {
                incr length
            }
            set shared [lrange $shared 0 [expr {$length - 1}]]
        }
        if {[llength $shared] == 0} {
            error "Clock: the $group below $port share no pin"
        }
        dict set roots $group [lindex $shared end]
    }
    dict for {group root} $roots {
        dict for {other other_paths} $paths {
            if {$other eq $group} {
                continue
            }
            foreach path $other_paths {
                if {[lsearch -exact $path $root] >= 0} {
                    puts "Clock: the $group below $port share [[$root getInst] getName] with the $other, so they stay as built"
                    dict unset roots $group
                    break
                }
            }
            if {![dict exists $roots $group]} {
                break
            }
        }
    }
    if {[dict size $roots] < 2} {
        puts "Clock: $port has [dict size $roots] group to balance"
        return
    }

    set step 0
    while {1} {
        estimate_parasitics -placement
        set arrivals [dict create]
        foreach sink [dict get $members registers] {
            dict lappend arrivals registers [get_property [sta_pin $sink] arrival_max_rise]
        }
        set mean [expr {[tcl::mathop::+ {*}[dict get $arrivals registers]] / [llength [dict get $arrivals registers]]}]
        set lateness [dict create]
        set report {}
        dict for {group root} $roots {
            set total 0.0
            foreach sink [dict get $members $group] {
                set arrival [get_property [sta_pin $sink] arrival_max_rise]
                switch -glob $group {
                    registers {set target $mean}
                    ports {set target [expr {$mean - $early_ps}]}
                    default {set target [expr {$mean - [block_insertion_ps [lindex $group 1]]}]}
                }
                set total [expr {$total + $arrival - $target}]
            }
            dict set lateness $group [expr {$total / [llength [dict get $members $group]]}]
            lappend report [format "%s (%d) %+.1f ps" $group [llength [dict get $members $group]] [dict get $lateness $group]]
        }
        puts [format "Clock: %s registers' mean %.1f ps, %d delay cells: %s" $port $mean $step [join $report ", "]]
        set earliest ""
        set latest ""
        dict for {group late} $lateness {
            if {$earliest eq "" || $late < [dict get $lateness $earliest]} {
                set earliest $group
            }
            if {$latest eq "" || $late > [dict get $lateness $latest]} {
                set latest $group
            }
        }
        set gap [expr {[dict get $lateness $latest] - [dict get $lateness $earliest]}]
        if {$gap < 12.0 || $step >= 60} {
            break
        }
        incr step
        set root [dict get $roots $earliest]
        lassign [pin_centre [$root getBBox]] x y
        # The port registers' chain keeps the names that the ECO's rebalancing looks for
        set name ${port}_$step
        if {$earliest eq "ports"} {
            set name ports_$step
        }
        insert_buffer -buffer_cell $delay_cell -load_pins [list [sta_pin $root]] \
            -location [list [expr {double($x) / $dbu - 2.0}] [expr {double($y) / $dbu}]] \
            -buffer_name clkdelay_$name -net_name clk_${name}_delay
    }
    if {$gap >= 12.0} {
        puts [format "Clock: the groups below %s are still %.1f ps apart" $port $gap]
    }
}

# A buffer beside each slice clock pin
# One buffer drove four slice clock pins 300 um apart, with 280 ps of slew at the pins.
proc buffer_block_clock_pins {cell pins} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach name $pins {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            # Place the buffer 2 um outside the block's edge, in line with the pin
            lassign [pin_centre [$iterm getBBox]] x y
            set box [$inst getBBox]
            if {$x - [$box xMin] < [$box xMax] - $x} {
                set x [expr {[$box xMin] - 2 * $dbu}]
            } else {
                set x [expr {[$box xMax] + 2 * $dbu}]
            }
            insert_buffer -buffer_cell $cell -load_pins [list [sta_pin $iterm]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clkbuf_pin_$count -net_name clknet_pin_$count
            incr count
        }
    }
    puts "Clock: $count block clock pins buffered"
}

# On the routed database: move the port registers' mean arrival back to its target, on the
# extracted wires, with delay cells taken out of or put in ahead of the port tree's root. The change is
# worked out once, from the measured delay of one cell, because the wires of changed nets have no
# extracted parasitics until they are routed again. Returns the nets whose wires are to be routed
# again. Needs the constraints, the clocks and the SPEF read.
proc rebalance_port_tree {clock delay_cell early_ps} {
    if {!$::port_tree_of_own} {
        set nets {}
        # Keep the extraction between passes: a moved leaf then gets no wire on its new net, but the
        # other clock nets keep theirs. Placement estimates in between put the registers' mean 140 ps
        # late, and the later passes of top run 17's first ECO moved 32 leaves up to three levels.
        foreach limit $::port_late_limits_ps {
            lappend nets {*}[advance_late_port_leaves $clock $limit]
        }
        lassign [clock_means $clock] mean port_mean spread
        puts [format "Clock: port registers %.1f to %.1f ps from the registers' mean, moved leaves without wire" \
            [expr {[lindex $spread 0] - $mean}] [expr {[lindex $spread 1] - $mean}]]
        return [lsort -unique $nets]
    }
    set block [ord::get_db_block]
    set root [$block findInst clkbuf_ports_root]
    if {$root eq "NULL"} {
        error "Clock: the port registers' tree has no root buffer clkbuf_ports_root"
    }
    set ::port_clock_pins {}
    foreach inst [port_registers] {
        lappend ::port_clock_pins [$inst findITerm CLK]
    }
    set input [$root findITerm A]
    lassign [clock_means $clock] mean port_mean spread
    set late [expr {$port_mean - ($mean - $early_ps)}]
    puts [format "Clock: port registers' mean %.1f ps (%.1f to %.1f) on the extracted wires, all registers %.1f ps, %.1f ps from the target" \
        $port_mean {*}$spread $mean $late]
    if {$late <= 20.0 && $late >= -10.0} {
        return {}
    }

    # The delay cells ahead of the root, nearest first
    set chain {}
    set pin $input
    while {1} {
        set driver [lindex [lmap iterm [[$pin getNet] getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
        if {$driver eq "" || ![string match clkdelay_ports_* [[$driver getInst] getName]]} {
            break
        }
        lappend chain [$driver getInst]
        set pin [[$driver getInst] findITerm A]
    }
    set step 25.0
    if {[llength $chain] > 0} {
        set cell_input [sta_pin [[lindex $chain 0] findITerm A]]
        set step [expr {[get_property [sta_pin $input] arrival_max_rise] - [get_property $cell_input arrival_max_rise]}]
    }
    set count [expr {int(round(abs($late) / $step))}]
    puts [format "Clock: one delay cell is %.1f ps, %d in the chain" $step [llength $chain]]

    if {$late > 20.0} {
        set count [expr {min($count, [llength $chain])}]
        foreach cell [lrange $chain 0 [expr {$count - 1}]] {
            set net [$input getNet]
            set upstream [[$cell findITerm A] getNet]
            $input disconnect
            $input connect $upstream
            puts "Clock: [$cell getName] taken out"
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
        }
        return [list [$input getNet]]
    }
    set count [expr {min($count, 10)}]
    set dbu [$block getDbUnitsPerMicron]
    for {set index 0} {$index < $count} {incr index} {
        lassign [pin_centre [$input getBBox]] x y
        insert_buffer -buffer_cell $delay_cell -load_pins [list [sta_pin $input]] \
            -location [list [expr {double($x) / $dbu - 2.0}] [expr {double($y) / $dbu}]] \
            -buffer_name clkdelay_ports_eco -net_name clk_ports_eco
    }
    puts "Clock: $count delay cells put in ahead of the port tree"
    return {}
}

# Collect the port registers' clock pins, print their spread about the registers' mean arrival on
# the extracted wires, and return that mean
proc report_port_spread {clock} {
    set ::port_clock_pins {}
    foreach inst [port_registers] {
        lappend ::port_clock_pins [$inst findITerm CLK]
    }
    lassign [clock_means $clock] mean port_mean spread
    puts [format "Clock: port registers %.1f to %.1f ps from the registers' mean of %.1f ps on the extracted wires" \
        [expr {[lindex $spread 0] - $mean}] [expr {[lindex $spread 1] - $mean}] $mean]
    return $mean
}

# Hang each clock leaf buffer that drives port registers more than limit_ps after the registers'
# mean arrival one level up the tree, on the net that feeds its driver
# The output registers at the far corner of the south edge came 63 ps after the mean on one tree
# (clock-tree stage of top run 12), against the sign-off's 40.7 ps. Passes at 55, 45 and 40 ps
# brought them to 14 to 38 ps there, since each move also loads the upper net. Returns the nets
# whose wires are to be routed again. Needs the constraints and the clocks read.
proc advance_late_port_leaves {clock limit_ps} {
    set mean [report_port_spread $clock]
    set leaves [dict create]
    foreach iterm $::port_clock_pins {
        set late [expr {[get_property [sta_pin $iterm] arrival_max_rise] - $mean}]
        if {$late <= $limit_ps} {
            continue
        }
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                dict lappend leaves [$pin getInst] $late
            }
        }
    }
    set nets {}
    dict for {leaf lateness} $leaves {
        set input [$leaf findITerm A]
        set parent_net [$input getNet]
        set parent ""
        foreach pin [$parent_net getITerms] {
            if {[$pin isOutputSignal]} {
                set parent [$pin getInst]
            }
        }
        if {$parent eq "" || [$parent findITerm A] eq "NULL" || [[$parent findITerm A] getNet] eq "NULL"} {
            puts "Clock: [$leaf getName] has no buffer above it to bypass"
            continue
        }
        set grand_net [[$parent findITerm A] getNet]
        $input disconnect
        $input connect $grand_net
        lappend nets $parent_net $grand_net
        puts [format "Clock: %s moved from %s to %s, for %d port registers up to %.1f ps late" [$leaf getName] \
            [$parent_net getName] [$grand_net getName] [llength $lateness] [tcl::mathfunc::max {*}$lateness]]
    }
    return [lsort -unique $nets]
}

# In an ECO round after the first, on the extracted wires: put a clock buffer at the centre of the
# leaf buffers of port registers that come more than limit_ps after the registers' mean, one for each
# net that feeds such leaves, where that net's driver stands at least min_um from them
# The first round of top run 21 moved seven leaves of the south edge's output registers up to a
# buffer about its length away, on an arrival without the new wire: extracted, they came 58 ps after
# the mean (sign-off's port skew, at most 40.7 ps), with 138 ps of slew at the leaves. A buffer beside
# them brought them to 20 ps on the estimate. The same round had also put a delay cell ahead of each,
# since the moved leaves had no wire yet and seemed early: such cells come out first. Returns the
# number of cells put in or taken out. Needs the SPEF in ::spef and the corners in ::corners.
proc buffer_late_port_leaves {clock limit_ps cell min_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mean [report_port_spread $clock]
    # Delay cells that an earlier round put ahead of late port registers come out first
    set removed 0
    foreach iterm $::port_clock_pins {
        if {[$iterm getNet] eq "NULL" || [expr {[get_property [sta_pin $iterm] arrival_max_rise] - $mean}] <= $limit_ps} {
            continue
        }
        set net [$iterm getNet]
        foreach pin [$net getITerms] {
            set cell [$pin getInst]
            if {[$pin isOutputSignal] && [string match clkdelay_ports_early_* [$cell getName]]} {
                set upstream [[$cell findITerm A] getNet]
                foreach load [$net getITerms] {
                    if {[$load getInst] ne $cell} {
                        $load disconnect
                        $load connect $upstream
                    }
                }
                puts "Clock: [$cell getName] taken out ahead of late port registers"
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $net
                incr removed
                break
            }
        }
    }
    if {$removed > 0} {
        estimate_parasitics -placement
        foreach corner $::corners {
            read_spef -corner $corner $::spef
        }
        lassign [clock_means $clock] mean port_mean spread
        puts [format "Clock: port registers %.1f to %.1f ps from the registers' mean after %d delay cells taken out" \
            [expr {[lindex $spread 0] - $mean}] [expr {[lindex $spread 1] - $mean}] $removed]
    }

    set groups [dict create]
    foreach iterm $::port_clock_pins {
        if {[expr {[get_property [sta_pin $iterm] arrival_max_rise] - $mean}] <= $limit_ps} {
            continue
        }
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set leaf [$pin getInst]
                set input [$leaf findITerm A]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    dict set groups [[$input getNet] getName] [$leaf getName] $input
                }
            }
        }
    }
    set count 0
    dict for {name inputs} $groups {
        set driver ""
        foreach pin [[$block findNet $name] getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            puts "Clock: $name has no driving buffer"
            continue
        }
        set xs {}
        set ys {}
        foreach input [dict values $inputs] {
            lassign [pin_centre [$input getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        lassign [pin_centre [$driver getBBox]] x0 y0
        set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
        if {$distance < $min_um} {
            puts [format "Clock: the %d late leaves on %s stand %.0f um from its driver, and keep it" [dict size $inputs] $name $distance]
            continue
        }
        insert_buffer -buffer_cell $cell -load_pins [lmap input [dict values $inputs] {sta_pin $input}] \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name clkbuf_port_late_$count -net_name clknet_port_late_$count
        puts [format "Clock: a %s beside %d late leaves on %s, %.0f um from its driver" $cell [dict size $inputs] $name $distance]
        incr count
    }
    return [expr {$count + $removed}]
}

# Mean clock arrival at SS of the registers whose names begin with a prefix, on one clock or all
proc unit_clock_mean {prefix {clock ""}} {
    set arrivals {}
    set pins [expr {$clock eq "" ? [all_registers -clock_pins] : [all_registers -clock_pins -clock $clock]}]
    foreach pin $pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock] && [string match "$prefix*" [string map {\\ ""} [$inst getName]]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $arrivals] == 0} {
        error "Clock: no register of $prefix is timed"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Delay the clock of some registers to a target arrival
# The registers' clock pins on each clock net form a group, and a group whose mean arrival lies more
# than half a step before the target gets as many delay cells ahead of its pins as the gap takes at
# step_ps a cell, four at most. Needs the constraints, the clocks and parasitics.
proc delay_clock_groups {insts target delay_cell step_ps tag} {
    set groups [dict create]
    foreach inst $insts {
        set iterm [$inst findITerm CLK]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict lappend groups [[$iterm getNet] getName] [sta_pin $iterm]
        }
    }
    set count 0
    set moved 0
    dict for {net pins} $groups {
        set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set cells [expr {min(4, int(round(($target - $mean) / $step_ps)))}]
        for {set layer 0} {$layer < $cells} {incr layer} {
            insert_buffer -buffer_cell $delay_cell -load_pins $pins \
                -buffer_name clkdelay_${tag}_$count -net_name clk_${tag}_$count
            incr count
        }
        if {$cells > 0} {
            incr moved [llength $pins]
        }
    }
    puts [format "Clock: %s target %.1f ps, %d delay cells ahead of %d of %d clock pins on %d nets" \
        $tag $target $count $moved [llength $insts] [dict size $groups]]
}

# Delay one unit's registers to a reference unit's mean clock arrival plus late_ps
proc delay_unit_clock {prefix reference late_ps delay_cell step_ps} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0 && [[$inst getMaster] isSequential]} {
            lappend insts $inst
        }
    }
    set tag [string map {. _ \[ _ \] _} [string trimright $prefix .]]
    delay_clock_groups $insts [expr {[unit_clock_mean $reference] + $late_ps}] $delay_cell $step_ps $tag
}

# Delay the port registers that arrive more than early_ps before the mean of all the clock's registers
# The sign-off holds them within 5% of the period of that mean (40.7 ps), and the delayed centre moves
# the mean later.
proc delay_early_port_registers {clock early_ps delay_cell step_ps} {
    delay_clock_groups [port_registers] [expr {[unit_clock_mean "" $clock] - $early_ps}] $delay_cell $step_ps ports_early
}
