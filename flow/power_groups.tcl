# Power of every instance of a routed layout under the workload's activity
# Run it in OpenROAD, whose totals match the sign-off's. On an input pin with
# conditional internal-power groups, OpenSTA adds the unconditional group at
# full weight on top of them, where the router's weights add up to one, so the
# router puts the registers' internal power at about 0.6 of OpenSTA's.
source flow/views_lef.tcl
set stdcell_lib $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {![file exists $stdcell_lib]} {
  set stdcell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
}
set sram_lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $stdcell_lib
read_liberty $sram_lib
read_def $env(POWER_DEF)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
read_spef $env(POWER_SPEF)
set out $env(POWER_OUT)
file mkdir $out

# Workload activity
# The file is parsed here, never sourced. Each line reads
#   set "::so::activity(NAME)" {TOGGLES_PER_SECOND DUTY}
# where NAME is a port, or an instance and its pin joined by a dot. The last
# lines of the file are its own loop that applies the values, and are skipped.
set entries 0
set other_lines 0
set handle [open $env(POWER_ACTIVITY)]
while {[gets $handle line] >= 0} {
  if {![string match {set "::so::activity(*} $line]} {
    incr other_lines
    continue
  }
  if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name toggles duty]
      || ![string is double -strict $toggles] || ![string is double -strict $duty]
      || $toggles < 0 || $duty < 0 || $duty > 1} {
    error "unreadable activity line: $line"
  }
  set activity([subst -nocommands -novariables $name]) [list $toggles $duty]
  incr entries
}
close $handle
if {!$entries} {
  error "no activity in $env(POWER_ACTIVITY)"
}

# Toggles per second to -density, which counts transitions per library time
# unit (1 ns here, so core_clk's 2.304e8 becomes 0.2304)
set per_unit [sta::time_ui_sta 1.0]

# Instance pins, set in groups of equal value
set by_value [dict create]
set unannotated {}
set pins [get_pins -hierarchical *]
foreach pin $pins {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($key)]} {
    dict lappend by_value $activity($key) $pin
    set used($key) 1
  } else {
    lappend unannotated [get_full_name $pin]
  }
}
set unannotated_pins [llength $unannotated]
dict for {value group} $by_value {
  lassign $value toggles duty
  set_power_activity -pins $group -density [expr {$toggles * $per_unit}] -duty $duty
}

# Ports
# A clock's own port keeps its clock's activity, since neither timer takes
# another, and an output port follows its driver. Both are counted apart.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_count [dict create input 0 clock 0 output 0 supply 0 unannotated 0]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction in {power ground}} {
    dict incr port_count supply
    continue
  }
  if {![info exists activity($name)]} {
    dict incr port_count unannotated
    lappend unannotated $name
    continue
  }
  set used($name) 1
  if {$name in $clock_ports} {
    dict incr port_count clock
  } elseif {$direction eq "input"} {
    lassign $activity($name) toggles duty
    set_power_activity -input_ports $port -density [expr {$toggles * $per_unit}] -duty $duty
    dict incr port_count input
  } else {
    dict incr port_count output
  }
}

set unannotated_file [open $out/unannotated.txt w]
foreach name $unannotated {
  puts $unannotated_file $name
}
close $unannotated_file

# Design report
report_power -digits 4 > $out/report_power.rpt
set scene [sta::cmd_scene]
set design [sta::design_power $scene]

# Instance table
set tsv [open $out/instances.tsv w]
puts $tsv "# Power of every leaf instance at the typical corner, written by flow/power_groups.tcl"
puts $tsv "# def $env(POWER_DEF)"
puts $tsv "# spef $env(POWER_SPEF)"
puts $tsv "# activity $env(POWER_ACTIVITY)"
puts $tsv "# liberty $stdcell_lib $sram_lib"
puts $tsv "# entries $entries other_lines $other_lines unmatched [expr {$entries - [array size used]}]"
puts $tsv "# pins [llength $pins] annotated [expr {[llength $pins] - $unannotated_pins}] unannotated $unannotated_pins"
puts $tsv "# ports [join $port_count]"
foreach group {total sequential combinational clock macro pad} start {0 4 8 12 16 20} {
  puts $tsv "# group $group [join [lrange $design $start [expr {$start + 3}]]]"
}
puts $tsv [join {instance master internal_w switching_w leakage_w total_w} \t]
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $tsv [join [list [get_full_name $inst] [get_property $inst ref_name] \
    [format %.6e $internal] [format %.6e $switching] [format %.6e $leakage] [format %.6e $total]] \t]
}
close $tsv
