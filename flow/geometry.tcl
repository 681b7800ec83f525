# Bank columns, logic strips and pin windows, from the core outline and the
# SRAM's size. Sourced by the pin, macro, row and grid scripts, so that all
# of them agree.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# The banks stand upright (R90 or R270), so a column is as wide as the
# macro is high and the pin edge runs north and south
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set column_width [expr {[$sram getHeight] / double($dbu)}]
set bank_height [expr {[$sram getWidth] / double($dbu)}]
set row_height 3.78
set site_width 0.48

proc on_grid {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Rows of banks, counted from the north, with a gap between rows that
# carries Metal3 and Metal5 across the columns
set north_band 94.5
set south_band 52.92
set bank_gap [expr {($core_top - $core_bottom - $north_band - $south_band - 4 * $bank_height) / 3.0}]
for {set row 0} {$row < 4} {incr row} {
  set bank_top($row) [on_grid [expr {$core_top - $north_band - $row * ($bank_height + $bank_gap)}] $core_bottom $row_height]
  set bank_bottom($row) [expr {$bank_top($row) - $bank_height}]
}

# Arrangement of the columns, west to east. Each column lists its banks
# from the north and the side that its pins face. two_strips: the pin edges
# of the outer and the middle columns face two logic strips. three_strips:
# back-to-back column pairs, with strips at the west and east edges and in
# the middle.
set arrangement two_strips
if {[info exists ::env(FLOORPLAN_ARRANGEMENT)] && $::env(FLOORPLAN_ARRANGEMENT) ne ""} {
  set arrangement $::env(FLOORPLAN_ARRANGEMENT)
}
set pair_gap 9.6
set free_width [expr {$core_right - $core_left - 4 * $column_width}]
switch $arrangement {
  two_strips {
    set strip_width [expr {($free_width - $pair_gap) / 2.0}]
    set column_left(0) $core_left
    set column_left(1) [on_grid [expr {$core_left + $column_width + $strip_width}] $core_left $site_width]
    set column_left(2) [expr {$column_left(1) + $column_width + $pair_gap}]
    set column_left(3) [expr {$core_right - $column_width}]
    set column_pins {east west east west}
    set strips [list [list [expr {$column_left(0) + $column_width}] $column_left(1)] \
                     [list [expr {$column_left(2) + $column_width}] $column_left(3)]]
  }
  three_strips {
    set side_width [expr {($free_width - 2 * $pair_gap) / 4.0}]
    set column_left(0) [on_grid [expr {$core_left + $side_width}] $core_left $site_width]
    set column_left(1) [expr {$column_left(0) + $column_width + $pair_gap}]
    set column_left(3) [on_grid [expr {$core_right - $side_width - $column_width}] $core_left $site_width]
    set column_left(2) [expr {$column_left(3) - $pair_gap - $column_width}]
    set column_pins {west east west east}
    set strips [list [list $core_left $column_left(0)] \
                     [list [expr {$column_left(1) + $column_width}] $column_left(2)] \
                     [list [expr {$column_left(3) + $column_width}] $core_right]]
  }
  default {
    error "geometry.tcl: unknown FLOORPLAN_ARRANGEMENT $arrangement"
  }
}

# Banks 2k and 2k+1, which a DMA beat uses together, stand at the same
# height in the western and eastern halves
set column_banks {{0 4 8 12} {2 6 10 14} {3 7 11 15} {1 5 9 13}}
for {set column 0} {$column < 4} {incr column} {
  foreach bank [lindex $column_banks $column] row {0 1 2 3} {
    set bank_column($bank) $column
    set bank_row($bank) $row
  }
}

# West port windows, from the north: the north band, then the three gaps
# between bank rows. In two_strips the ports cross the west column there.
set west_window(0) [list [expr {$bank_top(0) + 6.0}] [expr {$core_top - 6.0}]]
for {set gap 1} {$gap < 4} {incr gap} {
  set west_window($gap) [list [expr {$bank_bottom([expr {$gap - 1}]) - $bank_gap + 4.0}] \
                              [expr {$bank_bottom([expr {$gap - 1}]) - 4.0}]]
}
