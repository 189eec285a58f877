# End of a stage on the routed database: placement, supplies, the chains'
# report of the base (routed_base), the layout's files, and timing on the
# extracted wires
check_placement -verbose -report_file_name $reports/6_final_placement.rpt

global_connect
source flow/supply_check.tcl
check_supplies

file copy -force $routed_base/scan_chains.txt $out/scan_chains.txt
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
extract_parasitics -ext_model_file $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
report_worst_slack -max > $reports/6_final_wns.rpt
report_tns >> $reports/6_final_wns.rpt
report_worst_slack -min >> $reports/6_final_wns.rpt
report_tns -min >> $reports/6_final_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_design_area > $reports/6_final_area.rpt
