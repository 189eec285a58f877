# bangkok_bss sign-off configuration shared by both speed grades and layouts
# Each grade's configuration includes its own limits, this file and the
# layout that it judges, and adds its goals and the SDC of each mode:
# signoff/bangkok_bss.toml for the 115.2 MHz grade and
# signoff/bangkok_bss_127mhz.toml for the 126.72 MHz grade judge the layout
# of record (signoff/bangkok_bss.layout.toml); signoff/bangkok_bss_trial.toml
# and signoff/bangkok_bss_127mhz_trial.toml judge the trial of the metal-only
# ECO stage (signoff/bangkok_bss.trial.toml).
design = "design.json"

# Runs of the bench beyond the twelve that design.json may list: moves, one
# run for each function fault mended in release 1.9, and dating for the
# search unit's settling after a dating, mended after it. history also holds
# the windows behind a far full search, mended with dating. lockfall's last
# part also checks that rst_n clears every source's held block sum and
# toggle. An extra bench counts for coverage and mutants but not at a
# release.
[[extra_bench]]
top = "bangkok_bss_tb"
files = ["tb/bangkok_bss_tb.sv"]
plusargs = ["+test=moves", "+test=handover", "+test=lockfall", "+test=history", "+test=dating", "+test=overrun", "+test=reach"]

# Each run for a mended fault must fail on the RTL before the mend: the
# patch puts that RTL back (release 1.8's for the first three, release
# 1.9's for the next two, release 1.10's first rejoin count for the last),
# and the run of the extra bench fails on it.
[[fault]]
patch = "tests/faults/handover_retire.patch"
command = "make bench BENCH_RUNS=+test=handover"
says = "FAIL"

[[fault]]
patch = "tests/faults/block_sum_reset.patch"
command = "make bench BENCH_RUNS=+test=lockfall"
says = "FAIL"

[[fault]]
patch = "tests/faults/history_depth.patch"
command = "make bench BENCH_RUNS=+test=history"
says = "FAIL"

[[fault]]
patch = "tests/faults/dating_settle.patch"
command = "make bench BENCH_RUNS=+test=dating"
says = "FAIL"

[[fault]]
patch = "tests/faults/window_reach.patch"
command = "make bench BENCH_RUNS=+test=history"
says = "FAIL"

[[fault]]
patch = "tests/faults/reference_depth.patch"
command = "make bench BENCH_RUNS=+test=reach"
says = "FAIL"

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
stages = 4
reason = "toggle that announces a new block sum; four stages against the lock's two, so that the core sees a lock fall that races a block's end first"

[[crossing]]
scheme = "qualified"
from = ["u_src_port*.block_sum"]
reason = "held from its toggle until the next block ends, 1,024 accepted bits at least, cleared by rst_n alone, and taken only after its toggle has passed the four-flop synchronizer while the lock is seen high"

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

