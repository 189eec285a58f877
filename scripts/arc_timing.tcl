# Port timing of the block at one corner, flat or through its timing model
foreach library $env(ARC_LIBRARIES) {
  read_liberty $library
}
read_verilog $env(ARC_NETLIST)
link_design $env(ARC_TOP)
set flat [expr {$env(ARC_SPEF) ne ""}]

create_clock -name core_clk -period 8.68 [get_ports core_clk]
create_clock -name src_clk0 -period 52.08 [get_ports src_clk0]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# The model's clock pins carry the block's tree as clock tree paths, which
# count only with propagated clocks. Neither side is derated, since the model
# holds no derate and the chip applies its own.
set_propagated_clock [all_clocks]
if {$flat} {
  read_spef $env(ARC_SPEF)
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Ports against the clock at its pin
set_input_delay 0.0 -clock src_clk0 [get_ports {src_soft0[*]}]
set_input_delay 0.0 -clock ring_clk [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay 0.0 -clock core_clk [get_ports out_valid]
set_output_delay 0.0 -clock ring_clk [get_ports {ring_out_data[*] ring_out_valid}]
set_load 0.020 [get_ports {out_valid ring_out_data[*] ring_out_valid}]

proc worst {delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "ARC none $delay $args"
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Setup and hold of an input, clock to output of an output, in ns
foreach {name period ports} {
  src_soft0 52.08 {src_soft0[*]}
  ring_in 40.0 {ring_in_data[*] ring_in_valid}
} {
  set setup [worst max -from [get_ports $ports]]
  set hold [worst min -from [get_ports $ports]]
  if {$setup ne "" && $hold ne ""} {
    puts [format "ARC %s_setup %.4f" $name [expr {$period - $setup}]]
    puts [format "ARC %s_hold %.4f" $name [expr {-$hold}]]
  }
}
foreach {name period ports} {
  out_valid 8.68 {out_valid}
  ring_out 40.0 {ring_out_data[*] ring_out_valid}
} {
  set late [worst max -to [get_ports $ports]]
  set early [worst min -to [get_ports $ports]]
  if {$late ne "" && $early ne ""} {
    puts [format "ARC %s_max %.4f" $name [expr {$period - $late}]]
    puts [format "ARC %s_min %.4f" $name $early]
  }
}
