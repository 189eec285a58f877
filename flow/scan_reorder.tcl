# Scan chains reordered by clock leaf, once the clock trees are built

if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  error "scan reorder: the clock trees must be built and the SDC read with ::clock_tree_built set"
}
set block [ord::get_db_block]

# Netlist walks
# A scan link may run through the buffers and inverter pairs that design
# repair put on a register's output, so loads are followed through them.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current parity
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $parity] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found [list flop $inst $parity] }
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set next_parity [expr {$parity ^ [string match sg13g2_inv_* $master]}]
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend queue [list [$pin getNet] $next_parity] }
        }
      }
    }
  }
  return $found
}

proc trace_chain {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan reorder: no net on scan_in\[$chain\]" }
  set order {}
  set seen {}
  set loads [scan_loads [$port getNet]]
  while {1} {
    if {[llength $loads] != 1} {
      error "scan reorder: chain $chain branches or breaks after [llength $order] flops ([llength $loads] scan loads)"
    }
    lassign [lindex $loads 0] kind object parity
    if {$parity} { error "scan reorder: chain $chain inverts after [llength $order] flops" }
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        error "scan reorder: chain $chain ends on [$object getName]"
      }
      return $order
    }
    if {[dict exists $seen [$object getName]]} { error "scan reorder: chain $chain loops at [$object getName]" }
    dict set seen [$object getName] 1
    lappend order $object
    set q_net [[$object findITerm Q] getNet]
    if {$q_net eq "NULL"} { error "scan reorder: [$object getName] drives nothing" }
    set loads [scan_loads $q_net]
  }
}

proc centre {inst} {
  global centre_of_inst
  if {![info exists centre_of_inst($inst)]} {
    set box [$inst getBBox]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    set centre_of_inst($inst) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $centre_of_inst($inst)
}

proc port_centre {block name} {
  set box [[$block findBTerm $name] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc chain_length {block chain order} {
  set point [port_centre $block "scan_in\[$chain\]"]
  set length 0.0
  foreach flop $order {
    set next [centre $flop]
    set length [expr {$length + [distance $point $next]}]
    set point $next
  }
  expr {$length + [distance $point [port_centre $block "scan_out\[$chain\]"]]}
}

# Chains as stitched
# Clock and length of each chain in the report must match the netlist. Its
# first and last flops are not compared, since a rerun of this stage finds
# the report of the run before.
set chain_report $env(FLOW_OUT)/scan_chains.txt
set file [open $chain_report]
set stitched {}
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^chain (\d+) (\w+) (\d+) (\S+) (\S+)$} [string trim $line] -> chain clock count first last]} {
    error "scan reorder: unparsed line in $chain_report: $line"
  }
  dict set stitched $chain [list $clock $count]
}
close $file
if {[dict size $stitched] != 13} { error "scan reorder: $chain_report lists [dict size $stitched] chains, 13 expected" }

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set placed {}
foreach chain [lsort -integer [dict keys $stitched]] {
  lassign [dict get $stitched $chain] clock count
  set order [trace_chain $block $chain]
  if {[llength $order] != $count} {
    error "scan reorder: chain $chain holds [llength $order] flops in the netlist and $count in $chain_report"
  }
  foreach flop $order {
    if {[dict exists $placed [$flop getName]]} { error "scan reorder: [$flop getName] sits on two chains" }
    dict set placed [$flop getName] $chain
  }
  set old_order($chain) $order
}
if {[dict size $placed] != $scan_flops} {
  error "scan reorder: the chains hold [dict size $placed] of $scan_flops scan flops"
}

# Clock leaves
# A leaf is the net on a flop's clock pin. Its path up the tree, pin by pin,
# gives the point where two leaves part.
proc clock_path {net} {
  set path {}
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "scan reorder: clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    lappend path "[$inst getName]/[[$driver getMTerm] getName]"
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "scan reorder: no clock input on [$inst getName]" }
    set net [$input getNet]
  }
  list [[lindex [$net getBTerms] 0] getName] [lreverse $path]
}

# Hold binds at the fast corner, so skews are read there.
set hold_scene fast
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { error "scan reorder: no clock arrival at $pin" }
  list $early $late
}

foreach chain [dict keys $stitched] {
  set clock [lindex [dict get $stitched $chain] 0]
  foreach flop $old_order($chain) {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} { error "scan reorder: [$flop getName] has no clock" }
    set leaf [$net getName]
    set leaf_of($flop) $leaf
    if {![info exists tree($leaf)]} {
      lassign [clock_path $net] root tree($leaf)
      set root_of($leaf) $root
    }
    if {$root_of($leaf) ne $clock} { error "scan reorder: [$flop getName] on chain $chain is clocked by $root_of($leaf), not $clock" }
    lassign [rise_arrival "[$flop getName]/CLK" $hold_scene] early late
    set key $chain,$leaf
    set early_of($key) [expr {[info exists early_of($key)] ? min($early_of($key), $early) : $early}]
    set late_of($key) [expr {[info exists late_of($key)] ? max($late_of($key), $late) : $late}]
  }
}

