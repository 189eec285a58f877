# Picture of a layout
source flow/views_lef.tcl
read_def $env(PICTURE_DEF)
set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 1.0}]

# Spare cells and the box of each group (spare_gNN_...), in um
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set spares 0
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr spares
  if {![regexp {^spare_(g\d+)_} $name -> group]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($micron)}]
  set y0 [expr {[$box yMin] / double($micron)}]
  set x1 [expr {[$box xMax] / double($micron)}]
  set y1 [expr {[$box yMax] / double($micron)}]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] gx0 gy0 gx1 gy1
    set x0 [expr {min($x0, $gx0)}]
    set y0 [expr {min($y0, $gy0)}]
    set x1 [expr {max($x1, $gx1)}]
    set y1 [expr {max($y1, $gy1)}]
  }
  dict set groups $group [list $x0 $y0 $x1 $y1]
}

if {$spares == 0} {
  save_image -resolution $resolution $env(PICTURE_PNG)
} else {
  # Highlights and labels live in the GUI, so the picture of a layout with
  # spares is taken inside it. The spares are drawn in yellow (highlight
  # group 1) and each group is named just above its cells.
  puts "picture: $spares spare cells in [dict size $groups] groups"
  gui::show {
    select -type Inst -name spare_* -highlight 1
    dict for {group box} $groups {
      lassign $box x0 y0 x1 y1
      gui::add_label [expr {($x0 + $x1) / 2}] [expr {$y1 + 25}] $group center yellow 12
    }
    save_image -resolution $resolution $env(PICTURE_PNG)
  } false
}
