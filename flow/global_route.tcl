# Global route, antenna repair and repair on routed wires
read_db $env(FLOW_OUT)/5_cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
source flow/layers.tcl
set reports $env(FLOW_OUT)/reports

# Routes
# No -allow_congestion, so a route that overflows stops the stage.
global_route -congestion_report_file $reports/5_congestion.rpt -verbose

# Antennas
# A 30% margin below the rule leaves room for the detailed routes, which
# differ from the guides.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $reports/5_antennas.rpt

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
buffer_ports -inputs -outputs
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_final.rpt
check_placement -verbose -report_file_name $reports/5_route_placement.rpt

# Reports
estimate_parasitics -global_routing
report_worst_slack -max > $reports/5_route_wns.rpt
report_tns >> $reports/5_route_wns.rpt
report_worst_slack -min >> $reports/5_route_wns.rpt
report_tns -min >> $reports/5_route_wns.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/5_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_electrical.rpt
report_design_area > $reports/5_route_area.rpt

global_connect
source flow/supply_check.tcl
check_supplies

write_db $env(FLOW_OUT)/5_global_route.odb
