# Sign-off settings that the 1.0 GHz block and its 1.2 GHz grade share

# Port budgets that the limits leave to the project
# In func the scan ports are idle, and their delays keep the chain ends timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# In shift the tester allows a fifth of the 10 ns period at every pin.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Banks, with the project's own model in place of the kit's
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after the first placement and again along the clock tree once it is built, and scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan insertion puts at each change of clock domain along a chain, so two stand on the chain that holds the ring domain's run, where it passes from the compute clock's flops to the ring domain's and where it passes back"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin clears the first two flops of its own synchronizer, which release on the clock, and two plain flops after them make the assertion synchronous as well"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizers are bypassed, so the tester drives the flops' resets from the pins"

# Ring and compute handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_hop.request_q", "u_regs.acknowledge_q"]
reason = "four-phase handshake between the ring hop and the registers, each side through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.assert_q"]
reason = "the compute domain's synchronized reset, which the ring hop samples through a two-flop synchronizer to answer in-reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_hop.posted_config", "u_ring_hop.posted_clear", "u_regs.status_copy_q", "u_regs.tones_done_copy_q",
        "u_regs.last_tone_copy_q", "u_regs.local_cycles_copy_q"]
reason = "held stable for a whole handshake round and loaded only after the synchronized request or acknowledge"

[power]
mode = "func"
