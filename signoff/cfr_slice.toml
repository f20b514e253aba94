# Antenna slice sign-off

include = "signoff/cfr_slice.limits.toml"
design = "designs/cfr_slice.json"

[files]
synth = "build/cfr_slice/1_synth.v"
odb = "build/cfr_slice/8_final.odb"
gds = "build/cfr_slice/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_slice_shift.sdc"]

# SRAM macros with the project's own simulation models
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The window tag travels with the broadcast for the spine, and the lanes find a pulse's period
# from their own period counter, so the slice leaves that bit unread.
[[allow]]
what = "unread_input"
names = ["beam[197]"]
reason = "the broadcast's tag bit is not needed in the slice, whose lanes count periods locally"

# Port budgets
# Derived for all eight placed contexts in the specification (Reserved-beam peak canceller, Port
# budgets): the slowest context of each interface, row 0 for samples in and W3 for samples out,
# sets the budget.

# Samples in, north edge: 330 ps at the top port, up to 300 ps of repeated M7 from the north
# edge to row 0 of the measured floorplan, and 30 ps for the clock offset between the levels.
# Every sample input goes straight into a register at the slice's north edge.
# The top guarantees at least 40 ps after the clock, with hold buffers in its north strip and channels.
[[timing.port]]
name = ["in_iq", "in_valid", "in_first"]
modes = ["func"]
input_ns = [0.04, 0.66]

# Samples out, south edge: 370 ps at the top port, up to 250 ps of repeated M7 from W3 to the
# south edge, and 30 ps of clock offset.
[[timing.port]]
name = ["out_iq", "out_valid", "out_first"]
modes = ["func"]
output_ns = [0.0, 0.65]

# Loop: the row station compares and selects after its wire, and registers the broadcast
[[timing.port]]
name = ["candidate"]
modes = ["func"]
output_ns = [0.0, 0.5]

# The station's register and its wire take at least 20 ps at FF.
[[timing.port]]
name = ["beam", "slot_sync"]
modes = ["func"]
input_ns = [0.02, 0.35]

# Scan ports carry no data in this mode
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.45]

# Shift: half the 100 MHz period at the top, plus the top-level wire to the slice
[[timing.port]]
name = ["in_iq", "in_valid", "in_first"]
modes = ["shift"]
input_ns = [0.04, 5.5]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["out_iq", "out_valid", "out_first", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["candidate"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# The broadcast leaves the same station register as in the functional mode.
[[timing.port]]
name = ["beam", "slot_sync"]
modes = ["shift"]
input_ns = [0.02, 5.0]

# Ring between nodes: each node has 2.975 ns from its register to its output pin, the top 1 ns.
# The node number is tied at the top and read only by the ring node.
[[timing.port]]
name = ["ring_in_data", "ring_in_valid", "through_west_in", "slice_id"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_data", "ring_out_valid"]
output_ns = [0.0, 7.0]

# Feedthrough from the top's ring_in port (5 ns) to the spine node, and from the last node
# to the top's ring_out port (5 ns)
[[timing.port]]
name = ["through_east_in"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["through_east_out"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["through_west_out"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Crossings between clk and ring_clk, in the ring node
[[crossing]]
scheme = "synchroniser"
from = ["*.request", "*.ring_ok"]
reason = "request toggle of the ring-to-clk handshake and the ring side's reset status, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*.acknowledge", "*.clk_ok", "*.status_cross", "*.changing"]
reason = "acknowledge toggle, the clk side's reset status, and the status word with the flag that marks its changes, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*.entries"]
reason = "the head entry of the write queue is held while the request is open and taken when the synchronized request toggles"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the reset pins drive the synchronous resets in test"

# Scan chains are stitched on the floorplan database
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; scan_en low gives the functional netlist"

# Planted faults
[[fault]]
patch = "tests/cases/faults/phase_count_no_reset.patch"
fails = "bench"
