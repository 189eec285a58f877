# Functional ECO on the routed release
read_db $env(ECO_START)/6_final.odb
source flow/corners.tcl
source flow/layers.tcl
set out $env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

set block [ord::get_db_block]
set database [ord::get_db]

# Names of this ECO
# Each ECO names its cells and nets under a prefix of its own, so that the
# cells of an earlier ECO are neither taken for new ones nor clashed with.
set prefix $env(ECO_PREFIX)
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[string match ${prefix}_* [$object getName]]} {
    error "eco: [$object getName] of the release is already under the prefix $prefix"
  }
}

set touched {}
set swept {}
set added_cells 0
set tie_count 0
set net_count 0

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

proc new_net {} {
  set net [odb::dbNet_create $::block "${::prefix}_net_$::net_count"]
  incr ::net_count
  return $net
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [$::database findMaster sg13g2_antennanp]} { incr count }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Nearest copy of a signal
# A source with a buffer tree is tapped at the buffer nearest to the new
# load, so that a far load does not hang on the root of a reset or select tree.
proc tap {net x y} {
  set best $net
  set iterm [driver $net]
  set distance 1e12
  if {$iterm ne ""} {
    lassign [location [$iterm getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
  }
  set queue [list $net]
  set seen 0
  while {[llength $queue] && $seen < 4000} {
    set queue [lassign $queue current]
    incr seen
    foreach load [$current getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "SIGNAL" || [llength [$output getBTerms]]} continue
      lassign [location $inst] bx by
      set here [expr {abs($bx - $x) + abs($by - $y)}]
      if {$here < $distance} {
        set distance $here
        set best $output
      }
      lappend queue $output
    }
  }
  return $best
}

# Net of a source word from the edits, for a load at x y
proc source_net {word x y} {
  lassign $word kind name pin
  switch $kind {
    port {
      return [tap [[$::block findBTerm $name] getNet] $x $y]
    }
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} { error "eco: no instance $name in the release" }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
        lappend ::touched [$net getName]
      }
      return [tap $net $x $y]
    }
    new {
      set inst [$::block findInst $name]
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
      }
      return $net
    }
    tie {
      set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [odb::dbInst_create $::block [$::database findMaster $master] "${::prefix}_tie_$::tie_count"]
      incr ::tie_count
      incr ::added_cells
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set net [new_net]
      [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
      return $net
    }
  }
  error "eco: unknown source $word"
}

proc place_new {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  incr ::added_cells
}

proc eco_add_cell {name master x y} {
  set inst [odb::dbInst_create $::block [$::database findMaster $master] $name]
  place_new $inst $x $y
}

# A new register takes the clock leaf of a near register on its clock that
# has room under the fanout limit of 8, and the place just ahead of that
# register in its scan chain. Registers that the ECO removes leave room.
proc leaf_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $::leaving} { incr count }
  }
  return $count
}

# Where no near leaf has room, the register takes a leaf of its own: a copy
# of the nearest register's leaf buffer, on that buffer's input net, placed
# beside it. It sits at the same depth of the tree as its neighbours, and the
# next registers fill it up to the limit.
set new_leaves {}
set leaf_count 0

proc manhattan {inst x y} {
  lassign [location $inst] ix iy
  expr {abs($ix - $x) + abs($iy - $y)}
}

