# Creede-TCM constraints for implementation: functional clocks, test pins free.
# ORFS reads a copy of this file, so the common file is found by CONSTRAINTS_DIR.
set mode flow
source $::env(CONSTRAINTS_DIR)/creede_tcm.sdc
