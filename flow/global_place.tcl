# Global placement
read_db $env(FLOW_OUT)/2_pdn.odb
source flow/views_liberty.tcl
read_sdc flow/constraints/func.sdc

source flow/layers.tcl

# The cells fill about a quarter of the rows, so a density target of 0.6
# keeps each unit together instead of spreading it over the die.
global_placement -timing_driven -routability_driven -density 0.6

write_db $env(FLOW_OUT)/3_global_place.odb
