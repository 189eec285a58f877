# bangkok_bss sign-off configuration
include = "signoff/bangkok_bss.limits.toml"
design = "design.json"

# Layout stage that the checks read; -D layout=NAME picks an earlier one
[vars]
layout = "6_final"

[files]
synth = "build/synth/bangkok_bss.v"
def = "build/flow/$layout.def"
gds = "build/flow/$layout.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.held", "u_ring_reset.meta", "u_ring_reset.held", "u_src_reset*.meta", "u_src_reset*.held"]
modes = ["func"]
reason = "the chip reset clears every domain's reset synchronizer at once and is released by two flops on that domain's clock"

[[crossing]]
scheme = "reset"
from = ["src_lock*"]
to = ["u_src_reset*.meta", "u_src_reset*.held"]
modes = ["func"]
reason = "a station's lock flag holds its own source domain in reset and is released by two flops on the station's clock"

# Lock flags into the core
[[crossing]]
scheme = "synchroniser"
from = ["src_lock*"]
to = ["u_src_sync*.u_lock_sync.stage"]
reason = "the core takes each lock flag as data through a two-flop synchronizer, so no asynchronous edge reaches core state"

# Source domains to the core
[[crossing]]
scheme = "synchroniser"
from = ["u_src_port*.gray_word"]
stages = 3
reason = "Gray word pointer, one bit changes per word; three stages so the core sees the lock fall before the pointer's return to zero"

[[crossing]]
scheme = "synchroniser"
from = ["u_src_port*.block_toggle"]
reason = "toggle that announces a new block sum"

[[crossing]]
scheme = "qualified"
from = ["u_src_port*.block_sum"]
reason = "held for a whole block of 1,024 bits and taken only after its toggle has passed the synchronizer"

# Register ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.write_toggle", "u_ring.request_toggle", "u_ring.ack_toggle"]
reason = "write, read request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_hold_addr", "u_ring.write_hold_data"]
reason = "a ring write's address and data are held from the write toggle until the next frame and loaded by the core after the toggle's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot"]
reason = "the core's snapshot is held from the acknowledge toggle until the next request and read by the ring after the toggle's synchronizer"

# Port budgets in shift, and of the scan ports
[[timing.port]]
name = ["src_soft*", "src_valid*"]
modes = ["shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 50.0]
