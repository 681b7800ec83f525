# Implementation flow: ORFS stages, each redone only when its inputs change
# (flow/stages.py), and the checks that CI runs on the placed design.

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK := $(CURDIR)/build/flow
# Extra NAME=VALUE settings for ORFS, e.g. FLOW_SETTINGS="DMA_DEPTH=12"
FLOW_SETTINGS ?=
# From an empty build/ the stages to the GDS take about four hours at 8
# threads, and the repair stage took 4.5 alone beside other long runs, so
# the limit that stops a hung run is ten hours
FLOW_STAGES = timeout 36000 python3 flow/stages.py --variant $(FLOW_VARIANT) --work $(FLOW_WORK)
FLOW_RUN = timeout 3600 $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) $(FLOW_SETTINGS) run

export TMPDIR ?= /tmp

.PHONY: synth floorplan global-place place cts grt route route-eco route-timing finish ci-place grt-trial picture \
  electrical-guard-selftest antenna-margin-selftest

synth:
	$(FLOW_STAGES) synth $(FLOW_SETTINGS)

floorplan:
	$(FLOW_STAGES) floorplan $(FLOW_SETTINGS)

global-place:
	$(FLOW_STAGES) global_place $(FLOW_SETTINGS)

place:
	$(FLOW_STAGES) place $(FLOW_SETTINGS)
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=3_checks_func CHECK_ODB=3_place.odb CHECK_MODE=func
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=3_checks_shift CHECK_ODB=3_place.odb CHECK_MODE=shift
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=3_report_7.8125 REPORT_ODB=3_place.odb CORE_PERIOD=7.8125
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=3_report_7.52 REPORT_ODB=3_place.odb CORE_PERIOD=7.52
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=3_image IMAGE_ODB=3_place.odb \
	  IMAGE_FILE=$(FLOW_WORK)/reports/ihp-sg13g2/creede_tcm/$(FLOW_VARIANT)/3_place.png

cts:
	$(FLOW_STAGES) cts $(FLOW_SETTINGS)

# Floorplan comparison on the placed database (after make place): a global
# route before the tree, and nets against tracks at the busiest cross-sections
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/creede_tcm/$(FLOW_VARIANT)
grt-trial:
	$(FLOW_STAGES) place $(FLOW_SETTINGS)
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/grt_trial.tcl RUN_LOG_NAME_STEM=5_0_grt_trial
	timeout 1800 openroad -no_splash -exit -python flow/cross_sections.py $(FLOW_RESULTS)/3_place.odb
	timeout 1800 openroad -no_splash -exit -python flow/cross_sections.py $(FLOW_RESULTS)/3_place.odb \
	  --guides $(FLOW_RESULTS)/trial_route.guide

grt:
	$(FLOW_STAGES) grt $(FLOW_SETTINGS)

route:
	$(FLOW_STAGES) route $(FLOW_SETTINGS)

# Repair on the routed database (flow/route_eco.tcl)
route-eco:
	$(FLOW_STAGES) route_eco $(FLOW_SETTINGS)

# Timing repair on the repaired database (flow/route_timing.tcl)
route-timing:
	$(FLOW_STAGES) route_timing $(FLOW_SETTINGS)

finish:
	$(FLOW_STAGES) finish $(FLOW_SETTINGS)

# CI: synthesis through global placement, then the constraint, macro and
# supply checks on the globally placed design
ci-place:
	$(FLOW_STAGES) global_place $(FLOW_SETTINGS)
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=3_checks_func CHECK_ODB=3_3_place_gp.odb CHECK_MODE=func
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=3_checks_shift CHECK_ODB=3_3_place_gp.odb CHECK_MODE=shift

# Self-tests of the guards that end the clean stage, the ECO round and
# dma4, on a routed database of the variant: each must pass the database
# as it is and stop a copy with a fault put in. $(1): script under flow/,
# $(2): log stem, $(3): the line that the script ends with on a pass,
# $(4): settings that name the database.
define guard_selftest
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/$(1) RUN_LOG_NAME_STEM=$(2) $(4)
	grep -q '^$(3)$$' $(FLOW_WORK)/logs/ihp-sg13g2/creede_tcm/$(FLOW_VARIANT)/$(2).log
endef

# electrical_guard (flow/eco_pass.tcl): the copy has its SRAM inputs'
# buffers made sg13g2_buf_1 (flow/electrical_guard_selftest.tcl)
GUARD_ODB ?= 6_final.odb
GUARD_SDC ?= 6_final.sdc
electrical-guard-selftest:
	$(call guard_selftest,electrical_guard_selftest.tcl,6_guard_selftest,guard self-test: PASS,GUARD_ODB=$(GUARD_ODB) GUARD_SDC=$(GUARD_SDC))

# antenna_margin_guard (flow/antenna_margin.tcl): the copy has its margin
# diodes taken out (flow/antenna_margin_selftest.tcl)
MARGIN_ODB ?= 6_final.odb
MARGIN_SDC ?= 6_final.sdc
antenna-margin-selftest:
	$(call guard_selftest,antenna_margin_selftest.tcl,6_margin_selftest,margin self-test: PASS,MARGIN_ODB=$(MARGIN_ODB) MARGIN_SDC=$(MARGIN_SDC))

# The README's floorplan picture, drawn from the final database
PICTURE_ODB ?= $(FLOW_RESULTS)/6_final.odb
PICTURE_FILE ?= runs/floorplan.png
picture:
	timeout 600 openroad -no_splash -exit -threads 2 -python flow/floorplan_picture.py $(PICTURE_ODB) $(PICTURE_FILE)
