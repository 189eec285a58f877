# bangkok_bss sign-off configuration, 126.72 MHz grade (21.12 Mb/s)
# The same layout as the 115.2 MHz grade (signoff/bangkok_bss.common.toml),
# timed with the core clock at 7.89 ns and the sources at 47.35 ns. The bench
# runs as at the 115.2 MHz grade: the RTL has no delays, so a run with every
# clock and event 1.1 times faster is the same run, cycle for cycle
# (specification, section Speed grades).
include = ["signoff/bangkok_bss_127mhz.limits.toml", "signoff/bangkok_bss.common.toml", "signoff/bangkok_bss.layout.toml"]

# Power: the 115.2 MHz grade's goal of 28.3 mW scaled by the clock, 1.1 times,
# since nearly all of the power at the workload switches with the clocks
# (leakage was 0.012 mW in release 1.5's sign-off). Cell area is one
# layout's and is judged at the 115.2 MHz grade alone.
[[goal]]
figure = "power_mw"
max = 31.1

# The power check runs the workload at this grade's clocks, core at 7.89 ns
# and sources at 47.35 ns. Its own case times every clock and event 1.1 times
# faster. The 115.2 MHz case run at 7.89 ns would keep the sources at
# 19.2 Mb/s, with the core waiting for them, and its expected outputs are
# dated for 8.68 ns.
[power]
workload = "+test=workload_127mhz +period_ns=7.89"

# Scan shift runs at 25 MHz at both grades, so the shift mode's SDC is the
# 115.2 MHz grade's.
[[mode]]
name = "func"
sdc = ["flow/constraints/func_127mhz.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
