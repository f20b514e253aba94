# Peak canceller top, scan shift

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
source [file join [file dirname [info script]] environment.sdc]

# Hold the design in shift, with every flip-flop taking its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the reset ports are timed as plain inputs below.
set_case_analysis 1 [get_ports scan_mode]

# Port budgets count from the mean clock arrival at the spine's registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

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

# Ports on clk, half the shift period
set clk_in [get_ports [concat {in_iq[*] in_valid[*] in_first[*] in_slot} [lmap chain $clk_chains {string cat "scan_in\[$chain\]"}]]]
set clk_out [get_ports [concat {out_iq[*] out_valid[*] out_first[*]} [lmap chain $clk_chains {string cat "scan_out\[$chain\]"}]]]
set_input_delay {*}$clk_reference -max 5000 $clk_in
set_input_delay {*}$clk_reference -min 0 $clk_in
set_output_delay {*}$clk_reference -max 5000 $clk_out
set_output_delay {*}$clk_reference -min 0 $clk_out

# Ports on ring_clk, half the shift period
set ring_in [get_ports [concat {ring_in_data[*] ring_in_valid} [lmap chain $ring_chains {string cat "scan_in\[$chain\]"}]]]
set ring_out [get_ports [concat {ring_out_data[*] ring_out_valid} [lmap chain $ring_chains {string cat "scan_out\[$chain\]"}]]]
set_input_delay {*}$ring_reference -max 5000 $ring_in
set_input_delay {*}$ring_reference -min 0 $ring_in
set_output_delay {*}$ring_reference -max 5000 $ring_out
set_output_delay {*}$ring_reference -min 0 $ring_out

# Resets
# The reset ports stay inactive while the chains shift and reach the flops through the synchronizers'
# bypass, so each is bounded by one shift period and has no hold or removal requirement, as inside
# the slice.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# Chains never mix clocks, and the functional crossings keep the bound of the functional mode,
# one clk period, for the handshake data and the status word.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
