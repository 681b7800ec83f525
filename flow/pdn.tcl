# Power grid: Metal1 rails, and TopMetal1 stripes that are also the block's
# supply pins and reach the SRAMs' Metal4 supply pins through Metal5.
# TopMetal2 is left to the chip.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6

# The short VDD! straps of each bank's bit slices run from its pin edge
# 38.8 um into the bank, where the regular VDD stripes miss them in the
# west column: those four banks would take VDD! through their four
# full-length straps only, about 3 mV of the block's 6 mV share of static
# IR drop (Creede-TCM specification, Floorplan). Each pin-edge band that
# no regular VDD stripe crosses gets a VDD stripe of its own over its
# middle, which is also a supply pin.
proc short_strap_band {inst} {
  set master [$inst getMaster]
  set depth 0
  foreach mpin [[$master findMTerm "VDD!"] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMax] - [$box yMin] < [$master getHeight] / 2} {
        set depth [expr {max($depth, [$box yMax])}]
      }
    }
  }
  if {$depth == 0} {
    error "pdn: [$master getName] has no short VDD! straps"
  }
  set box [$inst getBBox]
  switch -- [$inst getOrient] {
    R90 { return [list [expr {[$box xMax] - $depth}] [$box xMax]] }
    R270 { return [list [$box xMin] [expr {[$box xMin] + $depth}]] }
    default { error "pdn: bank [$inst getName] stands [$inst getOrient], not upright" }
  }
}

set stripe_width 2.2
set stripe_pitch 75.6
set vdd_offset [expr {13.6 + $stripe_pitch / 2}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set bands [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [short_strap_band $inst] low high
    dict set bands [format "%.3f %.3f" [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]] 1
  }
}
foreach band [dict keys $bands] {
  lassign $band low high
  # Regular VDD stripe centres lie at core_left + vdd_offset + k * pitch;
  # one crosses the band if it lies wholly inside it
  set first [expr {ceil(($low + $stripe_width / 2 - $core_left - $vdd_offset) / $stripe_pitch)}]
  set centre [expr {$core_left + $vdd_offset + $first * $stripe_pitch}]
  if {$centre + $stripe_width / 2 <= $high} {
    puts [format "pdn: short VDD! straps from %.2f to %.2f um crossed by the VDD stripe at %.2f um" $low $high $centre]
    continue
  }
  set middle [expr {round(($low + $high) / 2 * 100) / 100.0}]
  puts [format "pdn: short VDD! straps from %.2f to %.2f um get a VDD stripe at %.2f um" $low $high $middle]
  add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
    -offset [expr {$middle - $core_left}] -number_of_straps 1 -nets VDD
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid. The banks stand upright, so their Metal4 supply pins (VDD!,
# VDDARRAY!, VSS!) run east and west, and the TopMetal1 stripes cross them.
# Vias from Metal4 straight to TopMetal1 leave Metal5 over the banks to the
# signals that cross the columns.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_256x32_c2_bm_bist -voltage_domains CORE -halo 2.0
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
