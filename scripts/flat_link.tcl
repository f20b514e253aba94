# Link check of the flat netlist

set netlist [expr {[info exists ::env(FLAT_NETLIST)] ? $::env(FLAT_NETLIST) : "build/handoff/cfr_top_flat.v"}]
puts "Flat link: $netlist"
set failures {}

proc verdict {} {
    global failures netlist
    foreach failure $failures {
        puts "FAIL $failure"
    }
    if {[llength $failures] > 0} {
        puts "FLAT LINK FAIL $netlist ([llength $failures] failures)"
        exit 1
    }
    puts "FLAT LINK PASS $netlist"
    exit 0
}

if {![file readable $netlist]} {
    lappend failures "$netlist is missing"
    verdict
}

# Read the standard cells and the SRAMs at SS, without the slice's timing model
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
set ::env(FLOW_DIR) flow
source flow/common.tcl
source flow/cfr_top.tcl
suppress_msg 1212
foreach library [concat [cell_libraries SS $vt_list] $macro_libraries] {
    read_liberty $library
}

# Link, keeping every message of the reader and the linker
# The linker turns a missing module into a black box with only a warning, so any message fails the check.
sta::redirect_string_begin
set failed [catch {
    read_verilog $netlist
    link_design $top_module
} message]
set text [sta::redirect_string_end]
if {$failed} {
    lappend failures "link_design $top_module: $message"
}
foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "linker: $line"
    }
}
if {[llength $failures] > 0} {
    verdict
}

# Count the slice instances and the cells inside each
set slices [get_cells -quiet -filter "ref_name == cfr_slice" *]
puts "Slice instances: [llength $slices]"
if {[llength $slices] != 8} {
    lappend failures "found [llength $slices] slice instances, expected 8"
}
foreach slice $slices {
    set name [get_full_name $slice]
    set inside [llength [get_cells -quiet "[string map {\[ \\\[ \] \\\]} $name]/*"]]
    if {![get_property $slice is_hierarchical] || $inside == 0} {
        lappend failures "$name holds no cells"
    } else {
        puts "Cells in $name: $inside"
    }
}
puts "Instances in the design: [llength [get_cells -hierarchical -quiet *]]"
verdict