# Skew of a shift from one leaf into another
# The capture leaf's late arrival less the launch leaf's early one, less the
# pessimism that the two share above the tree pin where they part. On the
# stitched chains the SCD hold slack fell one for one as this skew grew.
proc hop_skew {chain from to} {
  global tree early_of late_of common_spread hold_scene
  if {$from eq $to} { return 0.0 }
  set common ""
  foreach a $tree($from) b $tree($to) {
    if {$a ne $b} break
    set common $a
  }
  set spread 0.0
  if {$common ne ""} {
    if {![info exists common_spread($common)]} {
      lassign [rise_arrival $common $hold_scene] early late
      set common_spread($common) [expr {$late - $early}]
    }
    set spread $common_spread($common)
  }
  expr {$late_of($chain,$to) - $early_of($chain,$from) - $spread}
}

proc mean_arrival {chain leaf} {
  global early_of late_of
  expr {($early_of($chain,$leaf) + $late_of($chain,$leaf)) / 2}
}

# Flops of one leaf from an entry point, nearest first, ending on $last if given
proc leaf_order {flops point last} {
  set order {}
  set rest [lsearch -all -inline -not -exact $flops $last]
  while {[llength $rest]} {
    set best ""
    foreach flop $rest {
      set gap [distance $point [centre $flop]]
      if {$best eq "" || $gap < $best_gap} {
        set best $flop
        set best_gap $gap
      }
    }
    lappend order $best
    set point [centre $best]
    set rest [lsearch -all -inline -not -exact $rest $best]
  }
  if {$last ne ""} { lappend order $last }
  return $order
}

# New order
# Each leaf's flops follow one another, and the leaves are toured nearest
# first from scan_in. A step into a later leaf counts as a longer one, by the
# weights below in um per ns of skew. A shift within a leaf has about 0.2 ns
# of hold slack at the fast corner and the repair keeps 0.1 ns, so the steep
# weight starts at 0.05 ns. The leaf nearest scan_out that holds a flop other
# than a synchronizer stage is kept for the end, and the chain ends on that
# flop, as the stitch requires.
set skew_tolerance 0.05
set skew_weight 200.0
set steep_weight 2000.0
set synchronizer {\.(stage\\?\[\d+\\?\]|meta)}

foreach chain [lsort -integer [dict keys $stitched]] {
  set leaves {}
  foreach flop $old_order($chain) { dict lappend leaves $leaf_of($flop) $flop }

  set exit [port_centre $block "scan_out\[$chain\]"]
  set last ""
  dict for {leaf flops} $leaves {
    foreach flop $flops {
      if {[regexp $synchronizer [$flop getName]]} continue
      set gap [distance $exit [centre $flop]]
      if {$last eq "" || $gap < $last_gap} {
        set last $flop
        set last_gap $gap
        set last_leaf $leaf
      }
    }
  }
  if {$last eq ""} { error "scan reorder: chain $chain holds only synchronizer stages" }

  set point [port_centre $block "scan_in\[$chain\]"]
  set order {}
  set previous ""
  set rest [lsearch -all -inline -not -exact [dict keys $leaves] $last_leaf]
  while {[llength $rest]} {
    set best ""
    foreach leaf $rest {
      set cost 1e12
      foreach flop [dict get $leaves $leaf] { set cost [expr {min($cost, [distance $point [centre $flop]])}] }
      if {$previous ne ""} {
        set skew [hop_skew $chain $previous $leaf]
        set cost [expr {$cost + $skew_weight * max(0.0, $skew) + $steep_weight * max(0.0, $skew - $skew_tolerance)}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
    set part [leaf_order [dict get $leaves $best] $point ""]
    lappend order {*}$part
    set point [centre [lindex $part end]]
    set previous $best
    set rest [lsearch -all -inline -not -exact $rest $best]
  }
  lappend order {*}[leaf_order [dict get $leaves $last_leaf] $point $last]

  if {[lsort [lmap flop $order {$flop getName}]] ne [lsort [lmap flop $old_order($chain) {$flop getName}]]} {
    error "scan reorder: the new order of chain $chain does not hold the same flops"
  }
  if {[regexp $synchronizer [[lindex $order end] getName]]} { error "scan reorder: chain $chain would end on a synchronizer stage" }
  set new_order($chain) $order
}

# Figures of an order: leaf changes, their direction by mean arrival, hops
# over the tolerance and wire length
proc order_figures {block chain order} {
  global leaf_of skew_tolerance
  set changes 0
  set later 0
  set earlier 0
  set over 0
  set previous ""
  foreach flop $order {
    if {$previous ne "" && $leaf_of($previous) ne $leaf_of($flop)} {
      incr changes
      if {[mean_arrival $chain $leaf_of($previous)] >= [mean_arrival $chain $leaf_of($flop)]} { incr later } else { incr earlier }
      if {[hop_skew $chain $leaf_of($previous) $leaf_of($flop)] > $skew_tolerance} { incr over }
    }
    set previous $flop
  }
  list $changes $later $earlier $over [chain_length $block $chain $order]
}

# Rewiring
# The first SCD takes the net that fed the old first one, behind scan_in's
# buffer. Each other SCD hangs straight on the Q net before it. At the end,
# the part of the old path to scan_out that serves scan_out alone moves to the
# new last Q. Buffers and inverters left with no load go.
proc sweep {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set load_count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
      if {[$iterm isInputSignal]} { incr load_count }
    }
    if {$load_count || $driver eq ""} return
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} return
    set input [$inst findITerm A]
    set next [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::scan_reorder_removed
    set net $next
  }
}

proc out_tail {block chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set tail $port
  set parity 0
  while {1} {
    set driver ""
    set load_count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
      if {[$iterm isInputSignal]} { incr load_count }
    }
    if {$driver eq ""} { error "scan reorder: no driver towards scan_out\[$chain\]" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] || $load_count != 1 || ![regexp {^sg13g2_(buf|inv)_} $master]} break
    set tail [$inst findITerm A]
    set net [$tail getNet]
    set parity [expr {$parity ^ [string match sg13g2_inv_* $master]}]
  }
  if {$parity} { error "scan reorder: the path to scan_out\[$chain\] inverts" }
  return $tail
}

