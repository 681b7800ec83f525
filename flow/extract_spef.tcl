# Extraction at both corners' extremes, in a session of its own, for the
# repair stage (route_eco.tcl).
#
# extract_parasitics drops the detailed router's patches (the short pieces
# that it adds for the minimum-area rule) from the database it works on:
# the ninth run's database, extracted seven times in its session, came out
# with 8,053 Metal2, 1,036 Metal3 and 267 Metal4 minimum-area errors in
# sign-off's routing check. The stage therefore writes its database and
# this session extracts from that copy.
#
# Reads EXTRACT_DB, EXTRACT_SLOW and EXTRACT_FAST (the two SPEF files to
# write), ECO_RC_FACTOR and RCX_RULES.

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# The kit's rules are nominal; the sign-off corners lie about 11% either side
set factor $::env(ECO_RC_FACTOR)
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
write_spef $::env(EXTRACT_SLOW)
# adjust_rc scales the extracted values, not the last scaled ones
set low [expr {2.0 - $factor}]
adjust_rc -res_factor $low -cc_factor $low -gndc_factor $low
write_spef $::env(EXTRACT_FAST)
