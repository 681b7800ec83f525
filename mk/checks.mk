# The project's own checks of the placed and final design, and their self-test

CHECKS_CONFIG ?= flow/config.mk
CHECKS_VARIANT ?= $(or $(FLOW_VARIANT),base)
CHECKS_RESULTS ?= build/flow/results/ihp-sg13g2/creede_tcm/$(CHECKS_VARIANT)
CHECKS_BUILD ?= build/checks
CHECKS_TIMEOUT ?= 1800
CHECKS_CASES := tests/cases/checks

.PHONY: check-floorplan check-floorplan-final gated-flops gated-flops-synth gated-flops-final check-selftest \
  scan-shift-sim xprop-sim clock-tree-report idle-power own-checks \
  eco-wire-diff eco-frozen-check eco-cumulative-cells eco-rewired-nets eco-wire-diff-selftest eco-frozen-selftest \
  macro-diodes antenna-strict clock-detours ir-share

# Placed design against the plan
check-floorplan:
	timeout $(CHECKS_TIMEOUT) scripts/check_floorplan --config $(CHECKS_CONFIG) --results $(CHECKS_RESULTS)

# Final database against the plan: outline, utilization, layers, chains
check-floorplan-final:
	timeout $(CHECKS_TIMEOUT) scripts/check_floorplan --config $(CHECKS_CONFIG) --results $(CHECKS_RESULTS) \
	  --odb $(CHECKS_RESULTS)/6_final.odb

# Clock-gated share, after synthesis and on the final netlist
gated-flops: gated-flops-synth gated-flops-final

gated-flops-synth:
	timeout $(CHECKS_TIMEOUT) scripts/gated_flops --config $(CHECKS_CONFIG) \
	  $(firstword $(wildcard $(CHECKS_RESULTS)/1_2_yosys.v $(CHECKS_RESULTS)/1_synth.v) $(CHECKS_RESULTS)/1_2_yosys.v)

gated-flops-final:
	timeout $(CHECKS_TIMEOUT) scripts/gated_flops --config $(CHECKS_CONFIG) $(CHECKS_RESULTS)/6_final.odb

# The ECO's final database against its frozen start: routed wires net by
# net, and the grid, clock tree and macros that the ECO must leave alone.
# ECO_VARIANT is set in eco.mk, which is read after this file.
ECO_CHECK_VARIANT = $(or $(ECO_VARIANT),eco)
ECO_CHECK_RESULTS ?= build/flow/results/ihp-sg13g2/creede_tcm/$(ECO_CHECK_VARIANT)
ECO_START_ODB ?= $(ECO_CHECK_RESULTS)/$(ECO_START_NAME_$(ECO_CHECK_VARIANT))
ECO_START_NAME_eco := eco_base.odb
ECO_START_NAME_dma4 := dma4_start.odb

# Revision dma4 changes exactly the wait counter's bits 0 and 2, and over
# both ECOs at most 4% of the base's cells
ECO_EXPECT_NETS_dma4 := u_arbiter.dma_wait[0],u_arbiter.dma_wait[2]
ECO_CUMULATIVE_dma4 := eco-cumulative-cells
CHECKS_BENCH ?= tb/creede_tcm_tb.sv
ECO_FINAL_ODB ?= $(ECO_CHECK_RESULTS)/6_final.odb

# The 133 MHz ECO's router rewires some clock nets and some nets that no
# changed cell touches (run record of the ECO rounds, Release 1.2). They are
# named in a list that make eco-rewired-nets writes from a run's own
# comparison, and the checks excuse exactly those nets.
ECO_REWIRED_NETS_eco := signoff/eco_rewired_nets
ECO_LISTED_NETS ?= $(ECO_REWIRED_NETS_$(ECO_CHECK_VARIANT))
CHECKS_PENDING ?= signoff/pending

# Scripts that sign-off runs on the routed design, beside signoff itself,
# and on the ECO variant its comparisons with the frozen start
own-checks: check-floorplan-final gated-flops scan-shift-sim xprop-sim clock-tree-report idle-power \
  macro-diodes antenna-strict clock-detours ir-share \
  $(if $(filter $(ECO_CHECK_VARIANT),$(CHECKS_VARIANT)),eco-wire-diff eco-frozen-check $(ECO_CUMULATIVE_$(ECO_CHECK_VARIANT)))

# Antenna diodes beside the SRAMs' pins (flow/macro_diodes.tcl), on the
# final database, and the final GDS by a stricter copy of the kit's
# antenna deck, which counts the metal and gates inside the macros and a
# diode only from the layer that joins it (over half an hour)
macro-diodes:
	timeout $(CHECKS_TIMEOUT) scripts/macro_diodes $(CHECKS_RESULTS)/6_final.odb

antenna-strict:
	timeout 7500 scripts/antenna_strict $(CHECKS_RESULTS)/6_final.gds --work $(CHECKS_BUILD)/antenna_strict \
	  --threads 4 --timeout 7200

scan-shift-sim:
	timeout $(CHECKS_TIMEOUT) scripts/scan_shift_sim --config $(CHECKS_CONFIG) --results $(CHECKS_RESULTS) \
	  --work $(CHECKS_BUILD)/scan_shift

xprop-sim:
	timeout $(CHECKS_TIMEOUT) scripts/xprop_sim --config $(CHECKS_CONFIG) --work $(CHECKS_BUILD)/xprop \
	  $(CHECKS_RESULTS)/6_final.v

clock-tree-report:
	timeout $(CHECKS_TIMEOUT) scripts/clock_tree_report --config $(CHECKS_CONFIG) --results $(CHECKS_RESULTS)

# Clock nets routed round a detour, on the final database
clock-detours:
	timeout $(CHECKS_TIMEOUT) scripts/clock_detours $(CHECKS_RESULTS)/6_final.odb

# The block's share of the IR-drop limit (Creede-TCM integration, Supply),
# from the ir check of the variant's sign-off run
IR_SHARE_NAME_base := creede_tcm
IR_SHARE_NAME_eco := creede_tcm_eco
IR_SHARE_NAME_dma4 := creede_tcm_dma4
IR_SHARE_REPORT ?= build/signoff/$(or $(IR_SHARE_NAME_$(CHECKS_VARIANT)),$(CHECKS_VARIANT))/report.json
ir-share:
	timeout 600 scripts/ir_share $(IR_SHARE_REPORT) --odb $(CHECKS_RESULTS)/6_final.odb

