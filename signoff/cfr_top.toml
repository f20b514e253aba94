# Peak canceller top sign-off

include = "signoff/cfr_top.limits.toml"
design = "designs/cfr_top.json"

[files]
synth = "build/cfr_top/1_synth.v"
odb = "build/cfr_top/8_final.odb"
gds = "build/cfr_top/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_top_shift.sdc"]

# The antenna slice, hardened and placed eight times
[[macro]]
name = "cfr_slice"
lef = "build/cfr_slice/cfr_slice.lef"
gds = "build/cfr_slice/8_final.gds"
lib = { slow = "build/cfr_slice/cfr_slice_SS.lib", typical = "build/cfr_slice/cfr_slice_TT.lib", fast = "build/cfr_slice/cfr_slice_FF.lib" }

# SRAM macros inside the slices
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan ports carry no data in the functional mode, so the budget is the top-level wire alone.
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.1]

# Crossings between clk and ring_clk, in the spine's ring node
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
# The slices take both resets at their pins into reset synchronizers of their own, which the
# slice's sign-off judges as reset crossings. The top sees only the hardened slice's pins.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["*.u_slice.rst_n", "*.u_slice.ring_rst_n"]
reason = "each slice releases both resets through its own two-stage reset synchronizers, judged at the slice level; the top reaches only the slice's pins"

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

# Coverage exclusions
[[coverage.exclude]]
module = "cfr_spine"
text = ["default: ;"]
reason = "the spine's ring node raises cfg_valid only for 0x200, 0x201 and 0x210, which are the three other arms of the case, so no write reaches the default arm"
