# Peak canceller top, functional mode

# Clocks
create_clock -name clk -period 813.8 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
source [file join [file dirname [info script]] environment.sdc]

# Hold the test inputs at their functional values so that scan paths and the reset bypass stay out of this mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use only with scan_mode low.
set_case_analysis 0 [get_ports scan_mode]

# Port budgets count from the mean clock arrival at the spine's registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# Interfaces on clk

# Samples from the modulators, north edge
set sample_in [get_ports {in_iq[*] in_valid[*] in_first[*] in_slot}]
set_input_delay {*}$clk_reference -max 330 $sample_in
set_input_delay {*}$clk_reference -min 0 $sample_in

# Samples to DPD, south and notch edges
set sample_out [get_ports {out_iq[*] out_valid[*] out_first[*]}]
set_output_delay {*}$clk_reference -max 370 $sample_out
set_output_delay {*}$clk_reference -min 0 $sample_out

# Sort the scan chains by clock
# Chain 4s+3 of slice s and chain 33 of the spine shift on ring_clk, all others on clk.
set clk_chains {}
set ring_chains {}
for {set chain 0} {$chain < 34} {incr chain} {
    if {$chain == 33 || ($chain < 32 && $chain % 4 == 3)} {
        lappend ring_chains $chain
    } else {
        lappend clk_chains $chain
    }
}

# Scan chains on clk, idle here
set scan_in_clk [get_ports [lmap chain $clk_chains {string cat "scan_in\[$chain\]"}]]
set scan_out_clk [get_ports [lmap chain $clk_chains {string cat "scan_out\[$chain\]"}]]
set_input_delay {*}$clk_reference -max 100 $scan_in_clk
set_input_delay {*}$clk_reference -min 0 $scan_in_clk
set_output_delay {*}$clk_reference -max 100 $scan_out_clk
set_output_delay {*}$clk_reference -min 0 $scan_out_clk

# Reset of the clk domain
# rst_n is asserted asynchronously for at least 64 cycles and released through a synchronizer in the
# spine and in every slice, so it is bounded to two clk periods and not budgeted.
set_max_delay 1627.6 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers absorb any early arrival of the reset, so it has no hold or removal requirement.
set_false_path -hold -from [get_ports rst_n]

# Interfaces on ring_clk

# Register ring, west edge
set ring_in [get_ports {ring_in_data[*] ring_in_valid}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_reference -max 5000 $ring_in
set_input_delay {*}$ring_reference -min 0 $ring_in
set_output_delay {*}$ring_reference -max 5000 $ring_out
set_output_delay {*}$ring_reference -min 0 $ring_out

# Scan chains on ring_clk, idle here
set scan_in_ring [get_ports [lmap chain $ring_chains {string cat "scan_in\[$chain\]"}]]
set scan_out_ring [get_ports [lmap chain $ring_chains {string cat "scan_out\[$chain\]"}]]
set_input_delay {*}$ring_reference -max 100 $scan_in_ring
set_input_delay {*}$ring_reference -min 0 $scan_in_ring
set_output_delay {*}$ring_reference -max 100 $scan_out_ring
set_output_delay {*}$ring_reference -min 0 $scan_out_ring

# Reset of the ring domain
# ring_rst_n is asserted asynchronously and released through a synchronizer in every node, so it is
# bounded to two clk periods and not budgeted.
set_max_delay 1627.6 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizers absorb any early arrival of the reset, so it has no hold or removal requirement.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# Ring writes cross in a two-phase handshake whose data is held while the request is open, and
# the status word crosses in two-stage synchronizers beside a flag that is raised two clk cycles
# before and after each change of the word. Bounding every crossing to one clk period lets the
# held data settle before the synchronized request is seen, and keeps the bits of a changing
# status word in flight only at ring edges that also see the flag.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
