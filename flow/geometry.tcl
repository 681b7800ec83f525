# Bank columns and channels, from the core outline and the SRAM's size.
# Sourced by the pin, macro and row scripts, so that all three agree.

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

set sram [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# Each column holds four pairs. In a pair the lower macro (MX) faces up and
# the upper one (R0) faces down, across the channel that holds the bank
# registers. Pairs stand back to back across a narrow gap.
set row_height 3.78
set channel_height 128.52
set pair_gap 18.9
set south_band 94.5
set pair_pitch [expr {2 * $sram_height + $channel_height + $pair_gap}]

# Pair 0 is the northern one. Its lower macro sits at pair_bottom(0).
for {set pair 0} {$pair < 4} {incr pair} {
  set bottom [expr {$core_bottom + $south_band + (3 - $pair) * $pair_pitch}]
  set pair_bottom($pair) [expr {$core_bottom + round(($bottom - $core_bottom) / $row_height) * $row_height}]
  set channel_bottom($pair) [expr {$pair_bottom($pair) + $sram_height}]
  set channel_top($pair) [expr {$channel_bottom($pair) + $channel_height}]
}
set column_top [expr {$channel_top(0) + $sram_height}]
set north_band [expr {$core_top - $column_top}]
set spine_left [expr {$core_left + $sram_width}]
set spine_right [expr {$core_right - $sram_width}]

# Routing corridor down the middle of the spine (SPINE_CORRIDOR um wide, 0
# for none), from the foot of the columns to their top. No cells stand in
# it, so its Metal2 tracks are free for the nets that pass the macro rows.
set corridor_width 0.0
if {[info exists ::env(SPINE_CORRIDOR)]} {
  set corridor_width $::env(SPINE_CORRIDOR)
}
set corridor_left [expr {round(($spine_left + $spine_right - $corridor_width) / 2.0 / 0.48) * 0.48}]
set corridor_right [expr {$corridor_left + $corridor_width}]
set corridor_bottom $pair_bottom(3)
set corridor_top $column_top