proc new_leaf {neighbours x y} {
  set reach [expr {100 * [$::block getDbUnitsPerMicron]}]
  set best ""
  set nearest 1e12
  foreach net $::new_leaves {
    set buffer [[driver $net] getInst]
    set d [manhattan $buffer $x $y]
    if {[leaf_loads $net] < 8 && $d < $reach && $d < $nearest} {
      set best $net
      set nearest $d
    }
  }
  if {$best ne ""} { return $best }
  foreach other $neighbours {
    set buffer [[driver [[[$::block findInst $other] findITerm CLK] getNet]] getInst]
    set parent [[$buffer findITerm A] getNet]
    if {[leaf_loads $parent] >= 8} continue
    set name "${::prefix}_clkbuf_$::leaf_count"
    set copy [odb::dbInst_create $::block [$buffer getMaster] $name]
    place_new $copy $x $y
    set net [odb::dbNet_create $::block "${::prefix}_clknet_$::leaf_count"]
    $net setSigType CLOCK
    incr ::leaf_count
    [$copy findITerm A] connect $parent
    [$copy findITerm X] connect $net
    lappend ::new_leaves $net
    lappend ::touched [$parent getName] [$net getName]
    puts "eco: new clock leaf $name ([[$buffer getMaster] getName]) on [$parent getName], beside [$buffer getName]"
    return $net
  }
  error "eco: no clock leaf or leaf parent with room near the new register at $x $y"
}

proc eco_add_register {name master x y neighbours} {
  set inst [odb::dbInst_create $::block [$::database findMaster $master] $name]
  place_new $inst $x $y
  set chosen ""
  foreach other $neighbours {
    set flop [$::block findInst $other]
    if {[leaf_loads [[$flop findITerm CLK] getNet]] < 8} {
      set chosen $flop
      break
    }
  }
  if {$chosen eq ""} {
    set chosen [$::block findInst [lindex $neighbours 0]]
    set leaf [new_leaf $neighbours $x $y]
  } else {
    set leaf [[$chosen findITerm CLK] getNet]
  }
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SCE] connect [[$chosen findITerm SCE] getNet]
  set scan_in [$chosen findITerm SCD]
  set previous [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SCD] connect $previous
  set output [new_net]
  [$inst findITerm Q] connect $output
  $scan_in connect $output
  lappend ::touched [$leaf getName] [$previous getName] [$output getName]
  puts "eco: $name on the clock leaf [$leaf getName], ahead of [$chosen getName] in its chain"
}

proc eco_connect {name pin word} {
  set inst [$::block findInst $name]
  lassign [location $inst] x y
  set net [source_net $word $x $y]
  [$inst findITerm $pin] connect $net
  lappend ::touched [$net getName]
}

# An output port is changed at the input of its port buffer
proc eco_reconnect {target word} {
  lassign $target kind name pin
  if {$kind eq "port"} {
    set iterm [driver [[$::block findBTerm $name] getNet]]
    if {$iterm eq "" || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      error "eco: output $name has no port buffer"
    }
    set iterm [[$iterm getInst] findITerm A]
  } else {
    set iterm [[$::block findInst $name] findITerm $pin]
  }
  lassign [location [$iterm getInst]] x y
  set net [source_net $word $x $y]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::swept [$old getName]
    lappend ::touched [$old getName]
  }
  $iterm connect $net
  lappend ::touched [$net getName]
}

# Chain mending
# Every scan input that the removed register fed, through buffers, delay cells
# and inverter pairs, takes the register's own scan input instead.
proc mend {net upstream} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      $iterm connect $upstream
      lappend ::touched [$upstream getName]
    } elseif {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
      set output [[lindex [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0] getNet]
      if {[llength [$output getBTerms]] && [string match sg13g2_buf_* $master]} {
        $iterm disconnect
        $iterm connect $upstream
        lappend ::touched [$upstream getName]
      } elseif {[llength [$output getBTerms]]} {
        error "eco: scan output behind an inverter at [$inst getName]"
      } else {
        mend $output $upstream
      }
    }
  }
}