# Idle power at the slow corner. A miss that signoff/pending lists under
# idle-power-slow passes up to the figure that its row gives (exit 3 of the
# script). A worse figure fails, and so do a row with nothing to excuse and
# an input that cannot be read.
idle-power:
	@mkdir -p $(CHECKS_BUILD)
	@row=$$(grep -m1 '^idle-power-slow[[:space:]]' $(CHECKS_PENDING) || true); \
	listed=$$(printf '%s' "$$row" | grep -o '[0-9][0-9.]*%' | head -1 | tr -d %); \
	if [ -n "$$row" ] && [ -z "$$listed" ]; then echo "idle-power: the row idle-power-slow gives no figure in percent"; exit 1; fi; \
	status=0; timeout $(CHECKS_TIMEOUT) scripts/idle_power --config $(CHECKS_CONFIG) --results $(CHECKS_RESULTS) \
	  --work $(CHECKS_BUILD)/idle_power $(if $(CORE_PERIOD),--period $(CORE_PERIOD)) --bench $(CHECKS_BENCH) \
	  $${listed:+--listed-share $$listed} > $(CHECKS_BUILD)/idle_power.log 2>&1 || status=$$?; \
	cat $(CHECKS_BUILD)/idle_power.log; \
	if grep -q '^Traceback' $(CHECKS_BUILD)/idle_power.log; then status=2; fi; \
	if [ $$status -eq 3 ] && [ -n "$$row" ]; then \
	  echo "idle-power: the slow-corner miss above is listed in $(CHECKS_PENDING): $$row"; \
	elif [ $$status -eq 0 ] && [ -n "$$row" ]; then \
	  echo "idle-power: $(CHECKS_PENDING) lists a miss that no longer fails; remove its row"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "idle-power: failed with exit $$status"; exit 1; \
	fi

# Self-test of the idle-power check: with the limit lowered to 1% the slow
# corner's figure must fail, and pass as listed under a listed figure of 99%;
# a slow Liberty that is not there must stop the check before it simulates
IDLE_SELFTEST := $(CHECKS_BUILD)/idle_selftest

.PHONY: idle-power-selftest

idle-power-selftest: $(IDLE_SELFTEST)/low_limit.done $(IDLE_SELFTEST)/listed_share.done \
  $(IDLE_SELFTEST)/no_slow_liberty.done
	@echo "idle-power-selftest: $(words $^) cases passed"

$(IDLE_SELFTEST)/low_limit.done: scripts/idle_power scripts/tcm_db.py
	@mkdir -p $(IDLE_SELFTEST)
	@$(call expect_failure,$(IDLE_SELFTEST)/low_limit.log,FAIL idle-power: at the slow corner,timeout $(CHECKS_TIMEOUT) scripts/idle_power --config $(CHECKS_CONFIG) --results $(CHECKS_RESULTS) --work $(IDLE_SELFTEST)/work $(if $(CORE_PERIOD),--period $(CORE_PERIOD)) --bench $(CHECKS_BENCH) --limit 0.01)
	@grep -q '^typical corner, for comparison: ' $(IDLE_SELFTEST)/low_limit.log \
	  || { echo "selftest low_limit: no typical-corner figure, see $(IDLE_SELFTEST)/low_limit.log"; exit 1; }
	touch $@

$(IDLE_SELFTEST)/listed_share.done: scripts/idle_power scripts/tcm_db.py
	@mkdir -p $(IDLE_SELFTEST)
	@status=0; timeout $(CHECKS_TIMEOUT) scripts/idle_power --config $(CHECKS_CONFIG) --results $(CHECKS_RESULTS) \
	  --work $(IDLE_SELFTEST)/work $(if $(CORE_PERIOD),--period $(CORE_PERIOD)) --bench $(CHECKS_BENCH) \
	  --limit 0.01 --listed-share 99 > $(IDLE_SELFTEST)/listed_share.log 2>&1 || status=$$?; \
	if [ $$status -ne 3 ] || ! grep -q '^LISTED idle-power: at the slow corner' $(IDLE_SELFTEST)/listed_share.log; then \
	  echo "selftest listed_share: exit $$status without the listed line, see $(IDLE_SELFTEST)/listed_share.log"; exit 1; \
	fi
	@echo "selftest listed_share: exit 3 as listed: $$(grep '^LISTED' $(IDLE_SELFTEST)/listed_share.log)"
	touch $@

$(IDLE_SELFTEST)/no_slow_liberty.done: scripts/idle_power scripts/tcm_db.py $(CHECKS_CASES)/config_no_slow_liberty.mk
	@mkdir -p $(IDLE_SELFTEST)
	@$(call expect_failure,$(IDLE_SELFTEST)/no_slow_liberty.log,FAIL inputs: slow-corner Liberty file,timeout 600 scripts/idle_power --config $(CHECKS_CASES)/config_no_slow_liberty.mk --results $(CHECKS_RESULTS) --work $(IDLE_SELFTEST)/no_slow $(if $(CORE_PERIOD),--period $(CORE_PERIOD)) --bench $(CHECKS_BENCH))
	@test ! -e $(IDLE_SELFTEST)/no_slow/obj || { echo "selftest no_slow_liberty: the check built the simulation first"; exit 1; }
	touch $@

# ECO against its frozen start
# The scripts exit 0 for no difference, 3 when exactly the listed nets
# differ, 1 for any other difference and 2 for an input that cannot be read.
# Only exit 3 is let through, and only while signoff/pending has the check's
# row. A row with nothing to excuse fails, and so does a crash.
# A revision's rows are its own: the ECO's under the check's name, any
# later revision's under its name and the check's
pending_key = $(if $(filter eco,$(ECO_CHECK_VARIANT)),$(1),$(ECO_CHECK_VARIANT)-$(1))

define listed_miss
mkdir -p $(CHECKS_BUILD); status=0; $(1) > $(CHECKS_BUILD)/$(2).log 2>&1 || status=$$?; \
cat $(CHECKS_BUILD)/$(2).log; \
if grep -q '^Traceback' $(CHECKS_BUILD)/$(2).log; then status=2; fi; \
row=$$(grep -m1 '^$(call pending_key,$(2))[[:space:]]' $(CHECKS_PENDING) || true); \
if [ $$status -eq 3 ] && [ -n "$$row" ]; then \
  echo "$(2): only the listed nets differ, as $(CHECKS_PENDING) lists: $$row"; \
elif [ $$status -eq 3 ]; then \
  echo "$(2): the listed nets differ, and $(CHECKS_PENDING) has no row $(call pending_key,$(2))"; exit 1; \
elif [ $$status -eq 0 ] && [ -n "$$row" ]; then \
  echo "$(2): $(CHECKS_PENDING) lists a miss that no longer fails; remove its row"; exit 1; \
elif [ $$status -ne 0 ]; then \
  echo "$(2): failed with exit $$status, which no row of $(CHECKS_PENDING) can excuse"; exit 1; \
fi
endef

LISTED_NETS_OPTION = $(if $(ECO_LISTED_NETS),--listed-nets $(ECO_LISTED_NETS))

eco-wire-diff:
	@mkdir -p $(CHECKS_BUILD)
	@$(call listed_miss,timeout $(CHECKS_TIMEOUT) scripts/eco_wire_diff $(ECO_START_ODB) $(ECO_FINAL_ODB) \
	  --csv $(CHECKS_BUILD)/eco_wire_diff.csv $(LISTED_NETS_OPTION) \
	  $(if $(ECO_EXPECT_NETS_$(ECO_CHECK_VARIANT)),--expect-nets '$(ECO_EXPECT_NETS_$(ECO_CHECK_VARIANT))'),eco-wire-diff)

