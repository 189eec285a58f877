# Scan stitch: 13 chains by clock domain, ordered by place
read_db $env(FLOW_OUT)/3_global_place.odb
source flow/views_liberty.tcl

set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set inputs [lmap pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set pin } else continue
    }]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Chains of each clock
set chains_of {
  core_clk {0 1 2 3 4 5 6 7}
  src_clk0 {8} src_clk1 {9} src_clk2 {10} src_clk3 {11}
  ring_clk {12}
}
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $chains_of $clock]} {
    error "scan stitch: [$inst getName] has no clock port behind it (found '$clock')"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $x $y $inst]
}

# Order
# Each clock's flops are cut into as many strips by x as it has chains, of
# equal length. A chain climbs the west half of its strip and comes back down
# the east half, so that both ends lie near the scan pins on the south edge.
set chains {}
dict for {clock members} $flops {
  set count [llength [dict get $chains_of $clock]]
  set members [lsort -integer -index 0 $members]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  foreach chain [dict get $chains_of $clock] {
    set strip [lrange $members 0 [expr {$size - 1}]]
    set members [lrange $members $size end]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    dict set chains $chain [lmap member [concat $up $down] {lindex $member 2}]
  }
}

# A chain may not end on a synchronizer stage, whose output would then also
# leave the block through scan_out, and a stage ahead of the last must feed
# the next alone. The last other flop of the chain moves to its end instead.
foreach chain [dict keys $chains] {
  set order [dict get $chains $chain]
  set index [expr {[llength $order] - 1}]
  while {$index >= 0 && [regexp {\.(stage\\?\[\d+\\?\]|meta)} [[lindex $order $index] getName]]} {
    incr index -1
  }
  if {$index < 0} { error "scan stitch: chain $chain holds only synchronizer stages" }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  dict set chains $chain $order
}

# Wiring
proc output_net {block inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].scan_q"]
    $pin connect $net
  }
  return $net
}

set report [open $env(FLOW_OUT)/scan_chains.txt w]
dict for {chain order} [lsort -integer -stride 2 -index 0 $chains] {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $previous
    set previous [output_net $block $inst]
  }

  # The tie that held scan_out low goes, with what it drove
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap pin [$old getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {[llength $loads]} break
    set next "NULL"
    foreach pin [$old getITerms] {
      set inst [$pin getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set next [$input getNet] }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
    set old $next
  }
  $port connect $previous

  set clock [lindex [dict keys [dict filter $chains_of script {clock list} {expr {$chain in $list}}]] 0]
  puts $report "chain $chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report
puts "scan stitch: [dict size $chains] chains"

read_sdc flow/constraints/func.sdc
file mkdir $env(FLOW_OUT)/reports
check_setup -verbose -unconstrained_endpoints > $env(FLOW_OUT)/reports/3_check_setup.rpt

global_connect
source flow/supply_check.tcl
check_supplies

write_db $env(FLOW_OUT)/3_scan_stitch.odb
write_def $env(FLOW_OUT)/3_scan_stitch.def
write_verilog $env(FLOW_OUT)/3_scan_stitch.v
