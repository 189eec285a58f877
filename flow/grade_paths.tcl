# Paths of one corner by class, for the measure of a speed grade
# Reads a routed layout (DEF), the SPEF of one corner and one functional SDC,
# and writes, for each class, the number of endpoints with negative slack, the
# worst slack and the five worst paths with their stages (each cell's delay;
# "start" is the arrival at the startpoint: the clock's latency at a
# register's clock pin, or latency and access time at an SRAM's data pin):
#   sram_read  from an SRAM's clock pin (its read data) to the read register
#   logic      register to register, by the unit of the endpoint
#   ports      from a source or ring input, to a combined or ring output,
#              from a scan input, to a scan output, from an asynchronous
#              input (reset, lock flag: a bound of one core period)
#   recovery   reset removal and recovery (the asynchronous group)
#   hold       the hold checks of every class
set layout $env(GRADE_DEF)
set spef $env(GRADE_SPEF)
set sdc $env(GRADE_SDC)
set corner $env(GRADE_CORNER)
set out_file $env(GRADE_OUT)
set who "grade paths"
source flow/read_routed.tcl

set out [open $out_file w]
puts $out "# paths by class, written by flow/grade_paths.tcl"
puts $out "# layout $layout, corner $corner, SDC $sdc"

proc stages {path_end} {
  set points [get_property $path_end points]
  set previous [get_property [lindex $points 0] arrival]
  set stages [list [format "start %.3f" $previous]]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "output" || [string first / $name] < 0} {
      if {[string first / $name] < 0} {
        set cell port
      } else {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
      }
      lappend stages [format "%s %.3f" $cell [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return $stages
}

proc unit_of {name} {
  set first [lindex [split $name ./] 0]
  regsub {\[.*} $first {} first
  regsub {[0-9]+$} $first {} first
  return $first
}

# A path end lives only until the next search, so each search is read at once
# into plain records: slack, startpoint, endpoint, whether either is a port.
proc records {args} {
  set found {}
  foreach path [find_timing_paths {*}$args] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lappend found [list [get_property $path slack] [get_full_name $start] [get_full_name $end] \
      [get_property $start is_port] [get_property $end is_port]]
  }
  return $found
}

proc pin_or_port {name} {
  if {[string first / $name] < 0} { return [get_ports $name] }
  return [get_pins $name]
}

proc report_class {out class paths delay} {
  set count 0
  foreach path $paths { if {[lindex $path 0] < 0} { incr count } }
  if {![llength $paths]} {
    puts $out [format "%-22s      0 endpoints" $class]
    return
  }
  set sorted [lsort -real -index 0 $paths]
  puts $out [format "%-22s %6d endpoints  %4d below zero  worst %7.3f ns" $class [llength $paths] $count [lindex $sorted 0 0]]
  foreach path [lrange $sorted 0 4] {
    lassign $path slack start end
    puts $out [format "    %7.3f  %s -> %s" $slack $start $end]
    set again [find_timing_paths -path_delay $delay -from [pin_or_port $start] -to [pin_or_port $end]]
    if {[llength $again]} { puts $out "             [join [stages [lindex $again 0]] {, }]" }
  }
}

set macros [get_cells -quiet {u_buffer*.u_bank*.u_macro}]
if {[llength $macros] != 8} { error "grade paths: [llength $macros] SRAMs found, expected 8" }
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set count 200000

set sram [records -path_delay $delay -from $macros -group_path_count $count -endpoint_path_count 1]
set inputs [records -path_delay $delay -from [get_ports {src_soft* src_valid* ring_in_*}] -group_path_count $count -endpoint_path_count 1]
set outputs [records -path_delay $delay -to [get_ports {out_* ring_out_*}] -group_path_count $count -endpoint_path_count 1]
set scan_inputs [records -path_delay $delay -from [get_ports scan_in*] -group_path_count $count -endpoint_path_count 1]
set scan_outputs [records -path_delay $delay -to [get_ports scan_out*] -group_path_count $count -endpoint_path_count 1]
set asynchronous [records -path_delay $delay -from [get_ports {rst_n test_rst_n src_lock*}] -group_path_count $count -endpoint_path_count 1]
set every [records -path_delay $delay -group_path_count $count -endpoint_path_count 1]

set seen [dict create]
foreach path [concat $sram $inputs $outputs $scan_inputs $scan_outputs $asynchronous] { dict set seen [lindex $path 2],[lindex $path 1] 1 }
set recovery {}
set logic [dict create]
foreach path $every {
  lassign $path slack start end start_port end_port
  if {[dict exists $seen $end,$start]} continue
  if {[lindex [split $end /] end] in {RESET_B SET_B}} { lappend recovery $path; continue }
  if {$start_port || $end_port} continue
  dict lappend logic [unit_of $end] $path
}

if {$corner eq "slow"} {
  report_class $out sram_read $sram $delay
  report_class $out input_ports $inputs $delay
  report_class $out output_ports $outputs $delay
  report_class $out scan_in $scan_inputs $delay
  report_class $out scan_out $scan_outputs $delay
  report_class $out asynchronous_inputs $asynchronous $delay
  report_class $out recovery $recovery $delay
  foreach unit [lsort [dict keys $logic]] {
    report_class $out "logic $unit" [dict get $logic $unit] $delay
  }
} else {
  report_class $out "hold sram_read" $sram $delay
  report_class $out "hold input_ports" $inputs $delay
  report_class $out "hold output_ports" $outputs $delay
  report_class $out "hold scan_in" $scan_inputs $delay
  report_class $out "hold scan_out" $scan_outputs $delay
  report_class $out "hold removal" $recovery $delay
  set all_logic {}
  foreach unit [dict keys $logic] { lappend all_logic {*}[dict get $logic $unit] }
  report_class $out "hold logic" $all_logic $delay
}
close $out

# Clock arrivals (late) at each SRAM's read clock and at its buffer's read
# registers, and the SRAM's worst read slack
if {$corner eq "slow"} {
  set out [open $out_file a]
  puts $out "read clocks (late arrival, ns): SRAM B_CLK, read registers min to max, worst read slack"
  foreach macro [lsort [lmap cell $macros { get_full_name $cell }]] {
    set buffer [lindex [split $macro .] 0]
    set arrivals [lmap pin [get_pins $buffer.read_data*/CLK] { get_property $pin arrival_max_rise }]
    set arrivals [lsort -real $arrivals]
    set worst [lindex [lsort -real -index 0 [records -path_delay max -from [get_cells $macro] -group_path_count 1]] 0 0]
    puts $out [format "    %-28s %6.3f  %6.3f to %6.3f  %7.3f" $macro [get_property [get_pins $macro/B_CLK] arrival_max_rise] \
      [lindex $arrivals 0] [lindex $arrivals end] $worst]
  }
  close $out
}

# The worst SRAM read in full, clock paths expanded, for the read budget
if {$corner eq "slow"} {
  report_checks -path_delay max -from $macros -format full_clock_expanded -fields {slew cap} -digits 3 \
    > [file rootname $out_file]_sram.rpt
}
puts "grade paths: $out_file"
