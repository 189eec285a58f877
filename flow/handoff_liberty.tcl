# Timing model of the routed block at one corner and speed grade
# Each corner is written in a session of its own, since with several corners
# loaded the fast model takes the slow clock to output. The SDC is the grade's
# functional one without the driving cells, which would count into every arc.
read_db $env(FLOW_OUT)/6_final.odb
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $env(VIEW_CORNER)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty [glob $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_[lindex [split $corner _] 0]_*.lib]
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
read_spef $env(FLOW_OUT)/6_final.spef

set name $env(VIEW_NAME)
write_timing_model -library_name $name -cell_name bangkok_bss $env(VIEW_OUT)/$name.lib
