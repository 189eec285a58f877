# Spare cells in the routed layout
# The groups of the plan go into free sites near their centres. Every cell
# of the base layout stays where it is: the fillers step aside, the spares
# and their tie cells are legalized with all else locked, and each filler
# whose sites are still free comes back with its name and place. The tie
# nets are routed on the routed database.
read_db $env(SPARES_BASE)/6_final.odb
source flow/corners.tcl
source flow/layers.tcl
set out $env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $env(SPARE_PLAN)

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] is already in the base layout"
  }
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc output_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} { return [$mterm getName] }
  }
  error "spares: [$master getName] has no output"
}

global_route -start_incremental

# The fillers go for the placement and come back where no spare took their
# sites; every other cell is locked.
set fillers {}
set locked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
remove_fillers

# Spares and tie cells at the centres
# A group starts as a block of rows about 24 um wide around its centre, and
# the legalizer takes each cell to the nearest free sites from there.
set block_width 24.0
proc place_in_block {inst x y} {
  set width [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
  if {$::block_x > 0 && $::block_x + $width > $::block_width} {
    set ::block_x 0.0
    incr ::block_row
  }
  set left [expr {$x - $::block_width / 2 + $::block_x}]
  set bottom [expr {$y + ($::block_row - 2) * 3.78}]
  $inst setLocation [expr {round($left * $::dbu)}] [expr {round($bottom * $::dbu)}]
  $inst setPlacementStatus PLACED
  set ::block_x [expr {$::block_x + $width}]
}

set tie_lo [$database findMaster sg13g2_tielo]
set tie_hi [$database findMaster sg13g2_tiehi]
set fanout 8
set spares {}
set ties {}
set wiring {}
foreach group $spare_groups {
  lassign $group name unit x y
  set low {}
  set high {}
  set ::block_x 0.0
  set ::block_row 0
  foreach entry $spare_cells {
    lassign $entry cell count
    set master [$database findMaster $cell]
    if {$master eq "NULL"} { error "spares: no cell $cell" }
    regsub {^sg13g2_} $cell {} kind
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master "spare_${name}_${kind}_$k"]
      place_in_block $inst $x $y
      lappend spares $inst
      foreach pin [input_pins $master] {
        if {$pin eq "RESET_B"} { lappend high [list $inst $pin] } else { lappend low [list $inst $pin] }
      }
    }
  }
  foreach {level pins master} [list lo $low $tie_lo hi $high $tie_hi] {
    set k 0
    for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
      set tie [odb::dbInst_create $block $master "spare_${name}_tie${level}_$k"]
      place_in_block $tie $x $y
      lappend ties $tie
      lappend wiring [list $tie "spare_${name}_${level}_$k" [lrange $pins $first [expr {$first + $fanout - 1}]]]
      incr k
    }
  }
}
puts "spares: [llength $spares] spare cells and [llength $ties] tie cells in [llength $spare_groups] groups"

detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose -report_file_name $reports/spares_placement.rpt

# Tie nets
foreach entry $wiring {
  lassign $entry tie name pins
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  [$tie findITerm [output_pin [$tie getMaster]]] connect $net
  foreach pin $pins {
    lassign $pin inst mterm
    [$inst findITerm $mterm] connect $net
  }
}

# Gates and ties are kept as they are; the spare flops stay free for the
# tree builder (specification, section Spare cells)
foreach inst [concat $spares $ties] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { set_dont_touch [$inst getName] }
}

# Distance of each spare from its centre
set far 0.0
foreach inst [concat $spares $ties] {
  regexp {^spare_(g\d+)_} [$inst getName] -> name
  foreach group $spare_groups {
    if {[lindex $group 0] eq $name} {
      lassign [$inst getLocation] ix iy
      set d [expr {abs($ix / double($dbu) - [lindex $group 2]) + abs($iy / double($dbu) - [lindex $group 3])}]
      if {$d > $far} { set far $d }
    }
  }
}
puts [format "spares: largest distance of a spare from its group's centre %.1f um" $far]

# Fillers back where no new cell lies
set taken [dict create]
foreach inst [concat $spares $ties] {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed_file [open $out/spares_removed_fillers.txt w]
set restored 0
foreach filler $fillers {
  lassign $filler name cell x y orient
  set master [$database findMaster $cell]
  set x1 [expr {$x + [$master getWidth]}]
  set clash 0
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $x1 && [lindex $span 1] > $x} { set clash 1; break }
    }
  }
  if {$clash} {
    puts $removed_file $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setSourceType DIST
  $inst setPlacementStatus PLACED
  incr restored
}
close $removed_file
puts "spares: [expr {[llength $fillers] - $restored}] of [llength $fillers] fillers gave way to spares"

filler_placement -prefix SPARE_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
global_route -end_incremental -congestion_report_file $reports/spares_congestion.rpt
detailed_route -output_drc $reports/spares_route_drc.rpt -droute_time_limit 3000 -verbose 1
check_antennas -report_file $reports/spares_antennas.rpt

# The spares join no chain, so the chains are the base's; the scan
# simulation flushes them through this netlist
set routed_base $env(SPARES_BASE)
source flow/routed_final.tcl
