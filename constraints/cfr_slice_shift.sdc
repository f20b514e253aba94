# Antenna slice, scan shift

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
source [file join [file dirname [info script]] environment.sdc]

# Hold the slice in shift, with every flip-flop taking its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the reset ports are timed as plain inputs below.
set_case_analysis 1 [get_ports scan_mode]

# Port budgets count from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# Interfaces on clk

# Ports that meet top-level ports
# The top holds each sample input at least 40 ps after the clock, as in the functional mode.
set sample_in [get_ports {in_iq[*] in_valid in_first}]
set_input_delay {*}$clk_reference -max 5500 $sample_in
set_input_delay {*}$clk_reference -min 40 $sample_in
set from_top [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$clk_reference -max 5500 $from_top
set_input_delay {*}$clk_reference -min 0 $from_top
set to_top [get_ports {out_iq[*] out_valid out_first scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$clk_reference -max 5500 $to_top
set_output_delay {*}$clk_reference -min 0 $to_top

# Loop to and from the row station
set_output_delay {*}$clk_reference -max 5000 [get_ports {candidate[*]}]
set_output_delay {*}$clk_reference -min 0 [get_ports {candidate[*]}]
set from_station [get_ports {beam[*] slot_sync[*]}]
set_input_delay {*}$clk_reference -max 5000 $from_station
# The broadcast leaves the same station register in both modes, so it keeps its 20 ps hold budget here.
set_input_delay {*}$clk_reference -min 20 $from_station

# Interfaces on ring_clk

# Ring words between nodes, and the node number
set ring_in [get_ports {ring_in_data[*] ring_in_valid slice_id[*]}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_reference -max 4000 $ring_in
set_input_delay {*}$ring_reference -min 0 $ring_in
set_output_delay {*}$ring_reference -max 7000 $ring_out
set_output_delay {*}$ring_reference -min 0 $ring_out

# Feedthrough towards the spine
set_input_delay {*}$ring_reference -max 5500 [get_ports {through_east_in[*]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {through_east_in[*]}]
set_output_delay {*}$ring_reference -max 1500 [get_ports {through_east_out[*]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {through_east_out[*]}]

# Feedthrough back to the west edge
set_input_delay {*}$ring_reference -max 4000 [get_ports {through_west_in[*]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {through_west_in[*]}]
set_output_delay {*}$ring_reference -max 5500 [get_ports {through_west_out[*]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {through_west_out[*]}]

# Scan chain 3
set_input_delay {*}$ring_reference -max 5500 [get_ports {scan_in[3]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_reference -max 5500 [get_ports {scan_out[3]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[3]}]

# Resets
# The reset pins stay inactive while the chains shift and reach the flops through the synchronizers'
# bypass, so each is bounded by one shift period and has no hold or removal requirement.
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