eco-cumulative-cells:
	timeout $(CHECKS_TIMEOUT) scripts/eco_wire_diff build/flow/results/ihp-sg13g2/creede_tcm/eco/eco_base.odb \
	  $(ECO_FINAL_ODB) --max-changed-pct 4

eco-frozen-check:
	@$(call listed_miss,timeout $(CHECKS_TIMEOUT) scripts/eco_frozen_check $(ECO_START_ODB) $(ECO_FINAL_ODB) \
	  $(LISTED_NETS_OPTION),eco-frozen-check)

# The list of rewired nets, from the run's comparison. The generator refuses
# any change other than a new wire. The list's diff and the pending rows'
# counts are then reviewed with the run.
eco-rewired-nets:
	$(if $(ECO_LISTED_NETS),,$(error revision $(ECO_CHECK_VARIANT) has no list of rewired nets))
	@mkdir -p $(CHECKS_BUILD)
	timeout $(CHECKS_TIMEOUT) scripts/eco_wire_diff $(ECO_START_ODB) $(ECO_FINAL_ODB) --report-only \
	  --csv $(CHECKS_BUILD)/eco_rewired.csv > $(CHECKS_BUILD)/eco_rewired.log 2>&1 \
	  || { cat $(CHECKS_BUILD)/eco_rewired.log; exit 1; }
	scripts/list_rewired_nets $(CHECKS_BUILD)/eco_rewired.csv --start $(ECO_START_ODB) --final $(ECO_FINAL_ODB) \
	  --output $(ECO_LISTED_NETS)

# Self-test: each check must fail on a fixture with one planted fault.
# A fault is CASE:CHECK, where CASE names a function of break_floorplan.py (its comment says
# what it breaks) and CHECK is the line of check_floorplan that must report FAIL.
FLOORPLAN_FAULTS := \
  outline:outline \
  core_area:core-area \
  bank_landscape:macro-orientation \
  pins_away:macro-orientation \
  bank_mirrored:macro-orientation \
  wrong_column:macro-columns \
  column_off_edge:macro-columns \
  pair_apart:macro-columns \
  row_offset:macro-columns \
  strips_unequal:logic-strips \
  halo_intruder:keep-outs \
  no_keep_out:keep-outs \
  pin_side:pin-sides \
  west_pin_in_row:west-windows \
  west_pin_layer:west-windows \
  plain_flop:scan-flops \
  broken_chain:scan-chains \
  scan_enable:scan-chains \
  mixed_clocks:chain-clocks \
  sync_end:chain-sync \
  sync_skip:chain-sync \
  unbalanced:chain-balance \
  top_metal2_grid:routing-layers \
  signal_above_metal5:routing-layers

SELFTEST := $(CHECKS_BUILD)/selftest
ANTENNA_MAKE = timeout 300 klayout -b -r tests/cases/antenna/make_gds.py
ANTENNA_CASES := $(SELFTEST)/antenna_diode_low.done $(SELFTEST)/antenna_diode_high.done \
  $(SELFTEST)/antenna_no_diode.done $(SELFTEST)/antenna_kit_high.done
FIXTURE := $(SELFTEST)/fixture.odb
FIXTURE_CHECK := scripts/check_floorplan --config $(CHECKS_CASES)/mini_config.mk --synth $(CHECKS_CASES)/mini_tcm.v
FAULT_RESULTS := $(foreach fault,$(FLOORPLAN_FAULTS),$(SELFTEST)/$(firstword $(subst :, ,$(fault))).done)

# Runs a check that must fail: $(1) log, $(2) expected line, $(3) command.
# The line must show a judgement, not a check that could not run.
define expect_failure
	$(3) > $(1) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep '^$(2)' $(1) | grep -qv 'cannot run'; then \
	  echo "selftest $(notdir $(basename $(1))): failed as it must: $$(grep -m1 '^$(2)' $(1))"; \
	else \
	  echo "selftest $(notdir $(basename $(1))): exit $$status without '$(2)', see $(1)"; exit 1; \
	fi
endef

check-selftest: $(FAULT_RESULTS) $(SELFTEST)/fixture.done $(SELFTEST)/missing_database.done \
  $(SELFTEST)/metal6_setting.done $(SELFTEST)/gated_fixture.done $(SELFTEST)/ungated.done \
  $(SELFTEST)/scan_shift.done $(SELFTEST)/shift_broken.done $(SELFTEST)/unknown_stall.done \
  $(SELFTEST)/unbuffered_clock.done $(SELFTEST)/no_wires.done \
  $(SELFTEST)/diodes_beside.done $(SELFTEST)/diodes_far.done $(SELFTEST)/diodes_shared.done \
  $(SELFTEST)/diodes_none.done $(ANTENNA_CASES) \
  $(SELFTEST)/clock_direct.done $(SELFTEST)/clock_detour.done $(SELFTEST)/clock_none.done \
  $(SELFTEST)/ir_within.done $(SELFTEST)/ir_over.done $(SELFTEST)/ir_over_fed.done $(SELFTEST)/ir_over_bare.done \
  $(SELFTEST)/ir_no_rail.done \
  $(SELFTEST)/ir_no_banks.done
	@echo "check-selftest: $(words $^) cases passed"

$(FIXTURE): $(CHECKS_CASES)/mini_floorplan.tcl $(CHECKS_CASES)/mini_tcm.v
	mkdir -p $(SELFTEST)
	FIXTURE_ODB=$@ timeout 600 openroad -no_splash -exit -threads 4 -log $(SELFTEST)/fixture_build.log $< > /dev/null

# The fixture itself must pass every line, so that each fault below is the only cause
$(SELFTEST)/fixture.done: $(FIXTURE) scripts/check_floorplan scripts/tcm_db.py
	timeout 600 $(FIXTURE_CHECK) --odb $< > $(SELFTEST)/fixture.log 2>&1 || (cat $(SELFTEST)/fixture.log; exit 1)
	@echo "selftest fixture: $$(tail -1 $(SELFTEST)/fixture.log)"
	touch $@

$(SELFTEST)/%.done: $(FIXTURE) $(CHECKS_CASES)/break_floorplan.py scripts/check_floorplan scripts/tcm_db.py | $(SELFTEST)/fixture.done
	timeout 600 openroad -no_splash -exit -python $(CHECKS_CASES)/break_floorplan.py $* $(FIXTURE) $(SELFTEST)/$*.odb > $(SELFTEST)/$*_break.log 2>&1
	@$(call expect_failure,$(SELFTEST)/$*.log,FAIL $(lastword $(subst :, ,$(filter $*:%,$(FLOORPLAN_FAULTS)))),timeout 600 $(FIXTURE_CHECK) --odb $(SELFTEST)/$*.odb)
	touch $@

# Macro diodes: the fixture has none; copies with a diode beside each
# connected macro input, too far from it, or one pin short of its own
$(SELFTEST)/diodes_none.done: $(FIXTURE) scripts/macro_diodes scripts/tcm_db.py
	@$(call expect_failure,$(SELFTEST)/diodes_none.log,FAIL macro-diodes,timeout 600 scripts/macro_diodes $(FIXTURE))
	touch $@

