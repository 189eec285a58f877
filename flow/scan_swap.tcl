# Scan swap: every flop becomes its scan twin, shift enable on scan_en
# The swap comes before the power grid, which is then built on the final cells.
read_db $env(FLOW_OUT)/1_floorplan.odb
source flow/views_liberty.tcl

set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]
  set scan_master [$database findMaster [dict get $twins $master]]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# No flop or latch may be left out of the scan
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dl[lh])} $master]} { lappend left "[$inst getName] ($master)" }
}
if {[llength $left]} { error "scan swap: [llength $left] storage cells without a scan twin, such as [lrange $left 0 2]" }

# The constraints name the new flops
read_sdc flow/constraints/func.sdc

write_db $env(FLOW_OUT)/2_scan_swap.odb