set scan_reorder_removed 0
foreach chain [lsort -integer [dict keys $stitched]] {
  set order $new_order($chain)
  set head [[[lindex $old_order($chain) 0] findITerm SCD] getNet]
  set tail [out_tail $block $chain]
  set old_nets [list [$tail getNet]]
  foreach flop $old_order($chain) {
    set pin [$flop findITerm SCD]
    if {[$pin getNet] ne "NULL"} { lappend old_nets [$pin getNet] }
    $pin disconnect
  }
  $tail disconnect

  set net $head
  foreach flop $order {
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
  }
  $tail connect $net

  foreach name [lsort -unique [lmap old $old_nets {$old getName}]] {
    set old [$block findNet $name]
    if {$old ne "NULL"} { sweep $old }
  }
}

# Check
# Each chain must run from scan_in to scan_out through exactly its own
# flops, in the new order.
set placed {}
foreach chain [lsort -integer [dict keys $stitched]] {
  set traced [trace_chain $block $chain]
  if {[lmap flop $traced {$flop getName}] ne [lmap flop $new_order($chain) {$flop getName}]} {
    error "scan reorder: chain $chain traces [llength $traced] flops after rewiring, not the [llength $new_order($chain)] ordered"
  }
  foreach flop $traced {
    if {[dict exists $placed [$flop getName]]} { error "scan reorder: [$flop getName] sits on two chains after rewiring" }
    dict set placed [$flop getName] $chain
  }
}
if {[dict size $placed] != $scan_flops} {
  error "scan reorder: the chains hold [dict size $placed] of $scan_flops scan flops after rewiring"
}

# Chain report for the shift simulation and the stage report
set file [open $chain_report w]
foreach chain [lsort -integer [dict keys $stitched]] {
  set order $new_order($chain)
  puts $file "chain $chain [lindex [dict get $stitched $chain] 0] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $file

file mkdir $env(FLOW_OUT)/reports
set file [open $env(FLOW_OUT)/reports/5_scan_reorder.rpt w]
puts $file "Scan chains reordered by clock leaf (flow/scan_reorder.tcl)"
puts $file "Each pair is before / after. A leaf change runs later to earlier or earlier to later by the two"
puts $file "leaves' mean clock arrival at the $hold_scene corner, and is over the tolerance where its skew"
puts $file "(capture late less launch early, less their common pessimism) exceeds $skew_tolerance ns."
puts $file [format "\n%-5s %-8s %5s %6s %11s %15s %15s %11s %17s" chain clock flops leaves changes later>earlier earlier>later "over tol" "wire (um)"]
set totals {0 0 0 0 0 0 0 0 0.0 0.0}
foreach chain [lsort -integer [dict keys $stitched]] {
  set before [order_figures $block $chain $old_order($chain)]
  set after [order_figures $block $chain $new_order($chain)]
  set leaf_count [llength [lsort -unique [lmap flop $new_order($chain) {set leaf_of($flop)}]]]
  set row {}
  foreach a $before b $after { lappend row $a $b }
  puts $file [format "%-5d %-8s %5d %6d %5d / %-5d %7d / %-7d %7d / %-7d %5d / %-5d %8.0f / %-8.0f" \
    $chain [lindex [dict get $stitched $chain] 0] [llength $new_order($chain)] $leaf_count {*}$row]
  set totals [lmap total $totals value $row {expr {$total + $value}}]
}
puts $file [format "%-5s %-8s %5d %6s %5d / %-5d %7d / %-7d %7d / %-7d %5d / %-5d %8.0f / %-8.0f" \
  all "" $scan_flops "" {*}$totals]
puts $file "\nBuffers and inverters removed from old scan links: $scan_reorder_removed"
close $file
puts "scan reorder: [dict size $stitched] chains, $scan_flops flops, $scan_reorder_removed buffers removed"

estimate_parasitics -placement
