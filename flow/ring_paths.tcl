# Paths of the ring read handshake at one corner and speed grade
# Reads a routed layout (DEF), the SPEF of one corner and one functional SDC,
# and writes the worst paths from the read request toggle into the core and
# from the acknowledge toggle back to the ring, each against its 5 ns bound.
# Each line gives the path's slack and the part of the bound it uses, which
# takes the capture flop's setup in; the worst path of each follows in full.
set layout $env(RING_DEF)
set spef $env(RING_SPEF)
set sdc $env(RING_SDC)
set corner $env(RING_CORNER)
set out_file $env(RING_OUT)
set who "ring paths"
source flow/read_routed.tcl

set out [open $out_file w]
puts $out "# ring read handshake paths, written by flow/ring_paths.tcl"
puts $out "# layout $layout, corner $corner, SDC $sdc"
foreach {name from to} {request u_ring.request_toggle* core_clk acknowledge u_ring.ack_toggle* ring_clk} {
  set ends [find_timing_paths -from [get_cells $from] -to [get_clocks $to] -path_delay max -group_path_count 10]
  if {[llength $ends] == 0} { error "ring paths: no path from $from to $to" }
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    puts $out [format "%-12s %-40s %-40s slack %.3f ns, %.3f ns of the 5 ns bound" $name \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      $slack [expr {5.0 - $slack}]]
  }
}
close $out
foreach {from to} {u_ring.request_toggle* core_clk u_ring.ack_toggle* ring_clk} {
  report_checks -from [get_cells $from] -to [get_clocks $to] -path_delay max -format full -digits 3 >> $out_file
}
