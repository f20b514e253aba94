# Antenna slice, functional mode

# Clocks
create_clock -name clk -period 813.8 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
source [file join [file dirname [info script]] environment.sdc]

# Hold the test inputs at their functional values so that scan paths and the reset bypass stay out of this mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use only with scan_mode low.
set_case_analysis 0 [get_ports scan_mode]

# Port budgets count from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# Interfaces on clk

# Samples in, north edge
set sample_in [get_ports {in_iq[*] in_valid in_first}]
set_input_delay {*}$clk_reference -max 660 $sample_in
# The top holds each sample input at least 40 ps after the clock with its port buffer and the hold
# buffers in its north strip and channels, since one slice netlist serves all four rows.
set_input_delay {*}$clk_reference -min 40 $sample_in

# Samples out, south edge
set sample_out [get_ports {out_iq[*] out_valid out_first}]
set_output_delay {*}$clk_reference -max 650 $sample_out
set_output_delay {*}$clk_reference -min 0 $sample_out

# Candidate to the row station
set candidate [get_ports {candidate[*]}]
set_output_delay {*}$clk_reference -max 500 $candidate
set_output_delay {*}$clk_reference -min 0 $candidate

# Broadcast and slot strobe
set from_station [get_ports {beam[*] slot_sync[*]}]
set_input_delay {*}$clk_reference -max 350 $from_station
# The row station's register and its wire take at least 20 ps at FF.
set_input_delay {*}$clk_reference -min 20 $from_station

# Scan chains 0 to 2, idle here
set scan_in_clk [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set scan_out_clk [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$clk_reference -max 450 $scan_in_clk
set_input_delay {*}$clk_reference -min 0 $scan_in_clk
set_output_delay {*}$clk_reference -max 450 $scan_out_clk
set_output_delay {*}$clk_reference -min 0 $scan_out_clk

# Reset of the clk domain
# rst_n is asserted asynchronously and released through the reset synchronizer, so it is bounded and not budgeted.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer absorbs any early arrival of the reset, so it has no hold or removal requirement.
set_false_path -hold -from [get_ports rst_n]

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

# Scan chain 3, idle here
set_input_delay {*}$ring_reference -max 450 [get_ports {scan_in[3]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_reference -max 450 [get_ports {scan_out[3]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[3]}]

# Reset of the ring domain
# ring_rst_n is asserted asynchronously and released through the reset synchronizer, so it is bounded and not budgeted.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizer absorbs any early arrival of the reset, so it has no hold or removal requirement.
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
