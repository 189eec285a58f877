# Functional mode, 126.72 MHz grade (21.12 Mb/s)
# The same constraints as the 115.2 MHz grade's functional mode, with the core
# clock at 1.1 times its frequency and the sources up to 21.12 MHz. Setup
# uncertainty stays 3% of each period and the port budgets stay in percent
# (common.sdc); ring and scan shift are unchanged.

# Clocks
set core_period 7.89
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]

set source_period 47.35
foreach source {0 1 2 3} {
  create_clock -name src_clk$source -period $source_period [get_ports src_clk$source]
}
set_clock_uncertainty -setup 1.42 [get_clocks src_clk*]

set ring_period 40.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# Test pins
# In function test_mode is tied low by the chip, so every reset comes from its
# synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in function, so each scan flop loads its functional input
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/common.sdc
