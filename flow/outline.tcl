# Core outline from the synthesized netlist: standard cells (without the
# buffers that floorplanning removes) plus macros at 48% utilization, with
# height 1.6 times width. Writes outline.mk into the run for ORFS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
remove_buffers

set utilization 0.48
set aspect 1.6
set site_width 0.48
set row_height 3.78
# Core corner on the site grid across and the row grid up, both of which
# the routing tracks (0.48 um and 0.42 um) divide
set margin_x 10.08
set margin_y 11.34

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {round(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set height [expr {round($aspect * $width / $row_height) * $row_height}]

puts [format "outline: %d cells, %.0f um2 of cells, %.0f um2 of macros" $cells $cell_area $macro_area]
puts [format "outline: core %.2f x %.2f um = %.4f mm2 (%.1f%% utilization)" $width $height \
  [expr {$width * $height / 1e6}] [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

set outline [open $::env(RESULTS_DIR)/outline.mk w]
puts $outline [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
puts $outline [format "export DIE_AREA = 0 0 %.2f %.2f" [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
close $outline
