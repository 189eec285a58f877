# Picture of the placed layout
source flow/views_lef.tcl
read_def $env(PICTURE_DEF)
save_image -resolution 1.0 $env(PICTURE_PNG)
