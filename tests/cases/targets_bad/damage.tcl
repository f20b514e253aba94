# Damaged copy of a placed level

# Read the database named by GOOD_DB
read_db $::env(GOOD_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap every second LVT or RVT cell for its SLVT twin
set swapped 0
set visited 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        continue
    }
    incr visited
    set twin [$db findMaster ${stem}SL]
    if {$visited % 2 == 0 && $twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "damage: $swapped cells swapped to SLVT"

# Move the northern row of slices up by two rows of 2.16 um, widening the channel below it
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cfr_slice"} {
        lappend slices [list [[$inst getBBox] yMin] $inst]
    }
}
if {[llength $slices] > 0} {
    set north [lindex [lsort -integer -index 0 $slices] end 0]
    foreach entry $slices {
        lassign $entry y inst
        if {$y == $north} {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation $x [expr {$y + round(4.32 * $dbu)}]
            $inst setPlacementStatus FIRM
            puts "damage: [$inst getName] moved north by 4.32 um"
        }
    }
}

# Write the copy to BAD_DB
write_db $::env(BAD_DB)
puts "damage: wrote $::env(BAD_DB)"
