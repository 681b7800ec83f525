#!/usr/bin/env bash
# Writes old/ from the parent of commit 5615963. It needs the full history,
# so it is run by hand and its output is kept in the repository.
set -euo pipefail

cd "$(dirname "$0")"
commit=5615963
renamed='creede_tcm\|tcm_arbiter\|tcm_request\|tcm_dma_lane'

for module in creede_tcm tcm_arbiter tcm_request tcm_dma_lane; do
  {
    echo "// RTL before commit $commit, copied unchanged except that modules $(echo "$renamed" | sed 's/\\|/, /g') take the suffix _old to avoid name clashes; written by tests/stall_proof/make_old.sh"
    git show "$commit^:rtl/$module.sv" | sed "s/\b\($renamed\)\b/\1_old/g"
  } > "old/${module}_old.sv"
done
