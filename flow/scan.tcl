# Scan insertion on the database

# Swap plain flops for their scan twins
# OpenROAD's scan_replace and execute_dft_plan are not used, because on ASAP7 they pick flops without a scan twin and mix clocks in a chain.
proc swap_scan_flops {} {
    global scan_twin
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm scan_en] getNet]
    set swapped 0
    set kept {}

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(DFF[A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> kind vt]} {
            continue
        }
        if {![info exists scan_twin($kind)]} {
            lappend kept "[$inst getName] $master_name"
            continue
        }

        # Rebuild the instance under its own name
        set name [$inst getName]
        set connections {}
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            lappend connections $pin $net
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster $scan_twin($kind)_ASAP7_75t_$vt] $name]
        foreach {pin net} $connections {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }

    puts "Scan: swapped $swapped flops for scan flops"
    foreach line $kept {
        puts "Scan: no scan twin, left out of the chains: $line"
    }
    return $swapped
}

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Find flops that capture from another clock (synchronizer first stages and other crossings)
proc crossing_receivers {flop_clock} {
    upvar $flop_clock clock_of
    set receivers {}
    foreach name [array names clock_of] {
        set inst [[ord::get_db_block] findInst $name]
        set frontier [list [[$inst findITerm D] getNet]]
        set seen {}
        for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
            set next {}
            foreach net $frontier {
                if {$net eq "NULL" || [dict exists $seen $net]} {
                    continue
                }
                dict set seen $net 1
                foreach candidate [$net getITerms] {
                    if {![$candidate isOutputSignal]} {
                        continue
                    }
                    set driver [$candidate getInst]
                    set driver_name [$driver getName]
                    if {[info exists clock_of($driver_name)]} {
                        if {$clock_of($driver_name) ne $clock_of($name)} {
                            lappend receivers $name
                        }
                        continue
                    }
                    foreach pin [$driver getITerms] {
                        if {[$pin isInputSignal]} {
                            lappend next [$pin getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return [lsort -unique $receivers]
}

# Order flops in a snake that leaves from one end of the long axis and comes back to it
proc snake_order {flops start_high} {
    if {[llength $flops] < 2} {
        return $flops
    }
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set long [expr {$width >= $height ? 0 : 1}]
    set short [expr {1 - $long}]

    # Split across the short axis into an outward and a return half
    set entries {}
    foreach flop $flops {
        lappend entries [list $flop {*}[$flop getLocation]]
    }
    set entries [lsort -integer -index [expr {$short + 1}] $entries]
    set half [expr {[llength $entries] / 2}]
    set outward [lrange $entries 0 [expr {$half - 1}]]
    set back [lrange $entries $half end]

    # Strips 2 um wide along the long axis, alternating direction inside
    set strip 2000
    set order {}
    foreach part [list $outward $back] direction [list [expr {$start_high ? -1 : 1}] [expr {$start_high ? 1 : -1}]] {
        set strips [dict create]
        foreach entry $part {
            set key [expr {[lindex $entry [expr {$long + 1}]] / $strip}]
            dict lappend strips $key $entry
        }
        set keys [lsort -integer [dict keys $strips]]
        if {$direction < 0} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set members [lsort -integer -index [expr {$short + 1}] [dict get $strips $key]]
            if {$flip} {
                set members [lreverse $members]
            }
            foreach entry $members {
                lappend order [lindex $entry 0]
            }
            set flip [expr {1 - $flip}]
        }
    }
    return $order
}

# Connect a port to a net, dropping what the port drove before
proc reconnect_port {bterm net} {
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL"} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach inst $drivers {
            puts "Scan: removed [$inst getName], which drove only scan outputs"
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $old
    }
}

# Stitch placed scan flops into chains by location
proc stitch_scan_chains {chains report_file} {
    set block [ord::get_db_block]

    # Group the scan flops by clock port
    array set clock_of {}
    set by_clock [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_port [$inst findITerm CLK]]
        if {$clock eq ""} {
            error "Scan: cannot trace the clock of [$inst getName]"
        }
        set clock_of([$inst getName]) $clock
        dict lappend by_clock $clock $inst
    }
    set receivers [crossing_receivers clock_of]
    puts "Scan: [llength $receivers] flops capture from another clock and never end a chain"

    # Chains of each clock
    set chains_of [dict create]
    foreach chain $chains {
        lassign $chain index clock
        dict lappend chains_of $clock $index
    }
    foreach clock [dict keys $by_clock] {
        if {![dict exists $chains_of $clock]} {
            error "Scan: flops on $clock have no chain"
        }
    }

    set report [open $report_file w]
    set core [$block getCoreArea]
    foreach clock [dict keys $chains_of] {
        set indices [dict get $chains_of $clock]
        set flops {}
        if {[dict exists $by_clock $clock]} {
            set flops [dict get $by_clock $clock]
        }

        # Cut the clock's flops into bands across the port edge
        set entries {}
        foreach flop $flops {
            lappend entries [list $flop {*}[$flop getLocation]]
        }
        set scan_in_x [[[$block findBTerm "scan_in\[[lindex $indices 0]\]"] getBBox] xMin]
        set core_mid [expr {([$core xMin] + [$core xMax]) / 2}]
        set start_high [expr {$scan_in_x > $core_mid}]
        set entries [lsort -integer -index 2 $entries]
        set count [llength $indices]
        set total [llength $entries]
        for {set band 0} {$band < $count} {incr band} {
            set first [expr {$band * $total / $count}]
            set last [expr {($band + 1) * $total / $count - 1}]
            set members {}
            foreach entry [lrange $entries $first $last] {
                lappend members [lindex $entry 0]
            }
            set index [lindex $indices $band]
            set order [snake_order $members $start_high]

            # Move a crossing receiver away from the end
            set length [llength $order]
            if {$length > 1 && [lsearch -exact $receivers [[lindex $order end] getName]] >= 0} {
                for {set k [expr {$length - 2}]} {$k >= 0} {incr k -1} {
                    if {[lsearch -exact $receivers [[lindex $order $k] getName]] < 0} {
                        set moved [lindex $order $k]
                        set order [lreplace $order $k $k]
                        lappend order $moved
                        break
                    }
                }
            }

            # Connect the chain
            set scan_in [$block findBTerm "scan_in\[$index\]"]
            set scan_out [$block findBTerm "scan_out\[$index\]"]
            if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
                error "Scan: ports of chain $index are missing"
            }
            set previous [$scan_in getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_in_net_$index"]
                $scan_in connect $previous
            }
            foreach flop $order {
                [$flop findITerm SI] connect $previous
                set output [$flop findITerm QN]
                set previous [$output getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$flop getName]_scan"]
                    $output connect $previous
                }
            }
            reconnect_port $scan_out $previous

            puts "Scan: chain $index on $clock has $length flops"
            puts $report "chain $index clock $clock length $length"
            foreach flop $order {
                puts $report "  [$flop getName]"
            }
        }
    }
    close $report
}
