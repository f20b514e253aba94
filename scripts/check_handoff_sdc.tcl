# Constraints of one level and mode as an STA session reads them

set level $::env(CHECK_LEVEL)
set netlist $::env(CHECK_NETLIST)
set sdc $::env(CHECK_SDC)
set written $::env(CHECK_WRITTEN)
set views [expr {[info exists ::env(CHECK_VIEWS)] ? [file normalize $::env(CHECK_VIEWS)] : ""}]
set failures 0

# Print the first findings only, since one missing object can fail every line
proc fail {text} {
    global failures
    incr failures
    if {$failures <= 20} {
        puts "FAIL $text"
    }
}

proc verdict {} {
    global failures sdc
    if {$failures == 0} {
        puts "SDC READ PASS $sdc"
        exit 0
    }
    puts "SDC READ FAIL $sdc ($failures findings)"
    exit 1
}

# Read the kit's Liberty at SS, the SRAMs' typical view and, at the top, the slice's own model
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeram7_64x28.lib $lib_dir/fakeregfile_128x64.lib
if {$level eq "cfr_top"} {
    lappend libraries $::env(CHECK_SLICE_LIB)
}
foreach file [concat $libraries [list $netlist $sdc]] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
if {$failures > 0} {
    verdict
}

# Link the netlist
# Repeated Liberty warnings (timing groups on output pins) are not findings here.
suppress_msg 1212
foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $level

# Refuse every file outside the hand-off, as on a machine without the build or the sign-off tool
# The reader goes on after an error, as a permissive reader does, so that its losses are counted.
if {$views ne ""} {
    rename source source_anywhere
    proc source {args} {
        set file [file normalize [lindex $args end]]
        if {[string first "$::views/" $file] != 0} {
            error "source of $file, which is not a hand-off view"
        }
        uplevel 1 [list source_anywhere {*}$args]
    }
    set ::sta_continue_on_error 1
}

# Read the SDC on the built clock tree and keep its messages
set ::clock_tree_built 1
puts "Reading $sdc"
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
    fail "read_sdc stopped: $message"
}
foreach line [split $text "\n"] {
    if {[regexp {^(Error|Warning)} $line]} {
        fail "read_sdc: $line"
    }
}

# Count the constraints as the session holds them
# A port delay is counted for each edge and each of min and max, because write_sdc joins them
# into one line only where their values agree.
write_sdc -no_timestamp $written
set commands {create_clock set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_case_analysis set_load set_driving_cell}
set counts [dict create]
foreach command $commands {
    dict set counts $command 0
}
set stream [open $written]
foreach line [split [read $stream] "\n"] {
    set words [split $line]
    set command [lindex $words 0]
    if {![dict exists $counts $command]} {
        continue
    }
    set weight 1
    if {$command in {set_input_delay set_output_delay}} {
        set edges [expr {"-rise" in $words || "-fall" in $words ? 1 : 2}]
        set sides [expr {"-min" in $words || "-max" in $words ? 1 : 2}]
        set weight [expr {$edges * $sides}]
    }
    dict incr counts $command $weight
}
close $stream
dict for {command count} $counts {
    puts "Count $command $count"
}
verdict
