source flow/load.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# cell and macro area of the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists ::env(CELL_AREA_UM2)] && $::env(CELL_AREA_UM2) ne ""} {
  set cell_area $::env(CELL_AREA_UM2)
}

# The height steps by eight rows (2.16 um), so that a macro on the row grid
# also has its M4 pins on track and one flush with the north edge leaves a
# sliver under one row. The width then holds the utilization.
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(UTILIZATION_PCT)}]
set step [expr {8 * $::env(ROW_HEIGHT)}]
set height [expr {$step * round(sqrt($core_area / $::env(ASPECT_RATIO)) / $step)}]
set width [expr {$::env(SITE_WIDTH) * round($core_area / $height / $::env(SITE_WIDTH))}]

set out [open $::env(DIE_FILE) w]
puts $out "# derived from the synthesized area at the starting utilization"
puts $out [format "export DIE_CELL_AREA_UM2 = %.1f" $cell_area]
puts $out [format "export DIE_MACRO_AREA_UM2 = %.1f" $macro_area]
puts $out [format "export CORE_WIDTH = %.3f" $width]
puts $out [format "export CORE_HEIGHT = %.3f" $height]
close $out
puts [format "core %.3f x %.3f um, aspect %.3f, utilization %.2f%%" $width $height \
  [expr {$width / $height}] [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
