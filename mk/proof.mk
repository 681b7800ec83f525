# Sequential proof that the stall logic of commit 5615963 matches the one before it

PROOF_BUILD := build/proof
PROOF_SBY := tests/stall_proof/stall_proof.sby
PROOF_TIMEOUT ?= 1200
# The mutant task of the sby file reads its rtl/ from here
PROOF_MUTANT := $(PROOF_BUILD)/stall-mutant

.PHONY: stall-proof stall-proof-reach stall-proof-selftest

# Runs one task of the proof: $(1) task, $(2) work directory.
# sby stops itself at 1140 s; timeout catches a hang past that.
define run_proof
	@mkdir -p $(PROOF_BUILD)
	timeout $(PROOF_TIMEOUT) nice -n 10 sby -f -j 2 -d $(2) $(PROOF_SBY) $(1) > $(2).log 2>&1; \
	  echo $$? > $(2).exit
	@grep -E '(summary|DONE)' $(2).log | sed 's/^SBY [0-9:]* //'
endef

# The proof counts only with its conflict cases reached, so the cut and the
# reset assumption are seen to leave real traffic.
stall-proof-reach:
	$(call run_proof,reach,$(PROOF_BUILD)/stall-reach)
	@if [ "$$(cat $(PROOF_BUILD)/stall-reach.exit)" != 0 ] || [ "$$(cut -d' ' -f1 $(PROOF_BUILD)/stall-reach/status 2>/dev/null)" != PASS ]; then \
	  echo "stall-proof-reach: FAILED (exit $$(cat $(PROOF_BUILD)/stall-reach.exit)), see $(PROOF_BUILD)/stall-reach.log"; exit 1; \
	fi
	@echo "stall-proof-reach: every conflict case reached"

# PASS only: a timeout, an unknown result or an error fails
stall-proof: stall-proof-reach
	$(call run_proof,equal,$(PROOF_BUILD)/stall)
	@if [ "$$(cat $(PROOF_BUILD)/stall.exit)" != 0 ] || [ "$$(cut -d' ' -f1 $(PROOF_BUILD)/stall/status 2>/dev/null)" != PASS ] \
	  || ! grep -q 'successful proof by k-induction' $(PROOF_BUILD)/stall.log; then \
	  echo "stall-proof: FAILED (exit $$(cat $(PROOF_BUILD)/stall.exit)), see $(PROOF_BUILD)/stall.log"; exit 1; \
	fi
	@echo "stall-proof: PASS"

# The mutant must fail in the base case with a counterexample trace. A pass,
# an unknown result or an error fails the self-test.
stall-proof-selftest:
	rm -rf $(PROOF_MUTANT)
	mkdir -p $(PROOF_MUTANT)
	cp -r rtl $(PROOF_MUTANT)/rtl
	patch -s -p1 -d $(PROOF_MUTANT) < tests/stall_proof/mutant.patch
	@! cmp -s rtl/tcm_arbiter.sv $(PROOF_MUTANT)/rtl/tcm_arbiter.sv || { echo "stall-proof-selftest: the patch changed nothing"; exit 1; }
	$(call run_proof,mutant,$(PROOF_MUTANT)/proof)
	@if [ "$$(cat $(PROOF_MUTANT)/proof.exit)" = 2 ] && [ "$$(cut -d' ' -f1 $(PROOF_MUTANT)/proof/status 2>/dev/null)" = FAIL ] \
	  && grep -q 'counterexample trace \[basecase\]' $(PROOF_MUTANT)/proof.log && [ -s $(PROOF_MUTANT)/proof/engine_0/trace.vcd ]; then \
	  echo "stall-proof-selftest: the mutant fails as it must: $$(grep -m1 'failed assertion' $(PROOF_MUTANT)/proof.log | sed 's/^.*failed assertion //')"; \
	else \
	  echo "stall-proof-selftest: the mutant did not fail with a counterexample (exit $$(cat $(PROOF_MUTANT)/proof.exit)), see $(PROOF_MUTANT)/proof.log"; exit 1; \
	fi
