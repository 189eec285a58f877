# Design repair, timing repair and detailed placement
read_db $env(FLOW_OUT)/3_scan_stitch.odb
source flow/views_liberty.tcl
read_sdc flow/constraints/func.sdc
source flow/layers.tcl
set reports $env(FLOW_OUT)/reports
file mkdir $reports

estimate_parasitics -placement

# Port buffers
# Every port that switches gets a buffer of its own at its pin, so that the
# outside load and drive meet one known cell.
buffer_ports -inputs -outputs

# Slew, load and fanout
# scan_en is under case analysis, but its thousands of scan enables still need
# a buffer tree, so the repair takes the ports under case analysis too.
repair_design -case_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_electrical.rpt

# Setup
repair_timing -setup -skip_last_gasp

# The setup repair may rebuild a port's cone with the port's buffer in it,
# so each port that lost its buffer gets one again
buffer_ports -inputs -outputs

detailed_placement
improve_placement
check_placement -verbose -report_file_name $reports/4_placement.rpt

# Reports
# With no tree yet the clocks are ideal. A 0.2 ns edge at every clock pin, as
# the tree will give, keeps the SRAMs' clock to output honest in the figures.
set_clock_transition 0.2 [all_clocks]
estimate_parasitics -placement
report_worst_slack -max > $reports/4_wns.rpt
report_tns >> $reports/4_wns.rpt
report_worst_slack -min >> $reports/4_wns.rpt
report_tns -min >> $reports/4_wns.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/4_hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/4_setup.rpt
report_checks -path_delay max -group_path_count 2000 -format end -digits 3 > $reports/4_setup_ends.rpt
report_failing_paths > $reports/4_failing.rpt

# Slack by clock
set summary [open $reports/4_clocks.rpt w]
foreach group {core_clk src_clk0 src_clk1 src_clk2 src_clk3 ring_clk asynchronous {path delay}} {
  set paths [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  puts $summary [format "%-14s %6d ends  WNS %8.3f  TNS %9.3f" $group [llength $paths] $worst $total]
}
close $summary
report_design_area > $reports/4_area.rpt

global_connect
source flow/supply_check.tcl
check_supplies

write_db $env(FLOW_OUT)/4_detail_place.odb
write_def $env(FLOW_OUT)/4_detail_place.def
write_verilog $env(FLOW_OUT)/4_detail_place.v
