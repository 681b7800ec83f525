# Core outline: the frozen outline of the Creede-TCM specification (RTL
# freeze), a core of 1227.36 x 1965.60 um, which the 48% rule at 1.6:1 gave
# on the first synthesis of the frozen RTL. A later synthesis of the mended
# RTL is a few cells larger, and the rule on it gave a die 1.44 um wider
# than the frozen one, over the die-area limit; so the outline is held and
# the rule's outline for the present netlist is printed beside it with the
# utilization at the frozen outline. Writes outline.mk into the run for ORFS.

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
set rule_width [expr {round(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set rule_height [expr {round($aspect * $rule_width / $row_height) * $row_height}]

# The frozen core, on the site grid across and the row grid up
set width 1227.36
set height 1965.60
foreach {size grid} [list $width $site_width $height $row_height] {
  if {abs($size / $grid - round($size / $grid)) > 1e-6} {
    error "outline: $size um is off the $grid um grid"
  }
}

puts [format "outline: %d cells, %.0f um2 of cells, %.0f um2 of macros" $cells $cell_area $macro_area]
puts [format "outline: the 48%% rule on this netlist gives a core of %.2f x %.2f um" $rule_width $rule_height]
puts [format "outline: frozen core %.2f x %.2f um = %.4f mm2 (%.1f%% utilization)" $width $height \
  [expr {$width * $height / 1e6}] [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

set outline [open $::env(RESULTS_DIR)/outline.mk w]
puts $outline [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
puts $outline [format "export DIE_AREA = 0 0 %.2f %.2f" [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
close $outline
