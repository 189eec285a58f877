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
  # An ECO's own cells (PICTURE_ECO: a file of instance names) are drawn in
  # the second highlight colour.
  set eco_cells {}
  if {[info exists env(PICTURE_ECO)]} {
    set handle [open $env(PICTURE_ECO)]
    set eco_cells [split [string trim [read $handle]] "\n"]
    close $handle
    puts "picture: [llength $eco_cells] cells of the ECO"
  }

  # The ECO's label goes at the middle of its cells' places
  set eco_x 0.0
  set eco_y 0.0
  set eco_count 0
  if {[llength $eco_cells]} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      foreach pattern $eco_cells {
        if {[string match $pattern $name]} {
          set box [$inst getBBox]
          set eco_x [expr {$eco_x + ([$box xMin] + [$box xMax]) / 2.0 / $micron}]
          set eco_y [expr {$eco_y + ([$box yMin] + [$box yMax]) / 2.0 / $micron}]
          incr eco_count
          break
        }
      }
    }
  }
  gui::show {
    select -type Inst -name spare_* -highlight 1
    foreach name $eco_cells {
      select -type Inst -name $name -highlight 2
    }
    if {$eco_count} {
      gui::add_label [expr {$eco_x / $eco_count}] [expr {$eco_y / $eco_count - 40}] "ECO: $eco_count cells" center white 16
    }
    dict for {group box} $groups {
      lassign $box x0 y0 x1 y1
      gui::add_label [expr {($x0 + $x1) / 2}] [expr {$y1 + 25}] $group center yellow 12
    }
    save_image -resolution $resolution $env(PICTURE_PNG)
  } false
}
