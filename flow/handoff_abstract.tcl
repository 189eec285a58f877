# Abstract, netlist and constraints of the routed block
read_db $env(FLOW_OUT)/6_final.odb
source flow/views_liberty.tcl
set out $env(VIEW_OUT)

write_abstract_lef -bloat_occupied_layers $out/bangkok_bss.lef
write_verilog $out/bangkok_bss.v

# Constraints of each mode as they stand on the built tree
set ::clock_tree_built 1
read_spef $env(FLOW_OUT)/6_final.spef
foreach mode {func shift} {
  read_sdc flow/constraints/$mode.sdc
  write_sdc -map_hpins $out/bangkok_bss_$mode.sdc
}
