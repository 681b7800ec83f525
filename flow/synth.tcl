# ORFS synthesis, then register names for the few flops that lost theirs
source $::env(SCRIPTS_DIR)/synth.tcl

# Flops whose enable synthesis legalizes after naming keep a number. Each
# takes the name of the wire that it drives, as the others have, so that the
# constraints can find it (u_ring.snapshot_request is a crossing's source).
renames -wire -suffix {$_DFF_} t:sg13g2_dfrbpq_1 t:sg13g2_dfrbp_1
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