# Hand-off views, committed by make handoff from the forms that make views writes
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/views/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/views/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/views/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/*.csv"
built = "build/views/handoff/*.csv"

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

# Feed points, written by scripts/feed_points.py (TopMetal1 under a TopMetal2 grid of 200 um pitch a net)
[power]
sources.VDD = [
  ["TopMetal1", 10.760, 50.000],
  ["TopMetal1", 10.760, 250.000],
  ["TopMetal1", 10.760, 450.000],
  ["TopMetal1", 10.760, 1050.000],
  ["TopMetal1", 10.760, 1250.000],
  ["TopMetal1", 10.760, 1450.000],
  ["TopMetal1", 44.880, 50.000],
  ["TopMetal1", 44.880, 250.000],
  ["TopMetal1", 44.880, 450.000],
  ["TopMetal1", 44.880, 650.000],
  ["TopMetal1", 44.880, 850.000],
  ["TopMetal1", 44.880, 1050.000],
  ["TopMetal1", 44.880, 1250.000],
  ["TopMetal1", 44.880, 1450.000],
  ["TopMetal1", 95.280, 50.000],
  ["TopMetal1", 95.280, 250.000],
  ["TopMetal1", 95.280, 450.000],
  ["TopMetal1", 95.280, 650.000],
  ["TopMetal1", 95.280, 850.000],
  ["TopMetal1", 95.280, 1050.000],
  ["TopMetal1", 95.280, 1250.000],
  ["TopMetal1", 95.280, 1450.000],
  ["TopMetal1", 145.680, 50.000],
  ["TopMetal1", 145.680, 250.000],
  ["TopMetal1", 145.680, 450.000],
  ["TopMetal1", 145.680, 650.000],
  ["TopMetal1", 145.680, 850.000],
  ["TopMetal1", 145.680, 1050.000],
  ["TopMetal1", 145.680, 1250.000],
  ["TopMetal1", 145.680, 1450.000],
  ["TopMetal1", 196.080, 50.000],
  ["TopMetal1", 196.080, 250.000],
  ["TopMetal1", 196.080, 450.000],
  ["TopMetal1", 196.080, 650.000],
  ["TopMetal1", 196.080, 850.000],
  ["TopMetal1", 196.080, 1050.000],
  ["TopMetal1", 196.080, 1250.000],
  ["TopMetal1", 196.080, 1450.000],
  ["TopMetal1", 246.480, 50.000],
  ["TopMetal1", 246.480, 250.000],
  ["TopMetal1", 246.480, 450.000],
  ["TopMetal1", 246.480, 650.000],
  ["TopMetal1", 246.480, 850.000],
  ["TopMetal1", 246.480, 1050.000],
  ["TopMetal1", 246.480, 1250.000],
  ["TopMetal1", 246.480, 1450.000],
  ["TopMetal1", 296.880, 50.000],
  ["TopMetal1", 296.880, 250.000],
  ["TopMetal1", 296.880, 450.000],
  ["TopMetal1", 296.880, 650.000],
  ["TopMetal1", 296.880, 850.000],
  ["TopMetal1", 296.880, 1050.000],
  ["TopMetal1", 296.880, 1250.000],
  ["TopMetal1", 296.880, 1450.000],
  ["TopMetal1", 347.280, 50.000],
  ["TopMetal1", 347.280, 250.000],
  ["TopMetal1", 347.280, 450.000],
  ["TopMetal1", 347.280, 650.000],
  ["TopMetal1", 347.280, 850.000],
  ["TopMetal1", 347.280, 1050.000],
  ["TopMetal1", 347.280, 1250.000],
  ["TopMetal1", 347.280, 1450.000],
  ["TopMetal1", 397.680, 50.000],
  ["TopMetal1", 397.680, 250.000],
  ["TopMetal1", 397.680, 450.000],
  ["TopMetal1", 397.680, 650.000],
  ["TopMetal1", 397.680, 850.000],
  ["TopMetal1", 397.680, 1050.000],
  ["TopMetal1", 397.680, 1250.000],
  ["TopMetal1", 397.680, 1450.000],
  ["TopMetal1", 448.080, 50.000],
  ["TopMetal1", 448.080, 250.000],
  ["TopMetal1", 448.080, 450.000],
  ["TopMetal1", 448.080, 650.000],
  ["TopMetal1", 448.080, 850.000],
  ["TopMetal1", 448.080, 1050.000],
  ["TopMetal1", 448.080, 1250.000],
  ["TopMetal1", 448.080, 1450.000],
  ["TopMetal1", 498.480, 50.000],
  ["TopMetal1", 498.480, 250.000],
  ["TopMetal1", 498.480, 450.000],
  ["TopMetal1", 498.480, 650.000],
  ["TopMetal1", 498.480, 850.000],
  ["TopMetal1", 498.480, 1050.000],
  ["TopMetal1", 498.480, 1250.000],
  ["TopMetal1", 498.480, 1450.000],
  ["TopMetal1", 548.880, 50.000],
  ["TopMetal1", 548.880, 250.000],
  ["TopMetal1", 548.880, 450.000],
  ["TopMetal1", 548.880, 650.000],
  ["TopMetal1", 548.880, 850.000],
  ["TopMetal1", 548.880, 1050.000],
  ["TopMetal1", 548.880, 1250.000],
  ["TopMetal1", 548.880, 1450.000],
  ["TopMetal1", 599.280, 50.000],
  ["TopMetal1", 599.280, 250.000],
  ["TopMetal1", 599.280, 450.000],
  ["TopMetal1", 599.280, 650.000],
  ["TopMetal1", 599.280, 850.000],
  ["TopMetal1", 599.280, 1050.000],
  ["TopMetal1", 599.280, 1250.000],
  ["TopMetal1", 599.280, 1450.000],
  ["TopMetal1", 649.680, 50.000],
  ["TopMetal1", 649.680, 250.000],
  ["TopMetal1", 649.680, 450.000],
  ["TopMetal1", 649.680, 650.000],
  ["TopMetal1", 649.680, 850.000],
  ["TopMetal1", 649.680, 1050.000],
  ["TopMetal1", 649.680, 1250.000],
  ["TopMetal1", 649.680, 1450.000],
  ["TopMetal1", 700.080, 50.000],
  ["TopMetal1", 700.080, 250.000],
  ["TopMetal1", 700.080, 450.000],
  ["TopMetal1", 700.080, 650.000],
  ["TopMetal1", 700.080, 850.000],
  ["TopMetal1", 700.080, 1050.000],
  ["TopMetal1", 700.080, 1250.000],
  ["TopMetal1", 700.080, 1450.000],
  ["TopMetal1", 750.480, 50.000],
  ["TopMetal1", 750.480, 250.000],
  ["TopMetal1", 750.480, 450.000],
  ["TopMetal1", 750.480, 650.000],
  ["TopMetal1", 750.480, 850.000],
  ["TopMetal1", 750.480, 1050.000],
  ["TopMetal1", 750.480, 1250.000],
  ["TopMetal1", 750.480, 1450.000],
  ["TopMetal1", 800.880, 50.000],
  ["TopMetal1", 800.880, 250.000],
  ["TopMetal1", 800.880, 450.000],
  ["TopMetal1", 800.880, 650.000],
  ["TopMetal1", 800.880, 850.000],
  ["TopMetal1", 800.880, 1050.000],
  ["TopMetal1", 800.880, 1250.000],
  ["TopMetal1", 800.880, 1450.000],
  ["TopMetal1", 851.280, 50.000],
  ["TopMetal1", 851.280, 250.000],
  ["TopMetal1", 851.280, 450.000],
  ["TopMetal1", 851.280, 650.000],
  ["TopMetal1", 851.280, 850.000],
  ["TopMetal1", 851.280, 1050.000],
  ["TopMetal1", 851.280, 1250.000],
  ["TopMetal1", 851.280, 1450.000],
  ["TopMetal1", 901.680, 50.000],
  ["TopMetal1", 901.680, 250.000],
  ["TopMetal1", 901.680, 450.000],
  ["TopMetal1", 901.680, 650.000],
  ["TopMetal1", 901.680, 850.000],
  ["TopMetal1", 901.680, 1050.000],
  ["TopMetal1", 901.680, 1250.000],
  ["TopMetal1", 901.680, 1450.000],
  ["TopMetal1", 952.080, 50.000],
  ["TopMetal1", 952.080, 250.000],
  ["TopMetal1", 952.080, 450.000],
  ["TopMetal1", 952.080, 650.000],
  ["TopMetal1", 952.080, 850.000],
  ["TopMetal1", 952.080, 1050.000],
  ["TopMetal1", 952.080, 1250.000],
  ["TopMetal1", 952.080, 1450.000],
  ["TopMetal1", 1002.480, 50.000],
  ["TopMetal1", 1002.480, 250.000],
  ["TopMetal1", 1002.480, 450.000],
  ["TopMetal1", 1002.480, 650.000],
  ["TopMetal1", 1002.480, 850.000],
  ["TopMetal1", 1002.480, 1050.000],
  ["TopMetal1", 1002.480, 1250.000],
  ["TopMetal1", 1002.480, 1450.000],
  ["TopMetal1", 1052.880, 50.000],
  ["TopMetal1", 1052.880, 250.000],
  ["TopMetal1", 1052.880, 450.000],
  ["TopMetal1", 1052.880, 650.000],
  ["TopMetal1", 1052.880, 850.000],
  ["TopMetal1", 1052.880, 1050.000],
  ["TopMetal1", 1052.880, 1250.000],
  ["TopMetal1", 1052.880, 1450.000],
  ["TopMetal1", 1103.280, 50.000],
  ["TopMetal1", 1103.280, 250.000],
  ["TopMetal1", 1103.280, 450.000],
  ["TopMetal1", 1103.280, 650.000],
  ["TopMetal1", 1103.280, 850.000],
  ["TopMetal1", 1103.280, 1050.000],
  ["TopMetal1", 1103.280, 1250.000],
  ["TopMetal1", 1103.280, 1450.000],
  ["TopMetal1", 1153.680, 50.000],
  ["TopMetal1", 1153.680, 250.000],
  ["TopMetal1", 1153.680, 450.000],
  ["TopMetal1", 1153.680, 650.000],
  ["TopMetal1", 1153.680, 850.000],
  ["TopMetal1", 1153.680, 1050.000],
  ["TopMetal1", 1153.680, 1250.000],
  ["TopMetal1", 1153.680, 1450.000],
  ["TopMetal1", 1204.080, 50.000],
  ["TopMetal1", 1204.080, 250.000],
  ["TopMetal1", 1204.080, 450.000],
  ["TopMetal1", 1204.080, 650.000],
  ["TopMetal1", 1204.080, 850.000],
  ["TopMetal1", 1204.080, 1050.000],
  ["TopMetal1", 1204.080, 1250.000],
  ["TopMetal1", 1204.080, 1450.000],
  ["TopMetal1", 1254.480, 50.000],
  ["TopMetal1", 1254.480, 250.000],
  ["TopMetal1", 1254.480, 450.000],
  ["TopMetal1", 1254.480, 650.000],
  ["TopMetal1", 1254.480, 850.000],
  ["TopMetal1", 1254.480, 1050.000],
  ["TopMetal1", 1254.480, 1250.000],
  ["TopMetal1", 1254.480, 1450.000],
  ["TopMetal1", 1304.880, 50.000],
  ["TopMetal1", 1304.880, 250.000],
  ["TopMetal1", 1304.880, 450.000],
  ["TopMetal1", 1304.880, 650.000],
  ["TopMetal1", 1304.880, 850.000],
  ["TopMetal1", 1304.880, 1050.000],
  ["TopMetal1", 1304.880, 1250.000],
  ["TopMetal1", 1304.880, 1450.000],
  ["TopMetal1", 1355.280, 50.000],
  ["TopMetal1", 1355.280, 250.000],
  ["TopMetal1", 1355.280, 450.000],
  ["TopMetal1", 1355.280, 650.000],
  ["TopMetal1", 1355.280, 850.000],
  ["TopMetal1", 1355.280, 1050.000],
  ["TopMetal1", 1355.280, 1250.000],
  ["TopMetal1", 1355.280, 1450.000],
  ["TopMetal1", 1405.680, 50.000],
  ["TopMetal1", 1405.680, 250.000],
  ["TopMetal1", 1405.680, 450.000],
  ["TopMetal1", 1405.680, 650.000],
  ["TopMetal1", 1405.680, 850.000],
  ["TopMetal1", 1405.680, 1050.000],
  ["TopMetal1", 1405.680, 1250.000],
  ["TopMetal1", 1405.680, 1450.000],
  ["TopMetal1", 1456.080, 50.000],
  ["TopMetal1", 1456.080, 250.000],
  ["TopMetal1", 1456.080, 450.000],
  ["TopMetal1", 1456.080, 650.000],
  ["TopMetal1", 1456.080, 850.000],
  ["TopMetal1", 1456.080, 1050.000],
  ["TopMetal1", 1456.080, 1250.000],
  ["TopMetal1", 1456.080, 1450.000],
  ["TopMetal1", 1506.480, 50.000],
  ["TopMetal1", 1506.480, 250.000],
  ["TopMetal1", 1506.480, 450.000],
  ["TopMetal1", 1506.480, 650.000],
  ["TopMetal1", 1506.480, 850.000],
  ["TopMetal1", 1506.480, 1050.000],
  ["TopMetal1", 1506.480, 1250.000],
  ["TopMetal1", 1506.480, 1450.000],
  ["TopMetal1", 1556.880, 50.000],
  ["TopMetal1", 1556.880, 250.000],
  ["TopMetal1", 1556.880, 450.000],
  ["TopMetal1", 1556.880, 650.000],
  ["TopMetal1", 1556.880, 850.000],
  ["TopMetal1", 1556.880, 1050.000],
  ["TopMetal1", 1556.880, 1250.000],
  ["TopMetal1", 1556.880, 1450.000],
  ["TopMetal1", 1607.280, 50.000],
  ["TopMetal1", 1607.280, 250.000],
  ["TopMetal1", 1607.280, 450.000],
  ["TopMetal1", 1607.280, 650.000],
  ["TopMetal1", 1607.280, 850.000],
  ["TopMetal1", 1607.280, 1050.000],
  ["TopMetal1", 1607.280, 1250.000],
  ["TopMetal1", 1607.280, 1450.000],
  ["TopMetal1", 1657.680, 50.000],
  ["TopMetal1", 1657.680, 250.000],
  ["TopMetal1", 1657.680, 450.000],
  ["TopMetal1", 1657.680, 650.000],
  ["TopMetal1", 1657.680, 850.000],
  ["TopMetal1", 1657.680, 1050.000],
  ["TopMetal1", 1657.680, 1250.000],
  ["TopMetal1", 1657.680, 1450.000],
  ["TopMetal1", 1708.080, 50.000],
  ["TopMetal1", 1708.080, 250.000],
  ["TopMetal1", 1708.080, 450.000],
  ["TopMetal1", 1708.080, 650.000],
  ["TopMetal1", 1708.080, 850.000],
  ["TopMetal1", 1708.080, 1050.000],
  ["TopMetal1", 1708.080, 1250.000],
  ["TopMetal1", 1708.080, 1450.000],
  ["TopMetal1", 1758.480, 50.000],
  ["TopMetal1", 1758.480, 250.000],
  ["TopMetal1", 1758.480, 450.000],
  ["TopMetal1", 1758.480, 650.000],
  ["TopMetal1", 1758.480, 850.000],
  ["TopMetal1", 1758.480, 1050.000],
  ["TopMetal1", 1758.480, 1250.000],
  ["TopMetal1", 1758.480, 1450.000],
  ["TopMetal1", 1808.880, 50.000],
  ["TopMetal1", 1808.880, 250.000],
  ["TopMetal1", 1808.880, 450.000],
  ["TopMetal1", 1808.880, 650.000],
  ["TopMetal1", 1808.880, 850.000],
  ["TopMetal1", 1808.880, 1050.000],
  ["TopMetal1", 1808.880, 1250.000],
  ["TopMetal1", 1808.880, 1450.000],
  ["TopMetal1", 1859.280, 50.000],
  ["TopMetal1", 1859.280, 250.000],
  ["TopMetal1", 1859.280, 450.000],
  ["TopMetal1", 1859.280, 650.000],
  ["TopMetal1", 1859.280, 850.000],
  ["TopMetal1", 1859.280, 1050.000],
  ["TopMetal1", 1859.280, 1250.000],
  ["TopMetal1", 1859.280, 1450.000],
  ["TopMetal1", 1909.680, 50.000],
  ["TopMetal1", 1909.680, 250.000],
  ["TopMetal1", 1909.680, 450.000],
  ["TopMetal1", 1909.680, 650.000],
  ["TopMetal1", 1909.680, 850.000],
  ["TopMetal1", 1909.680, 1050.000],
  ["TopMetal1", 1909.680, 1250.000],
  ["TopMetal1", 1909.680, 1450.000],
  ["TopMetal1", 1960.080, 50.000],
  ["TopMetal1", 1960.080, 250.000],
  ["TopMetal1", 1960.080, 450.000],
  ["TopMetal1", 1960.080, 650.000],
  ["TopMetal1", 1960.080, 850.000],
  ["TopMetal1", 1960.080, 1050.000],
  ["TopMetal1", 1960.080, 1250.000],
  ["TopMetal1", 1960.080, 1450.000],
  ["TopMetal1", 2010.480, 50.000],
  ["TopMetal1", 2010.480, 250.000],
  ["TopMetal1", 2010.480, 450.000],
  ["TopMetal1", 2010.480, 650.000],
  ["TopMetal1", 2010.480, 850.000],
  ["TopMetal1", 2010.480, 1050.000],
  ["TopMetal1", 2010.480, 1250.000],
  ["TopMetal1", 2010.480, 1450.000],
  ["TopMetal1", 2060.880, 50.000],
  ["TopMetal1", 2060.880, 250.000],
  ["TopMetal1", 2060.880, 450.000],
  ["TopMetal1", 2060.880, 650.000],
  ["TopMetal1", 2060.880, 850.000],
  ["TopMetal1", 2060.880, 1050.000],
  ["TopMetal1", 2060.880, 1250.000],
  ["TopMetal1", 2060.880, 1450.000],
  ["TopMetal1", 2111.280, 50.000],
  ["TopMetal1", 2111.280, 250.000],
  ["TopMetal1", 2111.280, 450.000],
  ["TopMetal1", 2111.280, 650.000],
  ["TopMetal1", 2111.280, 850.000],
  ["TopMetal1", 2111.280, 1050.000],
  ["TopMetal1", 2111.280, 1250.000],
  ["TopMetal1", 2161.680, 50.000],
  ["TopMetal1", 2161.680, 250.000],
  ["TopMetal1", 2161.680, 450.000],
  ["TopMetal1", 2161.680, 650.000],
  ["TopMetal1", 2161.680, 850.000],
  ["TopMetal1", 2161.680, 1050.000],
  ["TopMetal1", 2161.680, 1250.000],
  ["TopMetal1", 2212.080, 50.000],
  ["TopMetal1", 2212.080, 250.000],
  ["TopMetal1", 2212.080, 450.000],
  ["TopMetal1", 2212.080, 650.000],
  ["TopMetal1", 2212.080, 850.000],
  ["TopMetal1", 2212.080, 1050.000],
  ["TopMetal1", 2212.080, 1250.000],
]
sources.VSS = [
  ["TopMetal1", 19.680, 150.000],
  ["TopMetal1", 19.680, 350.000],
  ["TopMetal1", 19.680, 550.000],
  ["TopMetal1", 19.680, 750.000],
  ["TopMetal1", 19.680, 950.000],
  ["TopMetal1", 19.680, 1150.000],
  ["TopMetal1", 19.680, 1350.000],
  ["TopMetal1", 19.680, 1550.000],
  ["TopMetal1", 70.080, 150.000],
  ["TopMetal1", 70.080, 350.000],
  ["TopMetal1", 70.080, 550.000],
  ["TopMetal1", 70.080, 750.000],
  ["TopMetal1", 70.080, 950.000],
  ["TopMetal1", 70.080, 1150.000],
  ["TopMetal1", 70.080, 1350.000],
  ["TopMetal1", 70.080, 1550.000],
  ["TopMetal1", 120.480, 150.000],
  ["TopMetal1", 120.480, 350.000],
  ["TopMetal1", 120.480, 550.000],
  ["TopMetal1", 120.480, 750.000],
  ["TopMetal1", 120.480, 950.000],
  ["TopMetal1", 120.480, 1150.000],
  ["TopMetal1", 120.480, 1350.000],
  ["TopMetal1", 120.480, 1550.000],
  ["TopMetal1", 170.880, 150.000],
  ["TopMetal1", 170.880, 350.000],
  ["TopMetal1", 170.880, 550.000],
  ["TopMetal1", 170.880, 750.000],
  ["TopMetal1", 170.880, 950.000],
  ["TopMetal1", 170.880, 1150.000],
  ["TopMetal1", 170.880, 1350.000],
  ["TopMetal1", 170.880, 1550.000],
  ["TopMetal1", 221.280, 150.000],
  ["TopMetal1", 221.280, 350.000],
  ["TopMetal1", 221.280, 550.000],
  ["TopMetal1", 221.280, 750.000],
  ["TopMetal1", 221.280, 950.000],
  ["TopMetal1", 221.280, 1150.000],
  ["TopMetal1", 221.280, 1350.000],
  ["TopMetal1", 221.280, 1550.000],
  ["TopMetal1", 271.680, 150.000],
  ["TopMetal1", 271.680, 350.000],
  ["TopMetal1", 271.680, 550.000],
  ["TopMetal1", 271.680, 750.000],
  ["TopMetal1", 271.680, 950.000],
  ["TopMetal1", 271.680, 1150.000],
  ["TopMetal1", 271.680, 1350.000],
  ["TopMetal1", 271.680, 1550.000],
  ["TopMetal1", 322.080, 150.000],
  ["TopMetal1", 322.080, 350.000],
  ["TopMetal1", 322.080, 550.000],
  ["TopMetal1", 322.080, 750.000],
  ["TopMetal1", 322.080, 950.000],
  ["TopMetal1", 322.080, 1150.000],
  ["TopMetal1", 322.080, 1350.000],
  ["TopMetal1", 322.080, 1550.000],
  ["TopMetal1", 372.480, 150.000],
  ["TopMetal1", 372.480, 350.000],
  ["TopMetal1", 372.480, 550.000],
  ["TopMetal1", 372.480, 750.000],
  ["TopMetal1", 372.480, 950.000],
  ["TopMetal1", 372.480, 1150.000],
  ["TopMetal1", 372.480, 1350.000],
  ["TopMetal1", 372.480, 1550.000],
  ["TopMetal1", 422.880, 150.000],
  ["TopMetal1", 422.880, 350.000],
  ["TopMetal1", 422.880, 550.000],
  ["TopMetal1", 422.880, 750.000],
  ["TopMetal1", 422.880, 950.000],
  ["TopMetal1", 422.880, 1150.000],
  ["TopMetal1", 422.880, 1350.000],
  ["TopMetal1", 422.880, 1550.000],
  ["TopMetal1", 473.280, 150.000],
  ["TopMetal1", 473.280, 350.000],
  ["TopMetal1", 473.280, 550.000],
  ["TopMetal1", 473.280, 750.000],
  ["TopMetal1", 473.280, 950.000],
  ["TopMetal1", 473.280, 1150.000],
  ["TopMetal1", 473.280, 1350.000],
  ["TopMetal1", 473.280, 1550.000],
  ["TopMetal1", 523.680, 150.000],
  ["TopMetal1", 523.680, 350.000],
  ["TopMetal1", 523.680, 550.000],
  ["TopMetal1", 523.680, 750.000],
  ["TopMetal1", 523.680, 950.000],
  ["TopMetal1", 523.680, 1150.000],
  ["TopMetal1", 523.680, 1350.000],
  ["TopMetal1", 523.680, 1550.000],
  ["TopMetal1", 574.080, 150.000],
  ["TopMetal1", 574.080, 350.000],
  ["TopMetal1", 574.080, 550.000],
  ["TopMetal1", 574.080, 750.000],
  ["TopMetal1", 574.080, 950.000],
  ["TopMetal1", 574.080, 1150.000],
  ["TopMetal1", 574.080, 1350.000],
  ["TopMetal1", 574.080, 1550.000],
  ["TopMetal1", 624.480, 150.000],
  ["TopMetal1", 624.480, 350.000],
  ["TopMetal1", 624.480, 550.000],
  ["TopMetal1", 624.480, 750.000],
  ["TopMetal1", 624.480, 950.000],
  ["TopMetal1", 624.480, 1150.000],
  ["TopMetal1", 624.480, 1350.000],
  ["TopMetal1", 624.480, 1550.000],
  ["TopMetal1", 674.880, 150.000],
  ["TopMetal1", 674.880, 350.000],
  ["TopMetal1", 674.880, 550.000],
  ["TopMetal1", 674.880, 750.000],
  ["TopMetal1", 674.880, 950.000],
  ["TopMetal1", 674.880, 1150.000],
  ["TopMetal1", 674.880, 1350.000],
  ["TopMetal1", 674.880, 1550.000],
  ["TopMetal1", 725.280, 150.000],
  ["TopMetal1", 725.280, 350.000],
  ["TopMetal1", 725.280, 550.000],
  ["TopMetal1", 725.280, 750.000],
  ["TopMetal1", 725.280, 950.000],
  ["TopMetal1", 725.280, 1150.000],
  ["TopMetal1", 725.280, 1350.000],
  ["TopMetal1", 725.280, 1550.000],
  ["TopMetal1", 775.680, 150.000],
  ["TopMetal1", 775.680, 350.000],
  ["TopMetal1", 775.680, 550.000],
  ["TopMetal1", 775.680, 750.000],
  ["TopMetal1", 775.680, 950.000],
  ["TopMetal1", 775.680, 1150.000],
  ["TopMetal1", 775.680, 1350.000],
  ["TopMetal1", 775.680, 1550.000],
  ["TopMetal1", 826.080, 150.000],
  ["TopMetal1", 826.080, 350.000],
  ["TopMetal1", 826.080, 550.000],
  ["TopMetal1", 826.080, 750.000],
  ["TopMetal1", 826.080, 950.000],
  ["TopMetal1", 826.080, 1150.000],
  ["TopMetal1", 826.080, 1350.000],
  ["TopMetal1", 826.080, 1550.000],
  ["TopMetal1", 876.480, 150.000],
  ["TopMetal1", 876.480, 350.000],
  ["TopMetal1", 876.480, 550.000],
  ["TopMetal1", 876.480, 750.000],
  ["TopMetal1", 876.480, 950.000],
  ["TopMetal1", 876.480, 1150.000],
  ["TopMetal1", 876.480, 1350.000],
  ["TopMetal1", 876.480, 1550.000],
  ["TopMetal1", 926.880, 150.000],
  ["TopMetal1", 926.880, 350.000],
  ["TopMetal1", 926.880, 550.000],
  ["TopMetal1", 926.880, 750.000],
  ["TopMetal1", 926.880, 950.000],
  ["TopMetal1", 926.880, 1150.000],
  ["TopMetal1", 926.880, 1350.000],
  ["TopMetal1", 926.880, 1550.000],
  ["TopMetal1", 977.280, 150.000],
  ["TopMetal1", 977.280, 350.000],
  ["TopMetal1", 977.280, 550.000],
  ["TopMetal1", 977.280, 750.000],
  ["TopMetal1", 977.280, 950.000],
  ["TopMetal1", 977.280, 1150.000],
  ["TopMetal1", 977.280, 1350.000],
  ["TopMetal1", 977.280, 1550.000],
  ["TopMetal1", 1027.680, 150.000],
  ["TopMetal1", 1027.680, 350.000],
  ["TopMetal1", 1027.680, 550.000],
  ["TopMetal1", 1027.680, 750.000],
  ["TopMetal1", 1027.680, 950.000],
  ["TopMetal1", 1027.680, 1150.000],
  ["TopMetal1", 1027.680, 1350.000],
  ["TopMetal1", 1027.680, 1550.000],
  ["TopMetal1", 1078.080, 150.000],
  ["TopMetal1", 1078.080, 350.000],
  ["TopMetal1", 1078.080, 550.000],
  ["TopMetal1", 1078.080, 750.000],
  ["TopMetal1", 1078.080, 950.000],
  ["TopMetal1", 1078.080, 1150.000],
  ["TopMetal1", 1078.080, 1350.000],
  ["TopMetal1", 1078.080, 1550.000],
  ["TopMetal1", 1128.480, 150.000],
  ["TopMetal1", 1128.480, 350.000],
  ["TopMetal1", 1128.480, 550.000],
  ["TopMetal1", 1128.480, 750.000],
  ["TopMetal1", 1128.480, 950.000],
  ["TopMetal1", 1128.480, 1150.000],
  ["TopMetal1", 1128.480, 1350.000],
  ["TopMetal1", 1128.480, 1550.000],
  ["TopMetal1", 1178.880, 150.000],
  ["TopMetal1", 1178.880, 350.000],
  ["TopMetal1", 1178.880, 550.000],
  ["TopMetal1", 1178.880, 750.000],
  ["TopMetal1", 1178.880, 950.000],
  ["TopMetal1", 1178.880, 1150.000],
  ["TopMetal1", 1178.880, 1350.000],
  ["TopMetal1", 1178.880, 1550.000],
  ["TopMetal1", 1229.280, 150.000],
  ["TopMetal1", 1229.280, 350.000],
  ["TopMetal1", 1229.280, 550.000],
  ["TopMetal1", 1229.280, 750.000],
  ["TopMetal1", 1229.280, 950.000],
  ["TopMetal1", 1229.280, 1150.000],
  ["TopMetal1", 1229.280, 1350.000],
  ["TopMetal1", 1229.280, 1550.000],
  ["TopMetal1", 1279.680, 150.000],
  ["TopMetal1", 1279.680, 350.000],
  ["TopMetal1", 1279.680, 550.000],
  ["TopMetal1", 1279.680, 750.000],
  ["TopMetal1", 1279.680, 950.000],
  ["TopMetal1", 1279.680, 1150.000],
  ["TopMetal1", 1279.680, 1350.000],
  ["TopMetal1", 1279.680, 1550.000],
  ["TopMetal1", 1330.080, 150.000],
  ["TopMetal1", 1330.080, 350.000],
  ["TopMetal1", 1330.080, 550.000],
  ["TopMetal1", 1330.080, 750.000],
  ["TopMetal1", 1330.080, 950.000],
  ["TopMetal1", 1330.080, 1150.000],
  ["TopMetal1", 1330.080, 1350.000],
  ["TopMetal1", 1330.080, 1550.000],
  ["TopMetal1", 1380.480, 150.000],
  ["TopMetal1", 1380.480, 350.000],
  ["TopMetal1", 1380.480, 550.000],
  ["TopMetal1", 1380.480, 750.000],
  ["TopMetal1", 1380.480, 950.000],
  ["TopMetal1", 1380.480, 1150.000],
  ["TopMetal1", 1380.480, 1350.000],
  ["TopMetal1", 1380.480, 1550.000],
  ["TopMetal1", 1430.880, 150.000],
  ["TopMetal1", 1430.880, 350.000],
  ["TopMetal1", 1430.880, 550.000],
  ["TopMetal1", 1430.880, 750.000],
  ["TopMetal1", 1430.880, 950.000],
  ["TopMetal1", 1430.880, 1150.000],
  ["TopMetal1", 1430.880, 1350.000],
  ["TopMetal1", 1430.880, 1550.000],
  ["TopMetal1", 1481.280, 150.000],
  ["TopMetal1", 1481.280, 350.000],
  ["TopMetal1", 1481.280, 550.000],
  ["TopMetal1", 1481.280, 750.000],
  ["TopMetal1", 1481.280, 950.000],
  ["TopMetal1", 1481.280, 1150.000],
  ["TopMetal1", 1481.280, 1350.000],
  ["TopMetal1", 1481.280, 1550.000],
  ["TopMetal1", 1531.680, 150.000],
  ["TopMetal1", 1531.680, 350.000],
  ["TopMetal1", 1531.680, 550.000],
  ["TopMetal1", 1531.680, 750.000],
  ["TopMetal1", 1531.680, 950.000],
  ["TopMetal1", 1531.680, 1150.000],
  ["TopMetal1", 1531.680, 1350.000],
  ["TopMetal1", 1531.680, 1550.000],
  ["TopMetal1", 1582.080, 150.000],
  ["TopMetal1", 1582.080, 350.000],
  ["TopMetal1", 1582.080, 550.000],
  ["TopMetal1", 1582.080, 750.000],
  ["TopMetal1", 1582.080, 950.000],
  ["TopMetal1", 1582.080, 1150.000],
  ["TopMetal1", 1582.080, 1350.000],
  ["TopMetal1", 1582.080, 1550.000],
  ["TopMetal1", 1632.480, 150.000],
  ["TopMetal1", 1632.480, 350.000],
  ["TopMetal1", 1632.480, 550.000],
  ["TopMetal1", 1632.480, 750.000],
  ["TopMetal1", 1632.480, 950.000],
  ["TopMetal1", 1632.480, 1150.000],
  ["TopMetal1", 1632.480, 1350.000],
  ["TopMetal1", 1632.480, 1550.000],
  ["TopMetal1", 1682.880, 150.000],
  ["TopMetal1", 1682.880, 350.000],
  ["TopMetal1", 1682.880, 550.000],
  ["TopMetal1", 1682.880, 750.000],
  ["TopMetal1", 1682.880, 950.000],
  ["TopMetal1", 1682.880, 1150.000],
  ["TopMetal1", 1682.880, 1350.000],
  ["TopMetal1", 1682.880, 1550.000],
  ["TopMetal1", 1733.280, 150.000],
  ["TopMetal1", 1733.280, 350.000],
  ["TopMetal1", 1733.280, 550.000],
  ["TopMetal1", 1733.280, 750.000],
  ["TopMetal1", 1733.280, 950.000],
  ["TopMetal1", 1733.280, 1150.000],
  ["TopMetal1", 1733.280, 1350.000],
  ["TopMetal1", 1733.280, 1550.000],
  ["TopMetal1", 1783.680, 150.000],
  ["TopMetal1", 1783.680, 350.000],
  ["TopMetal1", 1783.680, 550.000],
  ["TopMetal1", 1783.680, 750.000],
  ["TopMetal1", 1783.680, 950.000],
  ["TopMetal1", 1783.680, 1150.000],
  ["TopMetal1", 1783.680, 1350.000],
  ["TopMetal1", 1783.680, 1550.000],
  ["TopMetal1", 1834.080, 150.000],
  ["TopMetal1", 1834.080, 350.000],
  ["TopMetal1", 1834.080, 550.000],
  ["TopMetal1", 1834.080, 750.000],
  ["TopMetal1", 1834.080, 950.000],
  ["TopMetal1", 1834.080, 1150.000],
  ["TopMetal1", 1834.080, 1350.000],
  ["TopMetal1", 1834.080, 1550.000],
  ["TopMetal1", 1884.480, 150.000],
  ["TopMetal1", 1884.480, 350.000],
  ["TopMetal1", 1884.480, 550.000],
  ["TopMetal1", 1884.480, 750.000],
  ["TopMetal1", 1884.480, 950.000],
  ["TopMetal1", 1884.480, 1150.000],
  ["TopMetal1", 1884.480, 1350.000],
  ["TopMetal1", 1884.480, 1550.000],
  ["TopMetal1", 1934.880, 150.000],
  ["TopMetal1", 1934.880, 350.000],
  ["TopMetal1", 1934.880, 550.000],
  ["TopMetal1", 1934.880, 750.000],
  ["TopMetal1", 1934.880, 950.000],
  ["TopMetal1", 1934.880, 1150.000],
  ["TopMetal1", 1934.880, 1350.000],
  ["TopMetal1", 1934.880, 1550.000],
  ["TopMetal1", 1985.280, 150.000],
  ["TopMetal1", 1985.280, 350.000],
  ["TopMetal1", 1985.280, 550.000],
  ["TopMetal1", 1985.280, 750.000],
  ["TopMetal1", 1985.280, 950.000],
  ["TopMetal1", 1985.280, 1150.000],
  ["TopMetal1", 1985.280, 1350.000],
  ["TopMetal1", 1985.280, 1550.000],
  ["TopMetal1", 2035.680, 150.000],
  ["TopMetal1", 2035.680, 350.000],
  ["TopMetal1", 2035.680, 550.000],
  ["TopMetal1", 2035.680, 750.000],
  ["TopMetal1", 2035.680, 950.000],
  ["TopMetal1", 2035.680, 1150.000],
  ["TopMetal1", 2035.680, 1350.000],
  ["TopMetal1", 2035.680, 1550.000],
  ["TopMetal1", 2086.080, 150.000],
  ["TopMetal1", 2086.080, 350.000],
  ["TopMetal1", 2086.080, 550.000],
  ["TopMetal1", 2086.080, 750.000],
  ["TopMetal1", 2086.080, 950.000],
  ["TopMetal1", 2086.080, 1150.000],
  ["TopMetal1", 2086.080, 1350.000],
  ["TopMetal1", 2136.480, 150.000],
  ["TopMetal1", 2136.480, 350.000],
  ["TopMetal1", 2136.480, 550.000],
  ["TopMetal1", 2136.480, 750.000],
  ["TopMetal1", 2136.480, 950.000],
  ["TopMetal1", 2136.480, 1150.000],
  ["TopMetal1", 2136.480, 1350.000],
  ["TopMetal1", 2186.880, 150.000],
  ["TopMetal1", 2186.880, 350.000],
  ["TopMetal1", 2186.880, 550.000],
  ["TopMetal1", 2186.880, 750.000],
  ["TopMetal1", 2186.880, 950.000],
  ["TopMetal1", 2186.880, 1150.000],
  ["TopMetal1", 2186.880, 1350.000],
  ["TopMetal1", 2220.080, 150.000],
  ["TopMetal1", 2220.080, 350.000],
  ["TopMetal1", 2220.080, 550.000],
  ["TopMetal1", 2220.080, 950.000],
  ["TopMetal1", 2220.080, 1350.000],
]
# End of feed points
