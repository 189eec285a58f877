# Clock trees, timing and hold repair
read_db $env(FLOW_OUT)/4_detail_place.odb
source flow/corners.tcl
read_sdc flow/constraints/func.sdc
source flow/layers.tcl
set reports $env(FLOW_OUT)/reports
file mkdir $reports

set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Buffer between two nets, at a place in um
proc add_buffer {name master x y input output} {
  set inst [odb::dbInst_create $::block [$::database findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Repeaters along a path that runs up or down first, then across
# A repeater stands every $step um, and the last one at the far end, so that
# each branch of a trunk has the same number of stages for the same length.
proc add_chain {name master from to input step} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    set rise [expr {abs($y1 - $y0)}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set output [odb::dbNet_create $::block "${name}_$index"]
    $output setSigType CLOCK
    set net [add_buffer "${name}_buffer_$index" $master $x $y $net $output]
  }
  return $net
}

# Loads of a net, then the net left with its driver alone
proc take_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads { $iterm disconnect }
  return $loads
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]
}

proc port_place {name} {
  set box [[$::block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Root buffer of each clock at its pin
# The port's net keeps only the root, so the builder starts every tree at the
# pin rather than at the centre of its sinks.
set tree_nets {}
foreach clock {core_clk src_clk0 src_clk1 src_clk2 src_clk3 ring_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set loads($clock) [take_loads $port_net]
  lassign [port_place $clock] x y
  set x [expr {min(max($x, $core_x0 + 2.0), $core_x1 - 10.0)}]
  set y [expr {min(max($y, $core_y0 + 1.0), $core_y1 - 5.0)}]
  set root [odb::dbNet_create $block "${clock}_root"]
  $root setSigType CLOCK
  add_buffer "${clock}_root_buffer" sg13g2_buf_16 $x $y $port_net $root
  set root_net($clock) $root
}

# Source and ring clocks
# Each tree is built by the builder below its root.
foreach clock {src_clk0 src_clk1 src_clk2 src_clk3 ring_clk} {
  foreach iterm $loads($clock) { $iterm connect $root_net($clock) }
  lappend tree_nets [$root_net($clock) getName]
}

# Core clock trunk
# The trunk climbs from the pin on the south edge to a hub at the centre of
# the core. From there one branch leads into each SRAM channel, to the read
# side's clock gate, and one serves the centre column. A read gate moves to
# the centre of its loads (both banks' B_CLK and the read register row), so
# that the SRAM clocks and the read registers hang below one gate.
set trunk_step 300.0
set hub [list [lindex [port_place core_clk] 0] [expr {($core_y0 + $core_y1) / 2}]]
set hub_net [add_chain core_clk_trunk sg13g2_buf_16 [port_place core_clk] $hub $root_net(core_clk) $trunk_step]

set centre_loads {}
foreach iterm $loads(core_clk) {
  set inst [$iterm getInst]
  if {[regexp {^u_buffer(\d)\.u_read_gate} [$inst getName] -> source]} {
    set read_gate($source) $inst
  } else {
    lappend centre_loads $iterm
  }
}
if {[array size read_gate] != 4} { error "clock tree: [array size read_gate] read gates found, 4 expected" }

foreach source {0 1 2 3} {
  set gate $read_gate($source)
  set gated_net [[$gate findITerm GCLK] getNet]
  set gated_loads [lmap iterm [$gated_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  lassign [centre_of $gated_loads] x y
  set width [expr {[[$gate getMaster] getWidth] / double($dbu)}]
  $gate setLocation [expr {round(($x - $width / 2) * $dbu)}] [expr {round($y * $dbu)}]
  set branch [add_chain core_clk_channel$source sg13g2_buf_8 $hub [list $x $y] $hub_net $trunk_step]
  [$gate findITerm CLK] connect $branch
  lappend tree_nets [$gated_net getName]
}

# The hub drives the centre column's tree and, through buffers of their own,
# one branch to each of the centre column's clock gates, each of which moves to
# the centre of its loads too. Gated registers then get no more stages than
# ungated ones, and the padding below evens out the rest.
set centre_net [odb::dbNet_create $block core_clk_centre]
$centre_net setSigType CLOCK
add_buffer core_clk_centre_buffer sg13g2_buf_16 [expr {[lindex $hub 0] + 8.0}] [lindex $hub 1] $hub_net $centre_net

# The gates' branches start in groups of eight, the kit's fanout limit, each
# group behind its own buffer next to the hub.
set gate_index 0
foreach iterm $centre_loads {
  set gate [$iterm getInst]
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    $iterm connect $centre_net
    continue
  }
  if {$gate_index % 8 == 0} {
    set group [expr {$gate_index / 8}]
    set suffix [expr {$group == 0 ? "" : "_$group"}]
    set gates_net [odb::dbNet_create $block core_clk_gates$suffix]
    $gates_net setSigType CLOCK
    add_buffer core_clk_gates_buffer$suffix sg13g2_buf_16 [expr {[lindex $hub 0] + 16.0 + 8.0 * $group}] [lindex $hub 1] $hub_net $gates_net
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set gated_loads [lmap load [$gated_net getITerms] { if {[$load isInputSignal]} { set load } else continue }]
  lassign [centre_of $gated_loads] x y
  set width [expr {[[$gate getMaster] getWidth] / double($dbu)}]
  $gate setLocation [expr {round(($x - $width / 2) * $dbu)}] [expr {round($y * $dbu)}]
  set branch [add_chain core_clk_gate$gate_index sg13g2_buf_8 $hub [list $x $y] $gates_net $trunk_step]
  $iterm connect $branch
  lappend tree_nets [$gated_net getName]
  incr gate_index
}
lappend tree_nets core_clk_centre

global_connect
detailed_placement

# Leaf trees
# The kit's fanout limit of 8 binds the tree too, so clusters hold 8 sinks.
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -max_skew 0.3 -apply_ndr none
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 3 > $reports/5_tree_built.rpt
report_clock_skew -digits 3 >> $reports/5_tree_built.rpt
write_db $env(FLOW_OUT)/5_tree_built.odb

# Evening out
# The builder balances each listed net alone, so the branches below the hub
# still differ by up to 1.5 ns. We pad each early branch with buffers at its
# start, next to the hub, until its sinks' mean arrival at the slow corner is
# within 60 ps of the latest branch's.
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(sg13g2_sdf|RM_)} [[$inst getMaster] getName]]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[branch_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set step [expr {max(1, [llength $pins] / 40)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set pin [get_pins [lindex $pins $index]]
    with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {!$count} { error "clock tree: no arrival at [lindex $pins 0]" }
  expr {$sum / $count}
}

proc pad_branch {inst count} {
  set pin [$inst findITerm A]
  set net [$pin getNet]
  $pin disconnect
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name "[$inst getName]_pad_[incr ::pad_count]"
    set output [odb::dbNet_create $::block "${name}_clock"]
    $output setSigType CLOCK
    set net [add_buffer $name sg13g2_buf_2 [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $net $output]
  }
  $pin connect $net
}

set pad_count 0
set branches [list [$block findInst core_clk_centre_buffer]]
foreach inst [$block getInsts] {
  if {[regexp {^core_clk_(channel|gate)\d+_buffer_1$} [$inst getName]]} { lappend branches $inst }
}
foreach inst $branches {
  set sinks_of([$inst getName]) [branch_sinks [[$inst findITerm X] getNet]]
}
set padding [open $reports/5_padding.rpt w]
foreach round {1 2 3 4} {
  set arrivals {}
  foreach inst $branches {
    dict set arrivals [$inst getName] [mean_arrival $sinks_of([$inst getName])]
  }
  if {$round == 1} { set latest [tcl::mathfunc::max {*}[dict values $arrivals]] }
  set padded 0
  foreach inst $branches {
    set gap [expr {max(0.0, $latest - [dict get $arrivals [$inst getName]])}]
    set count [expr {int(round($gap / 0.1))}]
    puts $padding [format "round %d  %-28s %5d sinks  mean %.3f ns  gap %.3f ns  pads %d" $round [$inst getName] \
      [llength $sinks_of([$inst getName])] [dict get $arrivals [$inst getName]] $gap $count]
    if {$gap > 0.06 && $count > 0} {
      pad_branch $inst $count
      incr padded
    }
  }
  if {!$padded} break
  detailed_placement
  estimate_parasitics -placement
}
close $padding

# SRAM write clocks
# Each SRAM's port A takes about 0.85 ns of hold at the slow corner, and its
# address and data come straight from registers on the same source clock.
# The builder hangs both banks' A_CLK on a leaf only one level above the
# registers, so hold repair paid for almost all of it with delay cells. Here
# the A_CLK pins get a leaf of their own on the root net, right behind the
# pin's buffer, and the rest of the source tree is made later by buffers
# ahead of it (next to the root buffer), until port A's hold is met or the
# tree's skew reaches its cap. Skew is taken as the own clock check
# (scripts/check_clocks.py) takes it: at the slow corner, from the earliest
# early arrival to the latest late one over every register and SRAM clock pin
# of the clock. Only port A moves: B_CLK stays under its read gate (record
# Clock trees, section SRAM clocks). Record: runs/sram_hold.rst.
# The cap leaves 0.15 ns to the limit of 0.8 ns; the routed skew came within
# 0.04 ns of these estimates. The goal is the repair's margin and 0.1 ns for
# what routing takes.
set sram_skew_cap 0.65
set sram_hold_goal 0.20
set sram_pad_master sg13g2_buf_16

proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { error "clock tree: no arrival at [get_full_name $pin]" }
  list $early $late
}

# Skew of a clock's sinks and the earliest and latest A_CLK, at the slow corner
proc source_skew {clock} {
  set lowest 1e9
  set highest -1e9
  set sram {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -rise_clock [get_clocks $clock]] {
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
    lassign [slow_arrival $pin] early late
    set lowest [expr {min($lowest, $early)}]
    set highest [expr {max($highest, $late)}]
    if {[string match */A_CLK [get_full_name $pin]]} { lappend sram $early $late }
  }
  list [expr {$highest - $lowest}] $highest [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram]
}

# Worst hold slack on the data, address and control pins of port A
proc port_a_hold {macros} {
  set worst 1e9
  foreach macro $macros {
    foreach pin [get_pins [$macro getName]/A_*] {
      set name [lindex [split [get_full_name $pin] /] end]
      if {$name eq "A_CLK" || [string match A_BIST* $name] || [string match A_DOUT* $name]} continue
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# Clock whose root net lies above a sink pin, up through buffers
proc root_above {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
    if {$driver eq ""} { return "" }
    foreach {clock net_of_root} [array get ::root_net] {
      if {[$net getName] eq [$net_of_root getName]} { return $clock }
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { return "" }
    set iterm $input
  }
}

set sram_report [open $reports/5_sram_clocks.rpt w]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match RM_* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm A_CLK]
  set clock [root_above $pin]
  if {$clock eq ""} { error "clock tree: [$inst getName]/A_CLK hangs on no clock root" }
  lappend sram_pins($clock) $pin
  lappend sram_macros($clock) $inst
  if {$clock ni $sram_clocks} { lappend sram_clocks $clock }
}
estimate_parasitics -placement
foreach clock $sram_clocks {
  lassign [source_skew $clock] skew latest early late
  puts $sram_report [format "%-9s builder   skew %.3f ns  insertion %.3f ns  A_CLK %.3f-%.3f ns  port A hold %+.3f ns" \
    $clock $skew $latest $early $late [port_a_hold $sram_macros($clock)]]
}

# A leaf of their own on the root net, at the centre of the A_CLK pins
foreach clock $sram_clocks {
  set old_leaves {}
  foreach pin $sram_pins($clock) {
    set old [[$pin getNet] getName]
    if {$old ni $old_leaves} { lappend old_leaves $old }
    $pin disconnect
  }
  lassign [centre_of $sram_pins($clock)] x y
  set leaf [odb::dbNet_create $block "${clock}_sram_leaf"]
  $leaf setSigType CLOCK
  add_buffer "${clock}_sram_leaf_buffer" sg13g2_buf_16 $x $y $root_net($clock) $leaf
  foreach pin $sram_pins($clock) { $pin connect $leaf }
  # A builder's leaf left with no load goes
  foreach name $old_leaves {
    set net [$block findNet $name]
    set leaf_loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $leaf_loads]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
    }
    odb::dbNet_destroy $net
  }
}
detailed_placement
estimate_parasitics -placement

# Buffers ahead of the rest of the tree, one a round, while hold wants them
# and the skew stays under the cap. A buffer that takes the skew over the cap
# is taken out again, and that clock gets no more.
proc unpad {clock} {
  set pad [$::block findInst "${clock}_late_$::pads($clock)"]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  set tree_loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  foreach iterm $tree_loads { $iterm disconnect }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  foreach iterm $tree_loads { $iterm connect $input }
  incr ::pads($clock) -1
}

foreach clock $sram_clocks {
  set pads($clock) 0
  set full($clock) 0
}
foreach round {1 2 3 4 5 6} {
  set padded {}
  foreach clock $sram_clocks {
    lassign [source_skew $clock] skew latest early late
    set hold [port_a_hold $sram_macros($clock)]
    puts $sram_report [format "%-9s round %d   skew %.3f ns  insertion %.3f ns  A_CLK %.3f-%.3f ns  port A hold %+.3f ns  pads %d" \
      $clock $round $skew $latest $early $late $hold $pads($clock)]
    if {$hold >= $sram_hold_goal || $full($clock) || $skew + 0.05 > $sram_skew_cap} continue
    set root $root_net($clock)
    set leaf_buffer "${clock}_sram_leaf_buffer"
    set tree_loads [lmap iterm [$root getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $leaf_buffer} { set iterm } else continue
    }]
    set root_buffer [$block findInst "${clock}_root_buffer"]
    lassign [$root_buffer getLocation] x y
    foreach iterm $tree_loads { $iterm disconnect }
    set name "${clock}_late_[incr pads($clock)]"
    set output [odb::dbNet_create $block "${name}_clock"]
    $output setSigType CLOCK
    add_buffer $name $sram_pad_master [expr {$x / double($dbu) + 8.0 * $pads($clock)}] [expr {$y / double($dbu)}] $root $output
    foreach iterm $tree_loads { $iterm connect $output }
    lappend padded $clock
  }
  if {![llength $padded]} break
  detailed_placement
  estimate_parasitics -placement
  set undone 0
  foreach clock $padded {
    set skew [lindex [source_skew $clock] 0]
    if {$skew > $sram_skew_cap} {
      puts $sram_report [format "%-9s round %d   skew %.3f ns over the cap: the last buffer is taken out" $clock $round $skew]
      unpad $clock
      set full($clock) 1
      incr undone
    }
  }
  if {$undone} {
    detailed_placement
    estimate_parasitics -placement
  }
}
foreach clock $sram_clocks {
  lassign [source_skew $clock] skew latest early late
  puts $sram_report [format "%-9s final     skew %.3f ns  insertion %.3f ns  A_CLK %.3f-%.3f ns  port A hold %+.3f ns  pads %d" \
    $clock $skew $latest $early $late [port_a_hold $sram_macros($clock)] $pads($clock)]
}
close $sram_report

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
estimate_parasitics -placement
report_clock_latency -digits 3 > $reports/5_tree.rpt
report_clock_skew -digits 3 >> $reports/5_tree.rpt
report_clock_skew -hold -digits 3 >> $reports/5_tree.rpt

# Scan chains in clock-leaf order, so that shift paths need no delay cells
source flow/scan_reorder.tcl

# Setup, then hold at both corners
# Hold is repaired to 0.1 ns beyond zero, since the SRAMs' port A hold of
# about 1 ns at the slow corner leaves narrow margins after extraction.
repair_design
repair_timing -setup
buffer_ports -inputs -outputs
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose -report_file_name $reports/5_placement.rpt

# Reports
estimate_parasitics -placement
report_worst_slack -max > $reports/5_wns.rpt
report_tns >> $reports/5_wns.rpt
report_worst_slack -min >> $reports/5_wns.rpt
report_tns -min >> $reports/5_wns.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/5_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/5_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_electrical.rpt
report_design_area > $reports/5_area.rpt

global_connect
source flow/supply_check.tcl
check_supplies

write_db $env(FLOW_OUT)/5_cts.odb
