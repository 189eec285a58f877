# ECO on the routed database: extraction, the last repairs, final views
read_db $env(FLOW_OUT)/6_detail_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
source flow/layers.tcl
set reports $env(FLOW_OUT)/reports
set rules $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set out $env(FLOW_OUT)

# Routed design as it stands
# Extraction drops the router's patches, so the routed design is written
# first and only written again after a new detailed route.
write_db $out/6_final.odb
write_def $out/6_final.def

# Extraction that the timer reads
# The extracted parasitics reach the timer only once they are read back from
# a SPEF; without that, the first figures below came from unwired nets
# (release 1.1: hold -0.49 ns at the fast corner, where the extracted wires
# give +0.051 ns).
proc extract_for_timing {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

# Misses on extracted wires
extract_for_timing $rules $out/6_final.spef
# The timer gives slacks in seconds: the figures below are in ns.
set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e9}]
report_worst_slack -max > $reports/6_eco_before.rpt
report_tns >> $reports/6_eco_before.rpt
report_worst_slack -min >> $reports/6_eco_before.rpt
report_tns -min >> $reports/6_eco_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_eco_before.rpt
set limits [sta::max_slew_violation_count]
incr limits [sta::max_capacitance_violation_count]
incr limits [sta::max_fanout_violation_count]

# Cells held in place
# An ECO on a routed release sets KEEP_PLACEMENT, so that the repair places
# its buffers around the release's cells and moves none of them. The ECO's
# own new cells (ECO_PREFIX) stay free, so that the repair can size them:
# the patch maps their logic at the smallest drive.
set kept {}
set new_cells ""
if {[info exists env(ECO_PREFIX)]} {
  set new_cells "$env(ECO_PREFIX)_*"
}
if {[info exists env(KEEP_PLACEMENT)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {$new_cells ne "" && [string match $new_cells [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend kept [$inst getName]
    }
  }
}

# Repair
# On routed wires hold is repaired to 0.03 ns beyond zero, not to the 0.1 ns
# of the stages before, which guards against the change from estimated to
# routed wires. The flow's routed hold slack at the fast corner has read
# 0.010 to 0.022 ns above the sign-off's (release 1.1: +0.133 against
# +0.123 ns; two trial layouts of release 1.2: +0.052 against +0.030 and
# +0.059 against +0.037 ns), so 0.03 ns keeps sign-off's hold above zero,
# where 0.1 ns had put 1,443 delay cells on paths that already met hold. The
# repair runs only for a miss, a limit or a hold slack under that margin;
# each round routes the touched nets again, with antenna repair, and
# extracts anew.
set hold_margin 0.03
if {$setup_before < 0 || $hold_before < $hold_margin || $limits > 0} {
  repair_routed_timing -rounds 3 -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
  foreach name $kept {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
  write_db $out/6_final.odb
  write_def $out/6_final.def
  extract_for_timing $rules $out/6_final.spef
}

check_placement -verbose -report_file_name $reports/6_final_placement.rpt
check_antennas -report_file $reports/6_final_antennas.rpt

# Reports
report_worst_slack -max > $reports/6_final_wns.rpt
report_tns >> $reports/6_final_wns.rpt
report_worst_slack -min >> $reports/6_final_wns.rpt
report_tns -min >> $reports/6_final_wns.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_skew -digits 3 > $reports/6_final_clocks.rpt
report_design_area > $reports/6_final_area.rpt

global_connect
source flow/supply_check.tcl
check_supplies

write_spef $out/6_final.spef
write_verilog $out/6_final.v