$(SELFTEST)/diodes_beside.done: $(FIXTURE) $(CHECKS_CASES)/add_diodes.py scripts/macro_diodes scripts/tcm_db.py
	timeout 600 openroad -no_splash -exit -python $(CHECKS_CASES)/add_diodes.py beside $(FIXTURE) $(SELFTEST)/diodes_beside.odb
	timeout 600 scripts/macro_diodes $(SELFTEST)/diodes_beside.odb > $(SELFTEST)/diodes_beside.log 2>&1 \
	  || (cat $(SELFTEST)/diodes_beside.log; exit 1)
	@echo "selftest diodes_beside: $$(tail -1 $(SELFTEST)/diodes_beside.log)"
	touch $@

$(SELFTEST)/diodes_%.done: $(FIXTURE) $(CHECKS_CASES)/add_diodes.py scripts/macro_diodes scripts/tcm_db.py
	timeout 600 openroad -no_splash -exit -python $(CHECKS_CASES)/add_diodes.py $* $(FIXTURE) $(SELFTEST)/diodes_$*.odb
	@$(call expect_failure,$(SELFTEST)/diodes_$*.log,FAIL macro-diodes,timeout 600 scripts/macro_diodes $(SELFTEST)/diodes_$*.odb)
	touch $@

# Clock detours: a clock net drawn along its pins passes, the same net
# with an excursion fails, and a database without routed clock nets
# cannot be judged
$(SELFTEST)/clock_direct.done: $(FIXTURE) $(CHECKS_CASES)/draw_clock_wire.py scripts/clock_detours scripts/tcm_db.py
	timeout 600 openroad -no_splash -exit -python $(CHECKS_CASES)/draw_clock_wire.py direct $(FIXTURE) $(SELFTEST)/clock_direct.odb
	timeout 600 scripts/clock_detours $(SELFTEST)/clock_direct.odb > $(SELFTEST)/clock_direct.log 2>&1 \
	  || (cat $(SELFTEST)/clock_direct.log; exit 1)
	@echo "selftest clock_direct: $$(tail -1 $(SELFTEST)/clock_direct.log)"
	touch $@

$(SELFTEST)/clock_detour.done: $(FIXTURE) $(CHECKS_CASES)/draw_clock_wire.py scripts/clock_detours scripts/tcm_db.py
	timeout 600 openroad -no_splash -exit -python $(CHECKS_CASES)/draw_clock_wire.py detour $(FIXTURE) $(SELFTEST)/clock_detour.odb
	@$(call expect_failure,$(SELFTEST)/clock_detour.log,FAIL clock-detours: 1 of 1,timeout 600 scripts/clock_detours $(SELFTEST)/clock_detour.odb)
	touch $@

$(SELFTEST)/clock_none.done: $(FIXTURE) scripts/clock_detours scripts/tcm_db.py
	@$(call expect_failure,$(SELFTEST)/clock_none.log,FAIL inputs,timeout 600 scripts/clock_detours $(FIXTURE))
	touch $@

# IR-drop share, on the fixture, whose grid has no stack on any bank's
# short VDD! straps (3.0 mV): a report within the share passes, and
# release 1.5's base figure (3.81 mV on VDD) fails. With a VDD stripe and
# a stack on every short strap drawn in (0.3 mV) that figure passes; with
# the stripes alone it fails. A report without a rail's drop and a
# database without banks cannot be judged.
IR_SHARE_CHECK = timeout 600 scripts/ir_share
$(SELFTEST)/ir_within.done: $(CHECKS_CASES)/ir_within.json $(FIXTURE) scripts/ir_share scripts/tcm_db.py
	@mkdir -p $(SELFTEST)
	$(IR_SHARE_CHECK) $< --odb $(FIXTURE) > $(SELFTEST)/ir_within.log 2>&1 || (cat $(SELFTEST)/ir_within.log; exit 1)
	@echo "selftest ir_within: $$(tail -1 $(SELFTEST)/ir_within.log)"
	touch $@

$(SELFTEST)/ir_over.done: $(CHECKS_CASES)/ir_over.json $(FIXTURE) scripts/ir_share scripts/tcm_db.py
	@mkdir -p $(SELFTEST)
	@$(call expect_failure,$(SELFTEST)/ir_over.log,FAIL ir-share VDD,$(IR_SHARE_CHECK) $< --odb $(FIXTURE))
	touch $@

$(SELFTEST)/ir_over_fed.done: $(CHECKS_CASES)/ir_over.json $(FIXTURE) $(CHECKS_CASES)/draw_strap_stripes.py scripts/ir_share scripts/tcm_db.py
	@mkdir -p $(SELFTEST)
	timeout 600 openroad -no_splash -exit -python $(CHECKS_CASES)/draw_strap_stripes.py fed $(FIXTURE) $(SELFTEST)/ir_fed.odb
	$(IR_SHARE_CHECK) $< --odb $(SELFTEST)/ir_fed.odb > $(SELFTEST)/ir_over_fed.log 2>&1 || (cat $(SELFTEST)/ir_over_fed.log; exit 1)
	grep -q '^ir-share: 16 of 16 banks have a VDD stack' $(SELFTEST)/ir_over_fed.log || (cat $(SELFTEST)/ir_over_fed.log; exit 1)
	@echo "selftest ir_over_fed: $$(tail -1 $(SELFTEST)/ir_over_fed.log)"
	touch $@

$(SELFTEST)/ir_over_bare.done: $(CHECKS_CASES)/ir_over.json $(FIXTURE) $(CHECKS_CASES)/draw_strap_stripes.py scripts/ir_share scripts/tcm_db.py
	@mkdir -p $(SELFTEST)
	timeout 600 openroad -no_splash -exit -python $(CHECKS_CASES)/draw_strap_stripes.py bare $(FIXTURE) $(SELFTEST)/ir_bare.odb
	@$(call expect_failure,$(SELFTEST)/ir_over_bare.log,FAIL ir-share VDD,$(IR_SHARE_CHECK) $< --odb $(SELFTEST)/ir_bare.odb)
	touch $@

$(SELFTEST)/ir_no_rail.done: $(CHECKS_CASES)/ir_no_rail.json $(FIXTURE) scripts/ir_share scripts/tcm_db.py
	@mkdir -p $(SELFTEST)
	@$(call expect_failure,$(SELFTEST)/ir_no_rail.log,FAIL inputs,$(IR_SHARE_CHECK) $< --odb $(FIXTURE))
	touch $@

$(SELFTEST)/ir_no_banks.done: $(CHECKS_CASES)/ir_within.json $(FIXTURE) $(CHECKS_CASES)/draw_strap_stripes.py scripts/ir_share scripts/tcm_db.py
	@mkdir -p $(SELFTEST)
	timeout 600 openroad -no_splash -exit -python $(CHECKS_CASES)/draw_strap_stripes.py nobanks $(FIXTURE) $(SELFTEST)/ir_nobanks.odb
	@$(call expect_failure,$(SELFTEST)/ir_no_banks.log,FAIL inputs,$(IR_SHARE_CHECK) $< --odb $(SELFTEST)/ir_nobanks.odb)
	touch $@

