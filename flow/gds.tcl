# Stream out the final layout

source $::env(FLOW_DIR)/load.tcl
set def_file [file normalize $build_dir/8_final.def]
set gds_file [file normalize $build_dir/8_final.gds]

# Write the KLayout technology with the LEFs of this level
# The paths are absolute, because relative ones count from the DEF's folder and a wrong one
# costs the GDS its vias with only a warning.
set lefs [concat [list $tech_lef] [cell_lefs $vt_list] $macro_lefs $block_lefs]
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
set entries [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
if {[regsub {<lef-files>.*?</lef-files>} $technology $entries technology] != 1} {
    error "GDS: the platform's .lyt has no LEF entry"
}
set tech_file [file normalize $build_dir/8_final.lyt]
set output [open $tech_file w]
puts -nonewline $output $technology
close $output

# Cell layouts of each Vt, and of each hardened block, which lies beside its LEF
set layouts [lmap vt $vt_list {string cat $platform_dir/gds/asap7sc7p5t_28_$vt_suffix($vt)_220121a.gds}]
foreach lef $block_lefs {
    lappend layouts [file normalize [file join [file dirname $lef] 8_final.gds]]
}
foreach layout $layouts {
    if {![file exists $layout]} {
        error "GDS: $layout is missing"
    }
}

# Merge
# The SRAMs have no layout in the kit, so only they may stay empty cells.
set ::env(GDS_ALLOW_EMPTY) "^([join $macro_masters |])\$"
file delete $gds_file
exec klayout -zz -rd design_name=$top_module -rd in_def=$def_file -rd in_files=[join $layouts " "] \
    -rd seal_file= -rd out_file=$gds_file -rd tech_file=$tech_file -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $gds_file]} {
    error "GDS: $gds_file was not written"
}
puts "Wrote $gds_file"
