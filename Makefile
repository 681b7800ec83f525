# Creede-TCM block build

SHELL := /bin/bash
CONFIG := signoff/creede_tcm.toml
SIGNOFF_JOBS ?= 8

.PHONY: all test bench ci-early lock-check signoff

all: test

# Unit rules by area: bench, model, flow, own checks
-include $(sort $(wildcard mk/*.mk))

# The README's test command. Coverage runs from RTL freeze on.
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/test

bench:
	signoff run $(CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

lock-check:
	signoff lock

# Early sign-off on the globally placed database of ci-place
ci-early:
	signoff run $(CONFIG) --early build/flow/results/ihp-sg13g2/creede_tcm/$(or $(FLOW_VARIANT),base)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# Whole sign-off of both revisions: the base flow to GDS and the timing ECO
# on its routed database, the command in every mode and corner on each, and
# the project's own scripts on each database, then each revision's views at
# its own period. It takes hours and runs outside
# CI. Once the base's GDS is made, its sign-off run and the ECO rounds, which
# read only the base's results, run side by side (6 sign-off jobs beside
# the rounds' 8 threads).
ECO_CONFIG := signoff/creede_tcm_eco.toml

.PHONY: signoff-base signoff-eco

signoff:
	$(MAKE) finish
	$(MAKE) -j2 -k SIGNOFF_JOBS=6 signoff-base signoff-eco

signoff-base:
	$(MAKE) finish
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/creede_tcm; \
	  status=$$?; $(MAKE) -k own-checks || status=1; \
	  { $(MAKE) views VIEWS_VARIANT=base && $(MAKE) views-period VIEWS_VARIANT=base; } || status=1; exit $$status

signoff-eco:
	$(MAKE) eco
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/creede_tcm_eco; \
	  status=$$?; CORE_PERIOD=7.52 $(MAKE) -k own-checks CHECKS_VARIANT=eco CHECKS_BUILD=build/checks/eco || status=1; \
	  { $(MAKE) views VIEWS_VARIANT=eco && $(MAKE) views-period VIEWS_VARIANT=eco; } || status=1; exit $$status
