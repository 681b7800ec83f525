# Builds the placed fixture database that the floorplan check is tried on
set here [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set output $::env(FIXTURE_ODB)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $here/mini_tcm.v
link_design mini_tcm

# Outline 1132.8 x 1812.48 um, so 1.6:1 with the long edges west and east
initialize_floorplan -die_area {0 0 1132.8 1812.48} -core_area {10.08 11.34 1122.72 1799.28} -site CoreSite
source $platform/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Four upright columns: west edge pins east, strip 1, pins west, 9.6 um,
# pins east, strip 2, east edge pins west
set column_width 118.78
set bank_height 416.64
set pair_gap 9.6
set strip [expr {($core_right - $core_left - 4 * $column_width - $pair_gap) / 2}]
set column_left(0) $core_left
set column_left(1) [expr {$core_left + round(($column_width + $strip) / 0.48) * 0.48}]
set column_left(2) [expr {$column_left(1) + $column_width + $pair_gap}]
set column_left(3) [expr {$core_right - $column_width}]
set column_orientation {R90 R270 R90 R270}
set column_banks {{0 4 8 12} {2 6 10 14} {3 7 11 15} {1 5 9 13}}

# Bank rows from the north, 30 um bands at the north and south edges
set north_band 30.0
set south_band 30.0
set bank_gap [expr {($core_top - $core_bottom - $north_band - $south_band - 4 * $bank_height) / 3}]
for {set row 0} {$row < 4} {incr row} {
  set bank_bottom($row) [expr {$core_top - $north_band - $row * ($bank_height + $bank_gap) - $bank_height}]
}
for {set column 0} {$column < 4} {incr column} {
  foreach bank [lindex $column_banks $column] row {0 1 2 3} {
    set inst [$block findInst [format {gen_bank\[%d\].u_sram.u_macro} $bank]]
    $inst setOrient [lindex $column_orientation $column]
    $inst setLocation [expr {round($column_left($column) * $dbu)}] [expr {round($bank_bottom($row) * $dbu)}]
    $inst setPlacementStatus FIRM
  }
}

# Halos of 10 um around every bank
set halo [expr {round(10 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
cut_rows -halo_width_x 10 -halo_width_y 10

# West pins in the north band and the first two gaps between bank rows,
# alternating Metal3 and Metal5
set die_top 1812.48
set die_right 1132.8
set windows [list \
  [expr {($core_top + $bank_bottom(0) + $bank_height) / 2}] {slot_valid slot_addr[1] slot_addr[0]} \
  [expr {$bank_bottom(0) - $bank_gap / 2}] {load_valid load_data[1] load_data[0]} \
  [expr {$bank_bottom(1) - $bank_gap / 2}] {stall clk_core rst_core_n}]
set index 0
foreach {center names} $windows {
  set y [expr {$center - 2.52}]
  foreach pin $names {
    place_pin -pin_name $pin -layer [lindex {Metal3 Metal5} [expr {$index % 2}]] -location [list 0 $y] \
      -pin_size {1.0 0.2} -force_to_die_boundary
    set y [expr {$y + 2.52}]
    incr index
  }
}

# North and south pins on Metal2
set x 500.0
foreach pin {axi_awvalid axi_awready axi_rdata[1] axi_rdata[0]} {
  place_pin -pin_name $pin -layer Metal2 -location [list $x $die_top] -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x + 4.8}]
}
set x 500.0
foreach pin {clk_ring rst_ring_n ring_in ring_shift ring_out scan_en scan_mode} {
  place_pin -pin_name $pin -layer Metal2 -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x + 4.8}]
}
for {set chain 0} {$chain < 8} {incr chain} {
  set x [expr {$core_left + ($chain + 0.5) * ($core_right - $core_left) / 8}]
  place_pin -pin_name "scan_in\[$chain\]" -layer Metal2 -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer Metal2 -location [list [expr {$x + 4.8}] 0] \
    -pin_size {0.2 1.0} -force_to_die_boundary
}

# Grid on Metal1 and TopMetal1
add_global_connection -net VDD -pin_pattern {^VDD!?$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -layers {Metal1 TopMetal1}
pdngen

# Cells in the strips
global_placement -skip_io -density 0.3
detailed_placement
check_placement

set_routing_layers -signal Metal2-Metal5
write_db $output
