# Hold slack before repair at the end pins of one stage's hold cells
read_db $env(HOLD_LAYOUT)
set mode $env(HOLD_MODE)
set corner $env(HOLD_CORNER)
set parasitics $env(HOLD_PARASITICS)
set stage $env(HOLD_STAGE)
if {$mode ni {func shift}} { error "hold slack: mode $mode, expected func or shift" }
if {$parasitics ni {placement global_route extraction}} {
  error "hold slack: parasitics $parasitics, expected placement, global_route or extraction"
}

# One corner a session
# With both corners loaded the timer mixes some clock latencies between them,
# so each session reads only its own corner's libraries, those that
# flow/corners.tcl names for it. The corner both loads them as the flow's
# stages do, to show what their repairs saw.
if {$corner eq "both"} {
  source flow/corners.tcl
} else {
  set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set libraries {
    slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib}
    fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib}
  }
  if {![dict exists $libraries $corner]} { error "hold slack: corner $corner, expected slow, fast or both" }
  define_corners $corner
  foreach library [dict get $libraries $corner] {
    read_liberty -corner $corner $kit/$library
  }
  source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
source flow/layers.tcl

# Wires as the repair saw them
# The extraction goes through a SPEF because only a read SPEF replaces the
# estimates in the timer.
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    global_route
    estimate_parasitics -global_routing
  }
  extraction {
    extract_parasitics -ext_model_file $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set spef [file rootname $env(HOLD_OUT)].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
  }
}

set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# End pins of the stage's hold cells
# A stage that added no hold cell gets a table without rows; a list without
# any row at all is an error.
set ends {}
set rows 0
set table [open $env(HOLD_ENDS)]
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string match stage\t* $line]} continue
  set fields [split $line \t]
  if {[llength $fields] != 5} { error "hold slack: can't read '$line' in $env(HOLD_ENDS)" }
  incr rows
  if {[lindex $fields 0] eq $stage && [lindex $fields 4] ni $ends} { lappend ends [lindex $fields 4] }
}
close $table
if {!$rows} { error "hold slack: no end pin of any stage in $env(HOLD_ENDS)" }

# Register clock pin of the instance of a data pin
# An SRAM has one on each port, and the data pin's port letter picks it.
proc clock_pin {pin} {
  if {[get_property $pin is_port]} { return "" }
  set port [string index [get_property $pin lib_pin_name] 0]
  set found {}
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} { lappend found $candidate }
  }
  if {[llength $found] > 1} {
    set found [lmap candidate $found {
      if {[string match ${port}_* [get_property $candidate lib_pin_name]]} { set candidate } else continue
    }]
  }
  lindex $found 0
}

proc late_arrival {pin} {
  if {$pin eq ""} { return none }
  format %.4f [get_property $pin arrival_max_rise]
}

proc leaf {pin} {
  if {$pin eq ""} { return none }
  get_full_name [get_nets -of_objects $pin]
}

# Clock gate or port at the head of a clock pin's tree, up through buffers
# and inverters
proc head {pin} {
  if {$pin eq ""} { return none }
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} { return [get_full_name [get_ports -of_objects $net]] }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} { return [get_full_name $cell] }
    set pin [get_pins [get_full_name $cell]/A]
  }
}

# Slack, worst path and the clock at both of its registers
# Arrivals are late ones at both clock pins, so that the derate does not
# count as skew. A gate input is no endpoint, so its worst path is found
# through it.
set out [open $env(HOLD_OUT) w]
puts $out "# hold slack before repair, written by flow/hold_slack.tcl from $env(HOLD_LAYOUT) ($parasitics)"
puts $out [join {pin mode corner slack stage parasitics startpoint launch_clock capture_clock launch_leaf capture_leaf
  launch_head capture_head} \t]
set absent 0
foreach name $ends {
  if {[string first / $name] < 0} {
    set object [get_ports -quiet $name]
  } else {
    set object [get_pins -quiet $name]
  }
  if {[llength $object] != 1} {
    puts $out [join [list $name $mode $corner absent $stage $parasitics none none none none none none none] \t]
    incr absent
    continue
  }
  set path [find_timing_paths -path_delay min -to $object]
  if {![llength $path]} { set path [find_timing_paths -path_delay min -through $object] }
  if {![llength $path]} {
    puts $out [join [list $name $mode $corner none $stage $parasitics none none none none none none none] \t]
    continue
  }
  set path [lindex $path 0]
  set start [get_property $path startpoint]
  set launch [clock_pin $start]
  set capture [clock_pin [get_property $path endpoint]]
  puts $out [join [list $name $mode $corner [format %.4f [get_property $path slack]] $stage $parasitics \
    [get_full_name $start] [late_arrival $launch] [late_arrival $capture] [leaf $launch] [leaf $capture] \
    [head $launch] [head $capture]] \t]
}
close $out
puts "hold slack: [llength $ends] end pins of stage $stage, $absent not in the layout"
