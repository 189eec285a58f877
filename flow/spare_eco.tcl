# Metal-only ECO on the spare cells
# Each gate of the patch takes a free spare of its cell: the one that the
# patch names, or else the nearest to the change, found by query on the
# routed spares layout. Its inputs leave their tie nets and join the patch's
# nets. No cell is added, moved or removed. Only the nets whose pins changed
# lose their wires, and the router takes them again on Metal1 to Metal4, so
# that Via4, Metal5 and the grid layers above stay as they are
# (specification, section Spare cells).
#
# A patch is a text file of lines:
#   net NAME                    a new net
#   gate NAME CELL PIN NET ...  a gate on the nearest spare of CELL, with the
#                               nets of its pins; inputs not named stay tied
#   spare NAME CELL SPARE PIN NET ...
#                               a gate on the spare instance SPARE
#   register NAME CELL SPARE PIN NET ...
#                               a register on the spare flop SPARE, which
#                               takes the register's name (CLK on a leaf of
#                               its clock tree, RESET_B on its reset)
#   pin INST PIN NET            one input pin moves to NET
#   loads FROM TO               every load of net FROM moves to net TO
read_db $env(ECO_START)/6_final.odb
source flow/corners.tcl
source flow/layers.tcl
# The router's layer range for chosen nets comes from the tool's own hook
source $env(ROUTE_HOOKS)
# The touched nets may take Metal1 as well; every other net keeps its wires
set_routing_layers -signal Metal1-Metal5
set out $env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {[info exists env(ECO_REACH_UM)] ? $env(ECO_REACH_UM) : 200.0}]
set eco_layers Metal1-Metal4

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

# Lines of the patch
set patch_file [open $env(ECO_PATCH)]
set lines {}
foreach line [split [read $patch_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  # Words as written: a list would drop the backslashes of escaped names
  lappend lines [regexp -all -inline {\S+} $line]
}
close $patch_file
if {![llength $lines]} { error "eco: $env(ECO_PATCH) holds no edit" }

# The anchor of the gates without a named spare: the centre of the cells on
# the nets that the patch names and the release already has
set xs 0.0
set ys 0.0
set count 0
foreach line $lines {
  foreach word [lrange $line 1 end] {
    set net [$block findNet $word]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      incr count
    }
  }
}
if {!$count} { error "eco: the patch names no net of the layout" }
set anchor [list [expr {$xs / $count}] [expr {$ys / $count}]]
if {[llength [lsearch -all -index 0 $lines gate]]} { puts [format "eco: anchor at %.1f %.1f um" {*}$anchor] }

global_route -start_incremental

proc free_spare {cell} {
  set best ""
  set distance 1e12
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $cell} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {$used} continue
    lassign [centre $inst] x y
    set d [expr {abs($x - [lindex $::anchor 0]) + abs($y - [lindex $::anchor 1])}]
    if {$d < $distance} {
      set distance $d
      set best $inst
    }
  }
  list $best $distance
}

proc connect_pins {name cell spare pins} {
  foreach {pin net_name} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: gate $name: $cell has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend ::touched [$old getName]
      $iterm disconnect
    }
    $iterm connect [find_net $net_name]
    lappend ::touched $net_name
  }
}

proc named_spare {name cell spare_name} {
  set spare [$::block findInst $spare_name]
  if {$spare eq "NULL"} { error "eco: gate $name: no spare $spare_name" }
  if {[[$spare getMaster] getName] ne $cell} { error "eco: gate $name: $spare_name is no $cell" }
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { error "eco: gate $name: $spare_name is in use" }
  }
  return $spare
}

set touched {}
set gates {}
set map [open $out/eco_map.txt w]
foreach line $lines {
  switch -- [lindex $line 0] {
    net {
      set net [odb::dbNet_create $block [lindex $line 1]]
      if {$net eq "NULL"} { error "eco: net [lindex $line 1] exists" }
      $net setSigType SIGNAL
      lappend touched [lindex $line 1]
    }
    gate {
      set pins [lassign $line - name cell]
      lassign [free_spare $cell] spare distance
      if {$spare eq "" || $distance > $reach} {
        error [format "eco: gate %s (%s): no free spare of its cell within %.0f um of the change" $name $cell $reach]
      }
      # A spare gate is dont_touch until an ECO takes it, and again after
      $spare setDoNotTouch 0
      connect_pins $name $cell $spare $pins
      if {![string match sg13g2_sdf* $cell]} { $spare setDoNotTouch 1 }
      lappend gates [$spare getName]
      puts $map [format "%s %s %s %.1f" $name $cell [$spare getName] $distance]
      puts [format "eco: gate %s on %s, %.1f um from the change" $name [$spare getName] $distance]
    }
    spare {
      set pins [lassign $line - name cell spare_name]
      set spare [named_spare $name $cell $spare_name]
      $spare setDoNotTouch 0
      connect_pins $name $cell $spare $pins
      $spare setDoNotTouch 1
      lappend gates $spare_name
      lassign [centre $spare] x y
      puts $map [format "%s %s %s %.1f %.1f" $name $cell $spare_name $x $y]
    }
    register {
      set pins [lassign $line - name cell spare_name]
      set spare [named_spare $name $cell $spare_name]
      connect_pins $name $cell $spare $pins
      # The flop takes the register's name, as sign-off pairs registers by name
      if {![$spare rename $name]} { error "eco: register $name: the name is taken" }
      lappend gates $name
      lassign [centre $spare] x y
      puts $map [format "%s %s %s %.1f %.1f" $name $cell $spare_name $x $y]
    }
    pin {
      lassign [lrange $line 1 3] inst_name pin net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "eco: pin: no instance $inst_name" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} { error "eco: pin: $inst_name has no input $pin" }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend touched [$old getName]
        $iterm disconnect
      }
      $iterm connect [find_net $net_name]
      lappend touched $net_name
    }
    loads {
      lassign [lrange $line 1 2] from to
      set source [find_net $from]
      set target [find_net $to]
      if {[llength [$source getBTerms]]} { error "eco: loads of $from: a port can't move" }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $gates} {
          $iterm disconnect
          $iterm connect $target
        }
      }
      lappend touched $from $to
    }
    default { error "eco: unknown edit: $line" }
  }
}
close $map

# The touched nets are routed again, below Metal5
set touched [lsort -unique $touched]
foreach name $touched {
  set net [find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
route_nets_on $eco_layers [lmap name $touched { find_net $name }]
set list_file [open $out/eco_nets.txt w]
puts $list_file [join $touched \n]
close $list_file
puts "eco: [llength $gates] spares used, [llength $touched] nets to route again"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_time_limit 1800 -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

# A patch keeps the chains' order (spare flops join none); the scan
# simulation flushes them through this netlist
set routed_base $env(ECO_START)
source flow/routed_final.tcl
