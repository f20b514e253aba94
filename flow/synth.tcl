# Synthesis

yosys -import
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
set out_dir $::env(BUILD_DIR)

# Read libraries as black boxes
set mapping_libraries [cell_libraries SS $vt_list]
foreach lib [concat $mapping_libraries $macro_libraries] {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# Read the RTL
set rtl_files {}
set list_file [open $::env(RTL_LIST)]
foreach line [split [read $list_file] "\n"] {
    if {[string trim $line] ne ""} {
        lappend rtl_files [string trim $line]
    }
}
close $list_file
puts "Reading [llength $rtl_files] RTL files"

set slang_args [list --top $top_module --ignore-assertions]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $top_module

# Map generic logic module by module
# The stock adder map is left out and ABC runs once, after flop mapping, because the fast carry chains met the clock where FAx1 chains did not.
synth -top $top_module -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Name each flop after its own register, then flatten
# Renamed after flattening, a flop would take the name of whichever net name survives, often the input port of the unit it feeds.
yosys rename -wire
flatten
opt -purge

# Map flops to the first Vt
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
set first_vt [lindex $vt_list 0]
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_${first_vt}_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay
set constraint_file $out_dir/abc.constr
set constraints [open $constraint_file w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$vt_suffix($first_vt)"
puts $constraints "set_load 3.898"
close $constraints

set liberty_args {}
foreach lib $mapping_libraries {
    lappend liberty_args -liberty $lib
}
# Aim ABC at three quarters of the period, since it sees neither clock-to-output,
# setup, uncertainty and derates nor any wire.
set abc_delay_ps [expr {0.75 * $clock_period_ps}]
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D $abc_delay_ps

# Drop parameters from black-box instances
# The hardened block is built from its defaults, and the database reader takes no parameters on a block.
foreach module $synth_blackboxes {
    set text [tee -q -s result.string dump $top_module/t:$module]
    set names {}
    foreach {match name} [regexp -all -inline {parameter (?:signed )?\\(\S+)} $text] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name $top_module/t:$module
    }
}

# Clean up names and constants
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
opt_clean -purge

# Buffer wires that join two ports
# The slice's feedthroughs would otherwise be bare wires from input to output
# pin, and every port must meet a cell.
insbuf -buf $port_buffer_cell A Y

# Check and write
tee -o $out_dir/1_synth_check.txt check
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Count cells
proc count_cells {selection} {
    set text [tee -q -s result.string select -count {*}$selection]
    if {![regexp {(\d+) objects} $text -> count]} {
        set count 0
    }
    return $count
}

set total [count_cells [list $top_module/t:*_ASAP7_75t_*]]
set flops [count_cells [list $top_module/t:DFF*_ASAP7_75t_* $top_module/t:SDF*_ASAP7_75t_*]]
set gates [count_cells [list $top_module/t:ICG*_ASAP7_75t_*]]
set macros [count_cells [list $top_module/t:fake*]]
set blocks 0
foreach module $synth_blackboxes {
    incr blocks [count_cells [list $top_module/t:$module]]
}

set report [open $out_dir/1_synth_cells.txt w]
puts $report "cells $total"
puts $report "flops $flops"
puts $report "clock_gates $gates"
puts $report "macros $macros"
puts $report "blocks $blocks"
foreach vt $vt_list {
    set count [count_cells [list $top_module/t:*_ASAP7_75t_$vt_suffix($vt)]]
    set share [expr {$total > 0 ? double($count) / $total : 0.0}]
    puts $report [format "cells_%s %d %.3f" $vt $count $share]
    set vt_share($vt) $share
}
close $report
puts "Cell counts"
puts [exec cat $out_dir/1_synth_cells.txt]

# Record area
tee -o $out_dir/1_synth_area.txt stat -top $top_module {*}$liberty_args -liberty $lib_dir/fakeram7_64x28.lib -liberty $lib_dir/fakeregfile_128x64.lib

# Hold SLVT to its share
if {[info exists vt_share(SLVT)] && $vt_share(SLVT) > $slvt_limit} {
    error [format "SLVT share %.3f exceeds %.2f" $vt_share(SLVT) $slvt_limit]
}
