# Synthesis of bangkok_bss with gatesyn
lassign $argv sources sdc_file netlist report_dir
source $sources
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 8
set_flatten_separator .

# Libraries, slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Cells kept out of the netlist
# Scan flops come in at the scan swap, delay cells with the hold repair after
# the clock tree, and clock gates only from the RTL's wrapper. The kit's flow
# platform also bars sighold and dfrbp_2.
set_dont_use {sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1 sg13g2_antennanp}

# Registers stay as written
# Sign-off compares registers by name with the RTL, and the scan chains need
# every flop that the RTL has, so none is merged, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set include_options {}
foreach folder $rtl_include { lappend include_options -include $folder }
read_rtl -top $rtl_top {*}$include_options {*}$rtl_files
link_design $rtl_top
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium -stages $report_dir/stages
write_netlist $netlist

# Reports
report_cell_usage -flat > $report_dir/cells.rpt
report_design_area > $report_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $report_dir/timing.rpt