# The stricter antenna deck on drawn cases (tests/cases/antenna/make_gds.py):
# a diode joined on Metal1 passes; one joined only on Metal3, and none at
# all, fail; and the kit's own deck passes the Metal3 case, which is why
# the stricter copy is run

$(SELFTEST)/antenna_%.gds: tests/cases/antenna/make_gds.py
	@mkdir -p $(SELFTEST)
	$(ANTENNA_MAKE) -rd case=$* -rd output=$@

$(SELFTEST)/antenna_diode_low.done: $(SELFTEST)/antenna_diode_low.gds scripts/antenna_strict
	timeout 600 scripts/antenna_strict $< --work $(SELFTEST)/antenna_diode_low --threads 2 --timeout 500 \
	  > $(SELFTEST)/antenna_diode_low.log 2>&1 || (cat $(SELFTEST)/antenna_diode_low.log; exit 1)
	@echo "selftest antenna_diode_low: $$(tail -1 $(SELFTEST)/antenna_diode_low.log)"
	touch $@

$(SELFTEST)/antenna_diode_high.done $(SELFTEST)/antenna_no_diode.done: $(SELFTEST)/antenna_%.done: \
  $(SELFTEST)/antenna_%.gds scripts/antenna_strict
	@$(call expect_failure,$(SELFTEST)/antenna_$*.log,FAIL antenna-strict: 1 gates,timeout 600 scripts/antenna_strict $< --work $(SELFTEST)/antenna_$* --threads 2 --timeout 500)
	touch $@

$(SELFTEST)/antenna_kit_high.done: $(SELFTEST)/antenna_diode_high.gds scripts/antenna_strict
	timeout 600 scripts/antenna_strict $< --kit --work $(SELFTEST)/antenna_kit_high --threads 2 --timeout 500 \
	  > $(SELFTEST)/antenna_kit_high.log 2>&1 || (cat $(SELFTEST)/antenna_kit_high.log; exit 1)
	@echo "selftest antenna_kit_high: $$(tail -1 $(SELFTEST)/antenna_kit_high.log)"
	touch $@

# No database at all
$(SELFTEST)/missing_database.done: scripts/check_floorplan scripts/tcm_db.py
	@mkdir -p $(SELFTEST)
	@$(call expect_failure,$(SELFTEST)/missing_database.log,FAIL inputs,timeout 600 $(FIXTURE_CHECK) --odb $(SELFTEST)/no_such.odb)
	touch $@

# Flow setting MAX_ROUTING_LAYER raised to TopMetal1
$(SELFTEST)/metal6_setting.done: $(FIXTURE) scripts/check_floorplan scripts/tcm_db.py
	@$(call expect_failure,$(SELFTEST)/metal6_setting.log,FAIL routing-layers,timeout 600 scripts/check_floorplan --config $(CHECKS_CASES)/mini_config_metal6.mk --synth $(CHECKS_CASES)/mini_tcm.v --odb $(FIXTURE))
	touch $@

# The fixture netlist has 46 of 48 flops gated and must pass
$(SELFTEST)/gated_fixture.done: $(CHECKS_CASES)/mini_tcm.v scripts/gated_flops scripts/tcm_db.py
	@mkdir -p $(SELFTEST)
	timeout 600 scripts/gated_flops --config $(CHECKS_CASES)/mini_config.mk $< > $(SELFTEST)/gated_fixture.log 2>&1 || (cat $(SELFTEST)/gated_fixture.log; exit 1)
	@echo "selftest gated_fixture: $$(tail -1 $(SELFTEST)/gated_fixture.log)"
	touch $@

# Five of ten flops free-running or behind an AND gate
$(SELFTEST)/ungated.done: $(CHECKS_CASES)/ungated.v scripts/gated_flops scripts/tcm_db.py
	@mkdir -p $(SELFTEST)
	@$(call expect_failure,$(SELFTEST)/ungated.log,FAIL gated-flops,timeout 600 scripts/gated_flops --config $(CHECKS_CASES)/mini_config.mk $<)
	touch $@

# The fixture's chains shift clean in simulation
$(SELFTEST)/scan_shift.done: $(FIXTURE) $(CHECKS_CASES)/mini_tcm.v scripts/scan_shift_sim scripts/tcm_db.py
	timeout 600 scripts/scan_shift_sim --config $(CHECKS_CASES)/mini_config.mk --odb $(FIXTURE) \
	  --netlist $(CHECKS_CASES)/mini_tcm.v --work $(SELFTEST)/scan_shift > $(SELFTEST)/scan_shift.log 2>&1 \
	  || (cat $(SELFTEST)/scan_shift.log; exit 1)
	@echo "selftest scan_shift: $$(tail -1 $(SELFTEST)/scan_shift.log)"
	touch $@

# Netlist copy whose head of chain 1 takes its scan enable from slot_valid, held low in shift
$(SELFTEST)/shift_broken.done: $(FIXTURE) $(CHECKS_CASES)/mini_tcm.v scripts/scan_shift_sim scripts/tcm_db.py
	sed 's/^\(  sg13g2_sdfrbp_1 \\u_spine.data_reg\[6\] .*\)\.SCE(scan_en)/\1.SCE(slot_valid)/' \
	  $(CHECKS_CASES)/mini_tcm.v > $(SELFTEST)/shift_broken.v
	@! cmp -s $(CHECKS_CASES)/mini_tcm.v $(SELFTEST)/shift_broken.v || (echo "shift_broken: the edit changed nothing"; exit 1)
	@$(call expect_failure,$(SELFTEST)/shift_broken.log,FAIL chain 1,timeout 600 scripts/scan_shift_sim --config $(CHECKS_CASES)/mini_config.mk --odb $(FIXTURE) --netlist $(SELFTEST)/shift_broken.v --work $(SELFTEST)/shift_broken)
	touch $@

# Stall driven by a flop whose reset pin is tied off
$(SELFTEST)/unknown_stall.done: $(CHECKS_CASES)/unknown_stall.v scripts/xprop_sim scripts/tcm_db.py
	@mkdir -p $(SELFTEST)
	@$(call expect_failure,$(SELFTEST)/unknown_stall.log,FAIL stall,timeout 600 scripts/xprop_sim --config $(CHECKS_CASES)/mini_config.mk --work $(SELFTEST)/unknown_stall $<)
	touch $@

# The fixture's core clock has no tree: one gate drives 58 pins, about 5.4 ns at the slow corner
$(SELFTEST)/unbuffered_clock.done: $(FIXTURE) $(CHECKS_CASES)/mini.sdc scripts/clock_tree_report scripts/tcm_db.py
	@$(call expect_failure,$(SELFTEST)/unbuffered_clock.log,FAIL clk_core insertion delay,timeout 600 scripts/clock_tree_report --config $(CHECKS_CASES)/mini_config.mk --odb $(FIXTURE) --sdc $(CHECKS_CASES)/mini.sdc --estimate)
	touch $@

