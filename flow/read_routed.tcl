# A routed layout, the SPEF of one corner and one SDC, read for timing in
# OpenROAD. The caller sets layout, spef, sdc, corner (slow or fast) and
# who, the name its errors begin with.
foreach file [list $layout $spef $sdc] {
  if {![file exists $file]} { error "$who: $file is missing" }
}

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
# The platform's cell libraries, as the sign-off reads them, and the kit's SRAM
set libraries [list \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![dict exists $libraries $corner]} { error "$who: corner $corner, expected slow or fast" }
foreach library [dict get $libraries $corner] { read_liberty $library }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $layout
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
