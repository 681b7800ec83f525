# One mode's constraints on the final database, as the timer resolves them

read_db $::env(VIEWS_ODB)
define_corners slow fast
foreach library $::env(VIEWS_SLOW_LIBERTY) {
  read_liberty -corner slow $library
}
foreach library $::env(VIEWS_FAST_LIBERTY) {
  read_liberty -corner fast $library
}

# The port budgets count from the register nearest the tree's mean arrival,
# which the extracted wires decide, so the SPEFs are read before the SDC.
read_spef -corner slow $::env(VIEWS_SLOW_SPEF)
read_spef -corner fast $::env(VIEWS_FAST_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_SDC)