# Parasitics that give the clock nets no wire (extract_parasitics alone left
# the timer so, and the insertion delay read 1 ns short): the report refuses them
$(SELFTEST)/no_wires.done: $(FIXTURE) $(CHECKS_CASES)/mini.sdc $(CHECKS_CASES)/no_wires.spef scripts/clock_tree_report scripts/tcm_db.py
	@$(call expect_failure,$(SELFTEST)/no_wires.log,FAIL inputs: the timer sees no wire,timeout 600 scripts/clock_tree_report --config $(CHECKS_CASES)/mini_config.mk --odb $(FIXTURE) --sdc $(CHECKS_CASES)/mini.sdc --spef $(CHECKS_CASES)/no_wires.spef)
	touch $@

# ECO comparisons: copies of a routed database with one object changed
# (break_eco.py, whose comment says what each case changes), against the
# database itself. The case writes the name of what it changed beside the
# copy, and the check must name it.
ECO_SELFTEST_ODB ?= $(ECO_START_ODB)
ECO_SELFTEST := $(CHECKS_BUILD)/eco_selftest
WIRE_DIFF_FAULTS := signal_wire:outside-nets clock_wire:clock-nets unrouted:clock-nets
FROZEN_FAULTS := metal1_rail:grid metal5_shape:grid grid_via:grid pin:pins clock_wire:clock-wires \
  unrouted:clock-wires clock_cell:clock-cells macro:macros
fault_names = $(foreach fault,$(1),$(firstword $(subst :, ,$(fault))))

# The listed miss: the rewired case moves one clock net's and one signal
# net's wires, as the router does. Its own comparison gives the list, which
# the case alone must pass as listed, and the case with any one fault above
# (rewired+FAULT) must fail on that fault.

# The pending-row rule run by make on the copies, as CHECK@COPY@OUTCOME: the
# listed miss with its row passes, and it fails without the row, with one
# more fault, or on a copy where the listed nets kept their wires
GATE_CASES_eco-wire-diff := rewired@listed rewired@norow rewired+signal_wire@other copy@stale
GATE_CASES_eco-frozen-check := rewired@listed rewired@norow rewired+macro@other copy@stale
GATE_LINE_listed := only the listed nets differ
GATE_LINE_norow := has no row
GATE_LINE_other := failed with exit 1
GATE_LINE_stale := no longer fails

eco-wire-diff-selftest: $(foreach fault,$(call fault_names,$(WIRE_DIFF_FAULTS)),$(ECO_SELFTEST)/wire_diff_$(fault).done) \
  $(ECO_SELFTEST)/wire_diff_copy.pass $(ECO_SELFTEST)/wire_diff_reencoded.pass \
  $(ECO_SELFTEST)/wire_diff_changed_cell.pass $(ECO_SELFTEST)/wire_diff_missing.done \
  $(ECO_SELFTEST)/wire_diff_expect.done $(ECO_SELFTEST)/wire_diff_cells.done \
  $(ECO_SELFTEST)/wire_diff_listed.pass $(ECO_SELFTEST)/wire_diff_listed_unchanged.done \
  $(foreach fault,$(call fault_names,$(WIRE_DIFF_FAULTS)),$(ECO_SELFTEST)/wire_diff_listed_$(fault).done) \
  $(foreach case,$(GATE_CASES_eco-wire-diff),$(ECO_SELFTEST)/gate_eco-wire-diff@$(case).done)
	@echo "eco-wire-diff-selftest: $(words $^) cases passed"

eco-frozen-selftest: $(foreach fault,$(call fault_names,$(FROZEN_FAULTS)),$(ECO_SELFTEST)/frozen_$(fault).done) \
  $(ECO_SELFTEST)/frozen_copy.pass $(ECO_SELFTEST)/frozen_reencoded.pass $(ECO_SELFTEST)/frozen_missing.done \
  $(ECO_SELFTEST)/frozen_listed.pass $(ECO_SELFTEST)/frozen_listed_unchanged.done \
  $(foreach fault,$(call fault_names,$(FROZEN_FAULTS)),$(ECO_SELFTEST)/frozen_listed_$(fault).done) \
  $(foreach case,$(GATE_CASES_eco-frozen-check),$(ECO_SELFTEST)/gate_eco-frozen-check@$(case).done)
	@echo "eco-frozen-selftest: $(words $^) cases passed"

$(ECO_SELFTEST)/%.odb: $(ECO_SELFTEST_ODB) $(CHECKS_CASES)/break_eco.py scripts/tcm_db.py
	@mkdir -p $(ECO_SELFTEST)
	timeout 600 openroad -no_splash -exit -python $(CHECKS_CASES)/break_eco.py $* $< $@ > $(ECO_SELFTEST)/$*_break.log 2>&1 \
	  || (cat $(ECO_SELFTEST)/$*_break.log; rm -f $@; exit 1)

# Runs a check that must fail and name the changed object: $(1) script, $(2) case, $(3) expected line
define expect_named_failure
	@$(call expect_failure,$(ECO_SELFTEST)/$(1)_$(2).log,$(3),timeout 600 scripts/eco_$(1) $(ECO_SELFTEST_ODB) $(ECO_SELFTEST)/$(2).odb)
	@grep -v '^start\|^final' $(ECO_SELFTEST)/$(1)_$(2).log | grep -qF -- "$$(cat $(ECO_SELFTEST)/$(2).object)" \
	  || (echo "selftest $(1)_$(2): the report does not name $$(cat $(ECO_SELFTEST)/$(2).object)"; exit 1)
	touch $@
endef

$(ECO_SELFTEST)/wire_diff_%.done: $(ECO_SELFTEST)/%.odb scripts/eco_wire_diff scripts/tcm_db.py
	$(call expect_named_failure,wire_diff,$*,FAIL $(lastword $(subst :, ,$(filter $*:%,$(WIRE_DIFF_FAULTS)))))

$(ECO_SELFTEST)/frozen_%.done: $(ECO_SELFTEST)/%.odb scripts/eco_frozen_check scripts/tcm_db.py
	$(call expect_named_failure,frozen_check,$*,FAIL $(lastword $(subst :, ,$(filter $*:%,$(FROZEN_FAULTS)))))

# Unchanged copies must pass: one read and written again, one with segments
# written as two pieces (the same metal), and for the wire comparison one
# with a resized cell whose net was routed again, which is the ECO's own work
$(ECO_SELFTEST)/wire_diff_%.pass: $(ECO_SELFTEST)/%.odb scripts/eco_wire_diff scripts/tcm_db.py
	timeout 600 scripts/eco_wire_diff $(ECO_SELFTEST_ODB) $< --csv $(ECO_SELFTEST)/wire_diff_$*.csv \
	  > $(ECO_SELFTEST)/wire_diff_$*.log 2>&1 || (cat $(ECO_SELFTEST)/wire_diff_$*.log; exit 1)
	@case $* in \
	  copy) grep -Eq '^nets changed +0$$' $(ECO_SELFTEST)/wire_diff_$*.log ;; \
	  reencoded) grep -Eq '^written again with the same geometry +[1-9]' $(ECO_SELFTEST)/wire_diff_$*.log ;; \
	  changed_cell) grep -qF -- "$$(cat $(ECO_SELFTEST)/$*.object),wire,no,changed cell," $(ECO_SELFTEST)/wire_diff_$*.csv ;; \
	  *) false ;; \
	esac || (echo "selftest wire_diff_$*: passed without the figure it must show, see $(ECO_SELFTEST)/wire_diff_$*.log"; exit 1)
	@echo "selftest wire_diff_$*: passed as it must: $$(grep -E '^(nets changed|written again)' $(ECO_SELFTEST)/wire_diff_$*.log | tr -s ' ' | paste -sd ';')"
	touch $@

