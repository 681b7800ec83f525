# The project's own checks of the placed and final design, and their self-test

CHECKS_CONFIG ?= flow/config.mk
CHECKS_VARIANT ?= $(or $(FLOW_VARIANT),base)
CHECKS_RESULTS ?= build/flow/results/ihp-sg13g2/creede_tcm/$(CHECKS_VARIANT)
CHECKS_BUILD ?= build/checks
CHECKS_TIMEOUT ?= 1800
CHECKS_CASES := tests/cases/checks

.PHONY: check-floorplan check-floorplan-final gated-flops gated-flops-synth gated-flops-final check-selftest \
  scan-shift-sim xprop-sim clock-tree-report idle-power own-checks \
  eco-wire-diff eco-frozen-check eco-cumulative-cells eco-wire-diff-selftest eco-frozen-selftest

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

# Scripts that sign-off runs on the routed design, beside signoff itself,
# and on the ECO variant its comparisons with the frozen start
own-checks: check-floorplan-final gated-flops scan-shift-sim xprop-sim clock-tree-report idle-power \
  $(if $(filter $(ECO_CHECK_VARIANT),$(CHECKS_VARIANT)),eco-wire-diff eco-frozen-check $(ECO_CUMULATIVE_$(ECO_CHECK_VARIANT)))

scan-shift-sim:
	timeout $(CHECKS_TIMEOUT) scripts/scan_shift_sim --config $(CHECKS_CONFIG) --results $(CHECKS_RESULTS) \
	  --work $(CHECKS_BUILD)/scan_shift

xprop-sim:
	timeout $(CHECKS_TIMEOUT) scripts/xprop_sim --config $(CHECKS_CONFIG) --work $(CHECKS_BUILD)/xprop \
	  $(CHECKS_RESULTS)/6_final.v

clock-tree-report:
	timeout $(CHECKS_TIMEOUT) scripts/clock_tree_report --config $(CHECKS_CONFIG) --results $(CHECKS_RESULTS)

idle-power:
	timeout $(CHECKS_TIMEOUT) scripts/idle_power --config $(CHECKS_CONFIG) --results $(CHECKS_RESULTS) \
	  --work $(CHECKS_BUILD)/idle_power $(if $(CORE_PERIOD),--period $(CORE_PERIOD)) --bench $(CHECKS_BENCH)

# ECO against its frozen start
# A miss (exit 1) that signoff/pending lists under the check's name is
# reported and let through; a row with nothing to excuse fails, and so do
# an input that cannot be read (exit 2) and a crash
# A revision's rows are its own: the ECO's under the check's name, any
# later revision's under its name and the check's
pending_key = $(if $(filter eco,$(ECO_CHECK_VARIANT)),$(1),$(ECO_CHECK_VARIANT)-$(1))

define listed_miss
mkdir -p $(CHECKS_BUILD); status=0; $(1) > $(CHECKS_BUILD)/$(2).log 2>&1 || status=$$?; \
cat $(CHECKS_BUILD)/$(2).log; \
if grep -q '^Traceback' $(CHECKS_BUILD)/$(2).log; then status=2; fi; \
row=$$(grep -m1 '^$(call pending_key,$(2))[[:space:]]' signoff/pending || true); \
if [ $$status -eq 1 ] && [ -n "$$row" ]; then \
  echo "$(2): the miss above is listed in signoff/pending: $$row"; \
elif [ $$status -eq 0 ] && [ -n "$$row" ]; then \
  echo "$(2): signoff/pending lists a miss that no longer fails; remove its row"; exit 1; \
else \
  exit $$status; \
fi
endef

eco-wire-diff:
	@mkdir -p $(CHECKS_BUILD)
	@$(call listed_miss,timeout $(CHECKS_TIMEOUT) scripts/eco_wire_diff $(ECO_START_ODB) $(ECO_FINAL_ODB) \
	  --csv $(CHECKS_BUILD)/eco_wire_diff.csv \
	  $(if $(ECO_EXPECT_NETS_$(ECO_CHECK_VARIANT)),--expect-nets '$(ECO_EXPECT_NETS_$(ECO_CHECK_VARIANT))'),eco-wire-diff)

eco-cumulative-cells:
	timeout $(CHECKS_TIMEOUT) scripts/eco_wire_diff build/flow/results/ihp-sg13g2/creede_tcm/eco/eco_base.odb \
	  $(ECO_FINAL_ODB) --max-changed-pct 4

eco-frozen-check:
	@$(call listed_miss,timeout $(CHECKS_TIMEOUT) scripts/eco_frozen_check $(ECO_START_ODB) $(ECO_FINAL_ODB),eco-frozen-check)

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
  $(SELFTEST)/unbuffered_clock.done $(SELFTEST)/no_wires.done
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
WIRE_DIFF_FAULTS := signal_wire:outside-nets clock_wire:clock-nets
FROZEN_FAULTS := metal1_rail:grid metal5_shape:grid clock_wire:clock-wires clock_cell:clock-cells macro:macros

eco-wire-diff-selftest: $(foreach fault,$(WIRE_DIFF_FAULTS),$(ECO_SELFTEST)/wire_diff_$(firstword $(subst :, ,$(fault))).done) \
  $(ECO_SELFTEST)/wire_diff_copy.pass $(ECO_SELFTEST)/wire_diff_reencoded.pass \
  $(ECO_SELFTEST)/wire_diff_changed_cell.pass $(ECO_SELFTEST)/wire_diff_missing.done \
  $(ECO_SELFTEST)/wire_diff_expect.done $(ECO_SELFTEST)/wire_diff_cells.done
	@echo "eco-wire-diff-selftest: $(words $^) cases passed"

eco-frozen-selftest: $(foreach fault,$(FROZEN_FAULTS),$(ECO_SELFTEST)/frozen_$(firstword $(subst :, ,$(fault))).done) \
  $(ECO_SELFTEST)/frozen_copy.pass $(ECO_SELFTEST)/frozen_reencoded.pass $(ECO_SELFTEST)/frozen_missing.done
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
