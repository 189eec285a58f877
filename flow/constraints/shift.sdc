# Scan shift mode

# Clocks
# The tester runs every clock at 25 MHz during shift.
set core_period 40.0
set source_period 40.0
set ring_period 40.0
foreach clock {core_clk src_clk0 src_clk1 src_clk2 src_clk3 ring_clk} {
  create_clock -name $clock -period 40.0 [get_ports $clock]
}
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test pins
# Shift runs with test_mode high, so every reset comes from test_rst_n.
set_case_analysis 1 [get_ports test_mode]
# scan_en stays high for the whole shift, so each flop loads its scan input
# and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/common.sdc