$(ECO_SELFTEST)/frozen_%.pass: $(ECO_SELFTEST)/%.odb scripts/eco_frozen_check scripts/tcm_db.py
	timeout 600 scripts/eco_frozen_check $(ECO_SELFTEST_ODB) $< > $(ECO_SELFTEST)/frozen_$*.log 2>&1 \
	  || (cat $(ECO_SELFTEST)/frozen_$*.log; exit 1)
	@case $* in \
	  copy) grep -q '^PASS clock-wires: .*(0 written again' $(ECO_SELFTEST)/frozen_$*.log ;; \
	  reencoded) grep -Eq '^PASS clock-wires: .*\([1-9][0-9]* written again' $(ECO_SELFTEST)/frozen_$*.log ;; \
	  *) false ;; \
	esac || (echo "selftest frozen_$*: passed without the figure it must show, see $(ECO_SELFTEST)/frozen_$*.log"; exit 1)
	@echo "selftest frozen_$*: passed as it must: $$(grep '^PASS clock-wires' $(ECO_SELFTEST)/frozen_$*.log)"
	touch $@

# The copy with one resized cell and its net routed again: that net passes
# as the one expected and fails against another, and the one resized cell
# passes a limit of 4% and fails one of 0%
$(ECO_SELFTEST)/wire_diff_expect.done: $(ECO_SELFTEST)/changed_cell.odb scripts/eco_wire_diff scripts/tcm_db.py
	timeout 600 scripts/eco_wire_diff $(ECO_SELFTEST_ODB) $< --expect-nets "$$(cat $(ECO_SELFTEST)/changed_cell.object)" \
	  > $(ECO_SELFTEST)/wire_diff_expect_pass.log 2>&1 || (cat $(ECO_SELFTEST)/wire_diff_expect_pass.log; exit 1)
	@grep '^PASS expected-nets' $(ECO_SELFTEST)/wire_diff_expect_pass.log
	@$(call expect_failure,$(ECO_SELFTEST)/wire_diff_expect.log,FAIL expected-nets,timeout 600 scripts/eco_wire_diff $(ECO_SELFTEST_ODB) $< --expect-nets no_such_net)
	touch $@

$(ECO_SELFTEST)/wire_diff_cells.done: $(ECO_SELFTEST)/changed_cell.odb scripts/eco_wire_diff scripts/tcm_db.py
	timeout 600 scripts/eco_wire_diff $(ECO_SELFTEST_ODB) $< --max-changed-pct 4 \
	  > $(ECO_SELFTEST)/wire_diff_cells_pass.log 2>&1 || (cat $(ECO_SELFTEST)/wire_diff_cells_pass.log; exit 1)
	@grep '^PASS changed-cells: 1 of' $(ECO_SELFTEST)/wire_diff_cells_pass.log
	@$(call expect_failure,$(ECO_SELFTEST)/wire_diff_cells.log,FAIL changed-cells,timeout 600 scripts/eco_wire_diff $(ECO_SELFTEST_ODB) $< --max-changed-pct 0)
	touch $@

$(ECO_SELFTEST)/wire_diff_missing.done: scripts/eco_wire_diff scripts/tcm_db.py
	@mkdir -p $(ECO_SELFTEST)
	@$(call expect_failure,$(ECO_SELFTEST)/wire_diff_missing.log,FAIL inputs,timeout 600 scripts/eco_wire_diff $(ECO_SELFTEST_ODB) $(ECO_SELFTEST)/no_such.odb)
	touch $@

$(ECO_SELFTEST)/frozen_missing.done: scripts/eco_frozen_check scripts/tcm_db.py
	@mkdir -p $(ECO_SELFTEST)
	@$(call expect_failure,$(ECO_SELFTEST)/frozen_missing.log,FAIL inputs,timeout 600 scripts/eco_frozen_check $(ECO_SELFTEST_ODB) $(ECO_SELFTEST)/no_such.odb)
	touch $@

# The rewired case's list, from its own comparison; it must hold exactly
# the two nets that the case moved
$(ECO_SELFTEST)/rewired.nets: $(ECO_SELFTEST)/rewired.odb scripts/eco_wire_diff scripts/list_rewired_nets scripts/tcm_db.py
	timeout 600 scripts/eco_wire_diff $(ECO_SELFTEST_ODB) $< --report-only --csv $(ECO_SELFTEST)/rewired.csv \
	  > $(ECO_SELFTEST)/rewired_table.log 2>&1 || { cat $(ECO_SELFTEST)/rewired_table.log; exit 1; }
	scripts/list_rewired_nets $(ECO_SELFTEST)/rewired.csv --start $(ECO_SELFTEST_ODB) --final $< --output $@.new
	@sort $(ECO_SELFTEST)/rewired.object > $@.expected; grep -v '^#' $@.new | sort | cmp -s - $@.expected \
	  || { echo "selftest rewired: the list is not the two moved nets, see $@.new and $@.expected"; exit 1; }
	mv $@.new $@

$(ECO_SELFTEST)/wire_diff_listed.pass: $(ECO_SELFTEST)/rewired.nets scripts/eco_wire_diff scripts/tcm_db.py
	@status=0; timeout 600 scripts/eco_wire_diff $(ECO_SELFTEST_ODB) $(ECO_SELFTEST)/rewired.odb --listed-nets $< \
	  > $(ECO_SELFTEST)/wire_diff_listed.log 2>&1 || status=$$?; \
	if [ $$status -ne 3 ] || ! grep -q '^LISTED clock-nets: 1 changed' $(ECO_SELFTEST)/wire_diff_listed.log \
	  || ! grep -q '^LISTED outside-nets: 1 changed' $(ECO_SELFTEST)/wire_diff_listed.log \
	  || ! grep -q '^PASS listed-nets: 2 of 2 ' $(ECO_SELFTEST)/wire_diff_listed.log; then \
	  echo "selftest wire_diff_listed: exit $$status, not the listed miss alone, see $(ECO_SELFTEST)/wire_diff_listed.log"; exit 1; \
	fi
	@echo "selftest wire_diff_listed: exit 3 as listed: $$(grep '^LISTED\|^PASS listed' $(ECO_SELFTEST)/wire_diff_listed.log | paste -sd ';')"
	touch $@

