#!/usr/bin/env bash
# Writes old/ from the parent of commit 5615963. It needs the full history,
# so it is run by hand and its output is kept in the repository.
set -euo pipefail

cd "$(dirname "$0")"
commit=5615963
renamed='creede_tcm\|tcm_arbiter\|tcm_request\|tcm_dma_lane'

for module in creede_tcm tcm_arbiter tcm_request tcm_dma_lane; do
  {
    echo "// RTL before commit $commit, copied unchanged except that modules $(echo "$renamed" | sed 's/\\|/, /g') take the suffix _old to avoid name clashes, and the cut box tcm_ring takes the reset ports that it has now; written by tests/stall_proof/make_old.sh"
    git show "$commit^:rtl/$module.sv" | sed -e "s/\b\($renamed\)\b/\1_old/g" \
      -e 's/^\( *\)\.rst_core_n     (rst_core_sync_n),$/&\n\1.rst_core_pin_n (rst_core_n),/' \
      -e '/^ *\.rst_ring_pin_n (rst_ring_n),$/d'
  } > "old/${module}_old.sv"
done
