# Timing ECO to 7.52 ns: the rounds in eco/ on a copy of the base's routed
# database, each redone only when its inputs' content changed (eco/rounds.py)

ECO_BASE ?= base
ECO_VARIANT ?= eco
ECO_WORK ?= $(CURDIR)/build/flow
ECO_ROUNDS = round1
ECO_PERIOD = 7.52

# The detailed router's result depends on its thread count, so the rounds
# run with the flow's own count, and a round is redone when it changes
ECO_CORES ?= $(shell sed -n 's/^export NUM_CORES *= *//p' flow/config.mk)

.PHONY: eco

eco:
	timeout 28800 python3 eco/rounds.py --base $(ECO_BASE) --variant $(ECO_VARIANT) --work $(ECO_WORK) \
	  --cores $(ECO_CORES) --period $(ECO_PERIOD) $(ECO_ROUNDS)

# Self-test of the wire re-encoding (eco/wire_paths.py) on the base's
# detailed-routed database: the router's own wires pass, a wire merged into
# a turn onto an extended point is found, and the router stops on it with
# DRT-1010 but routes its re-encoded copy and keeps every wire
WIRE_PATHS_ROUTED ?= build/flow/results/ihp-sg13g2/creede_tcm/base/5_2_route.odb
WIRE_PATHS_WORK ?= build/wire_paths
WIRE_PATHS_PYTHON = timeout 1800 openroad -no_splash -exit -python
WIRE_PATHS_ROUTE = timeout 3600 env FLOW_DIR=$(CURDIR)/flow GRT_ADJUSTMENTS="$(shell sed -n 's/^export GRT_ADJUSTMENTS *?= *//p' flow/config.mk)" \
  openroad -no_splash -exit -threads $(ECO_CORES) tests/cases/wire_paths/route_read.tcl

.PHONY: wire-paths-selftest

wire-paths-selftest:
	@mkdir -p $(WIRE_PATHS_WORK)
	$(WIRE_PATHS_PYTHON) eco/wire_paths.py $(WIRE_PATHS_ROUTED) --check
	$(WIRE_PATHS_PYTHON) tests/cases/wire_paths/merge_turn.py $(WIRE_PATHS_ROUTED) $(WIRE_PATHS_WORK)/turn.odb
	@if $(WIRE_PATHS_PYTHON) eco/wire_paths.py $(WIRE_PATHS_WORK)/turn.odb --check; then \
	  echo "wire-paths-selftest: the merged turn was not found"; exit 1; fi
	$(WIRE_PATHS_PYTHON) eco/wire_paths.py $(WIRE_PATHS_WORK)/turn.odb --output $(WIRE_PATHS_WORK)/mended.odb
	$(WIRE_PATHS_PYTHON) eco/wire_paths.py $(WIRE_PATHS_WORK)/mended.odb --check
	@if ROUTE_ODB=$(WIRE_PATHS_WORK)/turn.odb ROUTE_OUT=$(WIRE_PATHS_WORK)/turn_routed.odb \
	  $(WIRE_PATHS_ROUTE) > $(WIRE_PATHS_WORK)/turn_route.log 2>&1; then \
	  echo "wire-paths-selftest: the router read the merged turn"; exit 1; fi
	grep -m1 'DRT-1010' $(WIRE_PATHS_WORK)/turn_route.log
	ROUTE_ODB=$(WIRE_PATHS_WORK)/mended.odb ROUTE_OUT=$(WIRE_PATHS_WORK)/mended_routed.odb \
	  $(WIRE_PATHS_ROUTE) > $(WIRE_PATHS_WORK)/mended_route.log 2>&1 || { tail -20 $(WIRE_PATHS_WORK)/mended_route.log; exit 1; }
	grep 'route_read:' $(WIRE_PATHS_WORK)/mended_route.log
	timeout 1800 scripts/eco_wire_diff $(WIRE_PATHS_WORK)/mended.odb $(WIRE_PATHS_WORK)/mended_routed.odb

# Revision dma4 on the 133 MHz revision's final database: the patched RTL
# synthesized for equivalence, and the change in metal (eco/dma4.py)
DMA4_VARIANT ?= dma4

.PHONY: dma4

dma4: dma4-source
	timeout 7200 python3 eco/dma4.py --start $(ECO_VARIANT) --variant $(DMA4_VARIANT) --source build/dma4/rtl \
	  --work $(ECO_WORK) --cores $(ECO_CORES) --period $(ECO_PERIOD)
