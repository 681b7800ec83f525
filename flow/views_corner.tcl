# Parasitics and timing model of the final database at one corner

read_db $::env(VIEWS_ODB)
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}

# Extracted wires, their capacitance scaled to the corner, as sign-off
# scales it (resistance stays nominal)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
set factor $::env(VIEWS_RC_FACTOR)
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $::env(VIEWS_SPEF)

# The extraction alone leaves the timer without wires, so the model is
# timed on the SPEF read back.
read_spef $::env(VIEWS_SPEF)

# Functional mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Ideal input drive, or the SDC's driving cell would be counted into every arc
set_drive 0 [all_inputs]

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name [[ord::get_db_block] getName] \
  $::env(VIEWS_LIB)
