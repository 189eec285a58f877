# Clock and Gray bus figures of one mode at one corner
source flow/views_lef.tcl
set corner $env(CHECK_CORNER)
set mode $env(CHECK_MODE)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty [glob $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_[lindex [split $corner _] 0]_*.lib]
read_def $env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
read_spef $env(CHECK_SPEF)
set out [open $env(CHECK_OUT) w]

# Insertion delay and skew at every register and SRAM clock pin
# Late arrivals give the insertion delay, and the skew runs from the earliest
# early arrival to the latest late one, so the derates count in both.
foreach clock [get_clocks *] {
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -clock_pins -rise_clock $clock] {
    # An SRAM's other port is on another clock
    if {[get_name $clock] ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {![llength $late]} {
    puts $out "clock [get_name $clock] sinks 0"
    continue
  }
  set insertion [tcl::mathfunc::max {*}$late]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$early]}]
  puts $out [format "clock %s sinks %d insertion %.3f skew %.3f" [get_name $clock] [llength $late] $insertion $skew]
}

# Gray pointer buses
# Each bit counts from the source clock's edge at its port to the first
# synchronizer stage's D pin, clock tree and wire included. Hold is false on
# these paths, so the spread is taken between late arrivals.
if {$mode eq "func"} {
  foreach source {0 1 2 3} {
    set late {}
    foreach launch [get_cells u_src_port$source.gray_word*] {
      if {![regexp {gray_word\[(\d+)\]} [get_name $launch] -> bit]} continue
      set capture [get_pins "u_src_sync$source.u_gray_sync.stage?0??$bit?\$*/D"]
      if {[llength $capture] != 1} { error "no first stage for bit $bit of source $source" }
      set path [find_timing_paths -from $launch -to $capture -path_delay max]
      lappend late [get_property [lindex [get_property $path points] end] arrival]
    }
    if {[llength $late] != 11} { error "source $source: [llength $late] Gray bits found, 11 expected" }
    set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    puts $out [format "gray %d bits %d skew %.3f" $source [llength $late] $skew]
  }
}

# Clock-path transition limit
set limited 0
foreach file [glob flow/constraints/*.sdc] {
  if {[regexp {set_max_transition[^\n]*-clock_path} [read [open $file]]]} { set limited 1 }
}
puts $out "clock_path_limit $limited"
puts $out "end"
close $out
