# Fillers and detailed route
read_db $env(FLOW_OUT)/5_global_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
source flow/layers.tcl
set reports $env(FLOW_OUT)/reports

# Fillers
# Plain fillers only, since the kit's decap cells break Metal1 spacing (M1.b)
# beside some cells. They go in before the router, which then routes round
# them.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/6_placement.rpt

detailed_route -output_drc $reports/6_route_drc.rpt -droute_time_limit 3000 -verbose 1
check_antennas -report_file $reports/6_antennas.rpt

global_connect
source flow/supply_check.tcl
check_supplies

# The router's patches go with the first extraction, so the database is
# written before any.
write_db $env(FLOW_OUT)/6_detail_route.odb
