# Banks upright in four columns (geometry.tcl), each with its pin edge
# facing a logic strip

source [file join $::env(FLOW_DIR) geometry.tcl]

# The bank number is the first index in the instance path (g_bank[b]),
# which the database keeps with escaped brackets
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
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

# R90 puts the pin edge east, R270 west
dict for {bank inst} $banks {
  set column $bank_column($bank)
  if {[lindex $column_pins $column] eq "east"} {
    set orientation R90
  } else {
    set orientation R270
  }
  set x $column_left($column)
  set y $bank_bottom($bank_row($bank))
  # place_macro checks an R270 macro against the core with its unrotated
  # size, so the database places the banks
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "bank %2d  %-40s %-4s x %8.2f  y %8.2f" $bank [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

foreach strip $strips {
  puts [format "strip: x %.2f to %.2f, %.2f um" {*}$strip [expr {[lindex $strip 1] - [lindex $strip 0]}]]
}
puts [format "%s: bank rows %.2f um apart, north band %.2f um, south band %.2f um" \
  $arrangement $bank_gap $north_band $south_band]
