# Floorplan: outline, SRAM pairs, keep-out and pins
source flow/views_lef.tcl
source flow/views_liberty.tcl
set out $env(FLOW_OUT)

read_verilog $env(SYNTH_NETLIST)
link_design bangkok_bss
read_sdc flow/constraints/func.sdc

# Outline and macros from flow/floorplan.py
source $out/floorplan_generated.tcl

# Tracks
# Metal1 to Metal5 get tracks on the cells' grid, 0.48 um across and 0.42 um
# up, both ways, so that every pin of a cell lies on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pins from flow/floorplan.py
source $out/pins_generated.tcl

# Rows around the SRAMs
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Keep-out
# The monitor's corner takes no rows, cells, wires or grid on any layer.
set block [ord::get_db_block]
lassign [lmap value $keepout {ord::microns_to_dbu $value}] keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box xMax] <= $keep_x0} continue
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] row_x row_y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keep_x0 - $row_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
  }
}
create_blockage -region $keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

write_db $out/1_floorplan.odb
