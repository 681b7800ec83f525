# Extraction at both corners' extremes, in a session of its own, for the
# timing stage and the ECO rounds (eco_pass.tcl).
#
# Sign-off scales the kit's nominal extraction by its capacitance alone
# (its SPEF give C_UNIT 1.12 PF and 0.88 PF, R_UNIT 1 OHM). The repair
# stage's extract_spef.tcl scales resistance too, which at the fast corner
# read an SRAM input's slew under the limit that sign-off failed it on
# (0.3817 ns against 0.38 ns on the timing stage's fourth database).
#
# Reads EXTRACT_DB, EXTRACT_SLOW and EXTRACT_FAST (the two SPEF files to
# write), ECO_RC_FACTOR and RCX_RULES.

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set factor $::env(ECO_RC_FACTOR)
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $::env(EXTRACT_SLOW)
# adjust_rc scales the extracted values, not the last scaled ones
set low [expr {2.0 - $factor}]
adjust_rc -res_factor 1.0 -cc_factor $low -gndc_factor $low
write_spef $::env(EXTRACT_FAST)