$(ECO_SELFTEST)/frozen_listed.pass: $(ECO_SELFTEST)/rewired.nets scripts/eco_frozen_check scripts/tcm_db.py
	@status=0; timeout 600 scripts/eco_frozen_check $(ECO_SELFTEST_ODB) $(ECO_SELFTEST)/rewired.odb --listed-nets $< \
	  > $(ECO_SELFTEST)/frozen_listed.log 2>&1 || status=$$?; \
	if [ $$status -ne 3 ] || grep -q '^FAIL' $(ECO_SELFTEST)/frozen_listed.log || ! grep '^LISTED clock-wires' $(ECO_SELFTEST)/frozen_listed.log \
	  | grep -qF "exactly the 1 listed clock net ($$(sed -n 's/^clock //p' $(ECO_SELFTEST)/rewired.object))"; then \
	  echo "selftest frozen_listed: exit $$status, not the listed clock net alone, see $(ECO_SELFTEST)/frozen_listed.log"; exit 1; \
	fi
	@echo "selftest frozen_listed: exit 3 as listed: $$(grep '^LISTED' $(ECO_SELFTEST)/frozen_listed.log)"
	touch $@

# The listed miss and one more fault: exit 1, the fault's line, and the name
# of what the fault changed. $(1) script, $(2) fault, $(3) expected line.
define expect_listed_failure
	@log=$(ECO_SELFTEST)/$(1)_listed_$(2).log; status=0; \
	timeout 600 scripts/eco_$(1) $(ECO_SELFTEST_ODB) $(ECO_SELFTEST)/rewired+$(2).odb \
	  --listed-nets $(ECO_SELFTEST)/rewired.nets > $$log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^$(3)' $$log; then \
	  echo "selftest $(1)_listed_$(2): exit $$status without '$(3)', see $$log"; exit 1; \
	fi; \
	grep -v '^start\|^final' $$log | grep -qF -- "$$(cat $(ECO_SELFTEST)/rewired+$(2).object)" \
	  || { echo "selftest $(1)_listed_$(2): the report does not name $$(cat $(ECO_SELFTEST)/rewired+$(2).object)"; exit 1; }; \
	echo "selftest $(1)_listed_$(2): the listed miss and one more fault fail: $$(grep -m1 '^$(3)' $$log)"
	touch $@
endef

$(ECO_SELFTEST)/wire_diff_listed_%.done: $(ECO_SELFTEST)/rewired+%.odb $(ECO_SELFTEST)/rewired.nets scripts/eco_wire_diff scripts/tcm_db.py
	$(call expect_listed_failure,wire_diff,$*,FAIL $(lastword $(subst :, ,$(filter $*:%,$(WIRE_DIFF_FAULTS)))))

$(ECO_SELFTEST)/frozen_listed_%.done: $(ECO_SELFTEST)/rewired+%.odb $(ECO_SELFTEST)/rewired.nets scripts/eco_frozen_check scripts/tcm_db.py
	$(call expect_listed_failure,frozen_check,$*,FAIL $(lastword $(subst :, ,$(filter $*:%,$(FROZEN_FAULTS)))))

# The list against the unchanged copy: every listed net kept its wire
$(ECO_SELFTEST)/wire_diff_listed_unchanged.done: $(ECO_SELFTEST)/copy.odb $(ECO_SELFTEST)/rewired.nets scripts/eco_wire_diff scripts/tcm_db.py
	@$(call expect_failure,$(ECO_SELFTEST)/wire_diff_listed_unchanged.log,FAIL listed-nets: 0 of 2,timeout 600 scripts/eco_wire_diff $(ECO_SELFTEST_ODB) $< --listed-nets $(ECO_SELFTEST)/rewired.nets)
	@grep -qF "$$(sed -n 's/^signal //p' $(ECO_SELFTEST)/rewired.object) (unchanged)" $(ECO_SELFTEST)/wire_diff_listed_unchanged.log \
	  || { echo "selftest wire_diff_listed_unchanged: the listed signal net is not named as unchanged"; exit 1; }
	touch $@

$(ECO_SELFTEST)/frozen_listed_unchanged.done: $(ECO_SELFTEST)/copy.odb $(ECO_SELFTEST)/rewired.nets scripts/eco_frozen_check scripts/tcm_db.py
	@$(call expect_failure,$(ECO_SELFTEST)/frozen_listed_unchanged.log,FAIL clock-wires,timeout 600 scripts/eco_frozen_check $(ECO_SELFTEST_ODB) $< --listed-nets $(ECO_SELFTEST)/rewired.nets)
	@grep -qF "listed clock net $$(sed -n 's/^clock //p' $(ECO_SELFTEST)/rewired.object): its wire is unchanged" \
	  $(ECO_SELFTEST)/frozen_listed_unchanged.log \
	  || { echo "selftest frozen_listed_unchanged: the listed clock net is not named as unchanged"; exit 1; }
	touch $@

# The pending-row rule: make runs the check as it does in sign-off, with a
# pending file that has the check's row, or none for OUTCOME norow. The
# stale case compares the unchanged copy with no list, as after a run that
# rewired nothing.
gate_word = $(word $(1),$(subst @, ,$*))

$(ECO_SELFTEST)/gate_%.done: $(ECO_SELFTEST)/rewired.nets $(ECO_SELFTEST)/copy.odb $(ECO_SELFTEST)/rewired+signal_wire.odb \
  $(ECO_SELFTEST)/rewired+macro.odb scripts/eco_wire_diff scripts/eco_frozen_check scripts/tcm_db.py
	@mkdir -p $(ECO_SELFTEST)/gate_$*
	@$(if $(filter norow,$(call gate_word,3)),true,echo '$(call gate_word,1)  a row of the self-test') > $(ECO_SELFTEST)/gate_$*/pending
	@status=0; $(MAKE) --no-print-directory $(call gate_word,1) ECO_VARIANT=eco ECO_START_ODB=$(ECO_SELFTEST_ODB) \
	  ECO_FINAL_ODB=$(ECO_SELFTEST)/$(call gate_word,2).odb \
	  ECO_LISTED_NETS=$(if $(filter stale,$(call gate_word,3)),,$(ECO_SELFTEST)/rewired.nets) \
	  CHECKS_PENDING=$(ECO_SELFTEST)/gate_$*/pending CHECKS_BUILD=$(ECO_SELFTEST)/gate_$* \
	  > $(ECO_SELFTEST)/gate_$*.log 2>&1 || status=$$?; \
	case $(call gate_word,3):$$status in listed:0|norow:[1-9]*|other:[1-9]*|stale:[1-9]*) ;; \
	  *) echo "selftest gate $*: make exit $$status, see $(ECO_SELFTEST)/gate_$*.log"; exit 1 ;; esac; \
	grep -q '^$(call gate_word,1): .*$(GATE_LINE_$(call gate_word,3))' $(ECO_SELFTEST)/gate_$*.log \
	  || { echo "selftest gate $*: no line '$(GATE_LINE_$(call gate_word,3))', see $(ECO_SELFTEST)/gate_$*.log"; exit 1; }; \
	echo "selftest gate $*: make exit $$status: $$(grep -m1 '^$(call gate_word,1): ' $(ECO_SELFTEST)/gate_$*.log | cut -c1-160)"
	touch $@
