# Banks in two columns against the west and east core edges: even banks
# west, odd banks east, bank 2k and 2k+1 side by side. Position i = b / 2
# counts from the north; even positions are the upper (R0) macro of pair
# i / 2, odd positions the lower (MX) one, so each pair's pins face its channel.

source [file join $::env(FLOW_DIR) geometry.tcl]

set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  # The bank number is the first index in the instance path (g_bank[b]),
  # which the database keeps with escaped brackets
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "macros.tcl: no bank number in [$inst getName]"
  }
  if {[dict exists $banks $bank]} {
    error "macros.tcl: bank $bank found twice"
  }
  dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
  error "macros.tcl: expected banks 0 to 15, found [lsort -integer [dict keys $banks]]"
}

dict for {bank inst} $banks {
  set position [expr {$bank / 2}]
  set pair [expr {$position / 2}]
  if {$bank % 2 == 0} {
    set x $core_left
  } else {
    set x [expr {$core_right - $sram_width}]
  }
  if {$position % 2 == 0} {
    set y $channel_top($pair)
    set orientation R0
  } else {
    set y $pair_bottom($pair)
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set box [$inst getBBox]
  puts [format "bank %2d  %-40s %s  x %8.2f  y %8.2f" $bank [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

puts [format "columns: core %.2f x %.2f um, spine %.2f um, channels %.2f um, north band %.2f um, south band %.2f um" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] [expr {$spine_right - $spine_left}] \
  $channel_height $north_band $south_band]
