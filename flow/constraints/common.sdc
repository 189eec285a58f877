# Ports, derates and crossings shared by both modes

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# Source ports
foreach source {0 1 2 3} {
  set outside [at_mean_arrival src_clk$source]
  set inputs [get_ports [list src_soft$source* src_valid$source]]
  set_input_delay {*}$outside -max [expr {0.45 * $source_period}] $inputs
  set_input_delay {*}$outside -min 0.0 $inputs
}

# Combined output
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports out_*]
set_output_delay {*}$outside -min 0.0 [get_ports out_*]

# Register ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max [expr {0.50 * $ring_period}] [get_ports ring_in_*]
set_input_delay {*}$outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$outside -max [expr {0.50 * $ring_period}] [get_ports ring_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports ring_out_*]

# Scan ports
# Chains 0 to 7 run on core_clk, 8 to 11 on src_clk0 to 3 and 12 on ring_clk.
# The tester gets half of each chain clock's period on either side.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12} {
  set clock [lindex {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    src_clk0 src_clk1 src_clk2 src_clk3 ring_clk} $chain]
  set period [lindex [list $core_period $source_period $ring_period] [expr {$chain < 8 ? 0 : $chain < 12 ? 1 : 2}]]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Asynchronous inputs
# rst_n, test_rst_n and the lock flags only reach the clear pins of reset
# synchronizers, the reset multiplexers behind them and the first stage of the
# core's lock synchronizers. Each gets a zero delay on the clock it comes
# nearest to, so that its paths start somewhere, and a bound of one core period
# so that an edge lands within one cycle everywhere. Hold is not checked, since
# the synchronizers take any arrival time.
set_input_delay 0.0 -clock core_clk [get_ports {rst_n test_rst_n}]
foreach source {0 1 2 3} {
  set_input_delay 0.0 -clock src_clk$source [get_ports src_lock$source]
}
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n test_rst_n src_lock*}]
set_false_path -hold -from [get_ports {rst_n test_rst_n src_lock*}]

# Gray word pointers
# Only one pointer bit moves per word, so the core needs the bits within a known
# spread, not on a clock edge. We bound each bit at 3.2 ns from its source flop
# to the synchronizer's first stage, the only core flop it reaches, so that with
# the 0.8 ns skew of a source tree the bus skew stays under 4 ns.
foreach source {0 1 2 3} {
  set pointer [get_cells u_src_port$source.gray_word*]
  set_max_delay 3.2 -ignore_clock_latency -from $pointer -to [get_clocks core_clk]
  set_false_path -hold -from $pointer -to [get_clocks core_clk]
}

# Block sums
# A block sum is held from its toggle until the next block ends, 1,024
# accepted bits later at least, since only rst_n clears it, and read only
# after its toggle has passed a four-flop synchronizer. Bounding sum and
# toggle at one core period keeps the sum settled three core cycles before
# it is read.
foreach source {0 1 2 3} {
  set held [get_cells [list u_src_port$source.block_sum* u_src_port$source.block_toggle*]]
  set_max_delay $core_period -ignore_clock_latency -from $held -to [get_clocks core_clk]
  set_false_path -hold -from $held -to [get_clocks core_clk]
}

# Ring writes
# The ring holds a write's address and data from its toggle to the next frame,
# four ring cycles at least, and the core reads them after synchronizing the
# toggle. One core period on data and toggle lets the core act within three
# core cycles of the ring edge.
set held [get_cells {u_ring.write_hold_* u_ring.write_toggle*}]
set_max_delay $core_period -ignore_clock_latency -from $held -to [get_clocks core_clk]
set_false_path -hold -from $held -to [get_clocks core_clk]

# Ring read handshake
# The request toggles on word 0's ring edge, and the acknowledge must reach
# the ring's first synchronizer stage before word 1's edge, 40 ns later, or
# word 3 goes out unread. The core takes up to three core edges after the
# request arrives, so with 5 ns each way the round trip is 36.04 ns at
# 115.2 MHz and 33.67 ns at 126.72 MHz, which leaves 3.96 ns or more for the
# ring tree's skew, setup and settling.
set request [get_cells u_ring.request_toggle*]
set_max_delay 5.0 -ignore_clock_latency -from $request -to [get_clocks core_clk]
set_false_path -hold -from $request -to [get_clocks core_clk]
set acknowledge [get_cells u_ring.ack_toggle*]
set_max_delay 5.0 -ignore_clock_latency -from $acknowledge -to [get_clocks ring_clk]
set_false_path -hold -from $acknowledge -to [get_clocks ring_clk]

# Ring reads
# The core's snapshot is held from its acknowledge toggle until the next
# request. It leaves the core with the acknowledge, and the ring reads it on
# word 3's edge, two ring cycles after the acknowledge must have reached the
# ring's synchronizer. One core period is far inside that.
set held [get_cells u_ring.snapshot*]
set_max_delay $core_period -ignore_clock_latency -from $held -to [get_clocks ring_clk]
set_false_path -hold -from $held -to [get_clocks ring_clk]
