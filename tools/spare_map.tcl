# Cones of a metal-only ECO mapped with gatesyn onto the kinds of the spare groups
lassign $argv library cones netlist report_dir goal
set kinds [lrange $argv 5 end]

set_thread_count 8
read_liberty $library

# Every cell of the library but the spare kinds is barred
set handle [open $library]
set text [read $handle]
close $handle
set barred {}
foreach {- cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text] {
  if {$cell ni $kinds} { lappend barred $cell }
}
set_dont_use $barred

read_rtl -top spare_cones $cones
link_design spare_cones
# The cones have no clock: a period out of reach makes speed build for depth
set timing [expr {$goal eq "speed" ? {-period 0.5} : {}}]
synthesize -effort high -goal $goal {*}$timing
write_netlist $netlist
report_cell_usage -flat > $report_dir/cells.rpt