proc eco_remove_register {name} {
  set inst [$::block findInst $name]
  set output [[$inst findITerm Q] getNet]
  set upstream [[$inst findITerm SCD] getNet]
  mend $output $upstream
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend ::swept [$net getName]
      lappend ::touched [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  puts "eco: removed register $name"

  # Gates of the release that the new logic reuses may still read the
  # register, though the proof shows that their function does not depend on
  # it. Its net is tied low so that no input floats.
  if {[loads $output] > 0} {
    lassign [location [[lindex [lmap pin [$output getITerms] { if {[$pin isInputSignal]} { set pin } else continue }] 0] getInst]] x y
    set tie [odb::dbInst_create $::block [$::database findMaster sg13g2_tielo] "${::prefix}_tie_$::tie_count"]
    incr ::tie_count
    incr ::added_cells
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    [$tie findITerm L_LO] connect $output
    puts "eco: [loads $output] loads of $name tied low"
  }
}

# Dead gates
# A net left without loads takes its driver with it, back to the registers,
# ports and macros.
set removed_cells {}
proc sweep {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [loads $net] > 0 || [$net getSigType] ne "SIGNAL"} return
  set inputs {}
  set iterm [driver $net]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(sg13g2_s?df|sg13g2_s?lgcp|RM_)} $master]} return
    foreach other [$inst getITerms] {
      if {$other ne $iterm && [$other isOutputSignal] && [$other getNet] ne "NULL" && [loads [$other getNet]] > 0} return
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [[$input getNet] getName] }
    }
    lappend ::removed_cells "[$inst getName] $master"
    odb::dbInst_destroy $inst
  }
  foreach load [$net getITerms] { odb::dbInst_destroy [$load getInst] }
  odb::dbNet_destroy $net
  foreach input $inputs { sweep $input }
}

# Edits
# Fillers go, and every cell of the release is locked, so that the detailed
# placer moves only the new cells into free sites beside their logic. Edits
# without a command keep the release's fillers, since fillers placed again in
# one pass split the rows differently and the layout would no longer be the
# release's.
set edits_file [open $env(ECO_EDITS)]
set editing [regexp -line {^eco_} [read $edits_file]]
close $edits_file
if {$editing} { remove_fillers }
set released {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend released [$inst getName]
  }
}
set cells_before [llength [$block getInsts]]

global_route -start_incremental
source $env(ECO_EDITS)
foreach name [lsort -unique $swept] { sweep $name }
puts "eco: [llength $removed_cells] cells removed, $added_cells cells added"
set removed_file [open $out/eco_removed.txt w]
puts $removed_file [join $removed_cells \n]
close $removed_file

set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
detailed_placement
foreach name $released {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose -report_file_name $reports/6_eco_placement.rpt

# Scan chains as they now run
set chains_of {
  core_clk {0 1 2 3 4 5 6 7}
  src_clk0 {8} src_clk1 {9} src_clk2 {10} src_clk3 {11}
  ring_clk {12}
}
proc scan_next {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend queue [$pin getNet] }
        }
      }
    }
  }
  return $found
}
set report [open $out/scan_chains.txt w]
dict for {clock chains} $chains_of {
  foreach chain $chains {
    set port "scan_out\[$chain\]"
    set order {}
    set next [scan_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $next] == 1 && [catch {[lindex $next 0] getMaster}] == 0} {
      set flop [lindex $next 0]
      lappend order $flop
      set next [scan_next [[$flop findITerm Q] getNet]]
    }
    if {[llength $next] != 1 || [[lindex $next 0] getName] ne $port} {
      error "eco: chain $chain breaks after [llength $order] flops"
    }
    puts $report "chain $chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  }
}
close $report

# Routes of the touched nets
# Each net whose pins changed or moved loses its wires, and the router takes
# it again from new guides.
set touched [lsort -unique $touched]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [string match ${prefix}_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched [[$iterm getNet] getName] }
    }
  }
}
set touched [lsort -unique $touched]
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
set list_file [open $out/eco_nets.txt w]
puts $list_file [join $touched \n]
close $list_file

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
detailed_route -output_drc $reports/6_eco_route_drc.rpt -droute_time_limit 3000 -verbose 1
check_antennas -report_file $reports/6_eco_antennas.rpt

global_connect
source flow/supply_check.tcl
check_supplies

write_db $out/6_detail_route.odb
