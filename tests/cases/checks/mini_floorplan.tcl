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

# Outline 1050 x 1680 um, so 1.6:1 with the long edges west and east
initialize_floorplan -die_area {0 0 1050 1680} -core_area {17.76 18.9 1032.48 1659.42} -site CoreSite
source $platform/make_tracks.tcl

# Banks: even west, odd east, four pairs a column facing 120 um channels
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set macro_width 416.64
set macro_height 118.78
set channel 120.0
set pair_gap 24.0
set north_band 100.0
for {set bank 0} {$bank < 16} {incr bank} {
  set column_slot [expr {$bank / 2}]
  set pair [expr {$column_slot / 2}]
  set x [expr {$bank % 2 == 0 ? $core_left : $core_right - $macro_width}]
  set pair_top [expr {$core_top - $north_band - $pair * (2 * $macro_height + $channel + $pair_gap)}]
  if {$column_slot % 2 == 0} {
    set y [expr {$pair_top - $macro_height}]
    set orientation R0
  } else {
    set y [expr {$pair_top - 2 * $macro_height - $channel}]
    set orientation MX
  }
  set y [expr {round($y / 0.42) * 0.42}]
  set inst [$block findInst [format {gen_bank\[%d\].u_sram.u_macro} $bank]]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Halos of 10 um around every bank
set halo [expr {round(10 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
cut_rows -halo_width_x 10 -halo_width_y 10

# Pins by edge
set west {clk_core rst_core_n slot_valid slot_addr* load_valid load_data* stall}
set north {axi_*}
set south {clk_ring rst_ring_n ring_* scan_*}
set_io_pin_constraint -pin_names [get_ports $west] -region left:*
set_io_pin_constraint -pin_names [get_ports $north] -region top:*
set_io_pin_constraint -pin_names [get_ports $south] -region bottom:*
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 5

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

# Cells in the spine
global_placement -skip_io -density 0.3
detailed_placement
check_placement

set_routing_layers -signal Metal2-Metal5
write_db $output
