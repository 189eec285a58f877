# Abstract, netlist and constraints of the routed block
read_db $env(FLOW_OUT)/6_final.odb
source flow/views_liberty.tcl
set out $env(VIEW_OUT)
set block [ord::get_db_block]

# The keep-out's obstructions on TopVia2 and TopMetal2 are taken out of this
# session, because the abstract would otherwise block both layers over the
# whole die and the chip could not run its grid across the block.
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in {TopVia2 TopMetal2}} {
    odb::dbObstruction_destroy $obstruction
  }
}

write_abstract_lef -bloat_occupied_layers $out/bangkok_bss.lef

# Keep-out left open in the abstract
# Each layer's obstruction covers the whole die. It is cut around the
# keep-out, which reaches the die's corner, so that the chip can place its
# monitor there.
set scale [$block getDbUnitsPerMicron]
set placement [lindex [$block getBlockages] 0]
set keepout [[$placement getBBox] getBox]
lassign [lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] {
  expr {double($value) / $scale}
}] keep_x0 keep_y0 keep_x1 keep_y1
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $scale}]
set height [expr {double([$die yMax]) / $scale}]
set pieces [list \
  [list 0 0 $width $keep_y0] \
  [list 0 $keep_y0 $keep_x0 $height] \
  [list $keep_x1 $keep_y0 $width $height] \
  [list $keep_x0 $keep_y1 $keep_x1 $height]]

set file [open $out/bangkok_bss.lef]
set lines [split [read -nonewline $file] \n]
close $file
set file [open $out/bangkok_bss.lef w]
set cut 0
foreach line $lines {
  if {[regexp {^(\s+)RECT\s+0 0 (\S+) (\S+) ;$} $line -> indent x1 y1]
      && abs($x1 - $width) < 0.001 && abs($y1 - $height) < 0.001} {
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$x1 - $x0 < 0.001 || $y1 - $y0 < 0.001} continue
      puts $file [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
    }
    incr cut
  } else {
    puts $file $line
  }
}
close $file
if {$cut == 0} {
  error "abstract: no whole-die obstruction found to cut around the keep-out"
}

write_verilog $out/bangkok_bss.v

# Constraints of each speed grade and mode as they stand on the built tree
# Scan shift runs at 25 MHz at both grades, so both shift views come from one
# SDC.
set ::clock_tree_built 1
read_spef $env(FLOW_OUT)/6_final.spef
foreach {view constraints} {func func shift shift 127mhz_func func_127mhz 127mhz_shift shift} {
  read_sdc flow/constraints/$constraints.sdc
  write_sdc -map_hpins $out/bangkok_bss_$view.sdc
}
