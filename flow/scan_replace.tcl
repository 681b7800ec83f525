# Full scan: every flop becomes the kit's scan flop, in the synthesized
# database, before the floorplan. scan_replace builds new instances, which
# would leave the constraints' exceptions on registers empty in a session
# that had read them, and it crashes once a power grid exists. The chains
# are stitched after global placement (scan_stitch.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

scan_replace

set flops 0
foreach cell [all_registers -edge_triggered] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![string match sg13g2_sdf* [$master getName]]} {
    error "scan_replace.tcl: [get_full_name $cell] stays a [$master getName]"
  }
  incr flops
}
puts "scan_replace: $flops scan flops"

write_db $::env(RESULTS_DIR)/1_synth.odb
