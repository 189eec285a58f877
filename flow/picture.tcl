# Picture of a layout
source flow/views_lef.tcl
read_def $env(PICTURE_DEF)
set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 1.0}]
save_image -resolution $resolution $env(PICTURE_PNG)
