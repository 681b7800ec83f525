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

# Whole sign-off of the three revisions: the base flow to GDS, the timing
# ECO on its routed database, and revision dma4 on the ECO's; the command
# in every mode and corner on each, the project's own scripts on each
# database, and each revision's views at its own period. It takes hours
# and runs outside CI. Once the base's GDS is made, its sign-off run goes
# beside the ECO rounds and the dma4 change, which read only the results
# before them, and then beside the two later sign-off runs (5 jobs each).
ECO_CONFIG := signoff/creede_tcm_eco.toml
DMA4_CONFIG := signoff/creede_tcm_dma4.toml

# SIGNOFF_FLAGS=--record writes each revision's main figures to
# runs/signoff.csv, in place of comparing them, after a layout change
SIGNOFF_FLAGS ?=

.PHONY: signoff-base signoff-revisions signoff-eco signoff-dma4

signoff:
	$(MAKE) finish
	$(MAKE) -j2 -k SIGNOFF_JOBS=5 signoff-base signoff-revisions

signoff-base:
	$(MAKE) finish
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/creede_tcm; \
	  status=$$?; $(MAKE) -k own-checks || status=1; \
	  { $(MAKE) views VIEWS_VARIANT=base && $(MAKE) views-period VIEWS_VARIANT=base; } || status=1; exit $$status

# The ECO and dma4 databases are made one after the other, since dma4
# starts from the ECO's, and then signed off side by side
signoff-revisions:
	$(MAKE) eco
	$(MAKE) dma4
	$(MAKE) -j2 -k signoff-eco signoff-dma4

signoff-eco:
	$(MAKE) eco
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/creede_tcm_eco; \
	  status=$$?; CORE_PERIOD=7.52 $(MAKE) -k own-checks CHECKS_VARIANT=eco CHECKS_BUILD=build/checks/eco || status=1; \
	  { $(MAKE) views VIEWS_VARIANT=eco && $(MAKE) views-period VIEWS_VARIANT=eco; } || status=1; exit $$status

signoff-dma4:
	$(MAKE) dma4
	signoff run $(DMA4_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/creede_tcm_dma4; \
	  status=$$?; CORE_PERIOD=7.52 $(MAKE) -k own-checks CHECKS_VARIANT=dma4 ECO_VARIANT=dma4 CHECKS_BUILD=build/checks/dma4 \
	    CHECKS_BENCH=build/dma4/tb/creede_tcm_tb.sv || status=1; \
	  { $(MAKE) views VIEWS_VARIANT=dma4 && $(MAKE) views-period VIEWS_VARIANT=dma4; } || status=1; exit $$status
