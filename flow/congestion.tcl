# Global route of the placed design, for its overflow only
read_db $env(FLOW_OUT)/4_detail_place.odb
source flow/views_liberty.tcl
source flow/layers.tcl
set reports $env(FLOW_OUT)/reports

global_route -congestion_report_file $reports/4_congestion.rpt -allow_congestion -verbose
