# A hand-off SDC on the routed netlist and its parasitics
foreach library $env(SDC_LIBRARIES) {
  read_liberty $library
}
read_verilog $env(SDC_NETLIST)
link_design bangkok_bss
read_spef $env(SDC_SPEF)
read_sdc $env(SDC_FILE)

puts "CHECK_SETUP begin"
check_setup -verbose
puts "CHECK_SETUP end"
puts "SLACK setup [sta::format_time [sta::worst_slack_cmd max] 3]"
puts "SLACK hold [sta::format_time [sta::worst_slack_cmd min] 3]"
