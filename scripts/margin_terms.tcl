# Setup slack of one database at the slow corner in functional mode, with
# its wires extracted under one set of rules, optionally after metal fill.
# Run by scripts/margin_terms, one session for each case.

read_db $::env(TERMS_ODB)
foreach library $::env(TERMS_LIBERTY) {
  read_liberty $library
}
set block [ord::get_db_block]

# Fill as the flow's density rules place it. The extractor does not read
# fill, so each fill shape becomes a special wire of the ground net, which
# counts it as grounded metal: more capacitance than floating fill gives.
if {$::env(TERMS_FILL_RULES) ne ""} {
  density_fill -rules $::env(TERMS_FILL_RULES)
  set ground [$block findNet VSS]
  if {$ground eq "NULL"} {
    error "margin_terms: no VSS net"
  }
  set swire [odb::dbSWire_create $ground ROUTED]
  set count 0
  foreach fill [$block getFills] {
    set box [$fill getRect]
    odb::dbSBox_create $swire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    incr count
  }
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
  puts "margin_terms: $count fill shapes added to VSS"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TERMS_RULES)
set factor $::env(TERMS_RC_FACTOR)
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor

# The extraction alone leaves the timer without wires, so it reads them back
write_spef $::env(TERMS_SPEF)
read_spef $::env(TERMS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(TERMS_SDC)
set_propagated_clock [all_clocks]

puts "margin_terms: worst setup slack [format %.4f [worst_slack -max]] ns"
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $::env(TERMS_PATHS) -unique_paths_to_endpoint] {
  puts "margin_terms: endpoint [get_full_name [get_property $path endpoint]] slack [format %.4f [get_property $path slack]]"
}
