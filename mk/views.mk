# Hand-off views of one revision's final database

VIEWS_VARIANT ?= base
VIEWS_RESULTS := build/flow/results/ihp-sg13g2/creede_tcm/$(VIEWS_VARIANT)
VIEWS_OUT ?= build/views/$(VIEWS_VARIANT)
VIEWS_LOGS = $(VIEWS_OUT)/logs
VIEWS_TIMEOUT ?= 3600
VIEWS_THREADS ?= 4
VIEWS_OPENROAD = timeout $(VIEWS_TIMEOUT) openroad -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_ODB := $(VIEWS_RESULTS)/6_final.odb

# clk_core's period by revision. The constraints fall back to the base
# period when CORE_PERIOD is unset, so every session gets it.
VIEWS_PERIOD_base := 7.8125
VIEWS_PERIOD_eco = $(ECO_PERIOD)
VIEWS_PERIOD_dma4 = $(ECO_PERIOD)
VIEWS_PERIOD ?= $(VIEWS_PERIOD_$(VIEWS_VARIANT))
VIEWS_STAMP := $(VIEWS_OUT)/settings

VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift
VIEWS := $(addprefix $(VIEWS_OUT)/creede_tcm,.gds .v .lef $(VIEWS_CORNERS:%=_%.lib) $(VIEWS_CORNERS:%=_%.spef) \
  $(VIEWS_MODES:%=_%.sdc))

# Liberty by corner: the cells' views that the flow and sign-off read (the
# platform's copy, revision 0.1.3; the kit's revision 0.1.4 gives pins a
# capacitance range, see the integration notes). The kit has no -40 C view
# of the SRAM, so its -55 C view stands in at the fast corner.
VIEWS_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
VIEWS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
VIEWS_LIBERTY_slow := $(VIEWS_CELLS)_slow_1p08V_125C.lib $(VIEWS_SRAM)_slow_1p08V_125C.lib
VIEWS_LIBERTY_typ := $(VIEWS_CELLS)_typ_1p20V_25C.lib $(VIEWS_SRAM)_typ_1p20V_25C.lib
VIEWS_LIBERTY_fast := $(VIEWS_CELLS)_fast_1p32V_m40C.lib $(VIEWS_SRAM)_fast_1p32V_m55C.lib

# The flow's extraction rules are nominal. Slow takes the maximum capacitance
# and fast the minimum, as sign-off takes them (1.12 and 0.88, resistance
# nominal).
VIEWS_RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEWS_RC_slow := 1.12
VIEWS_RC_typ := 1.0
VIEWS_RC_fast := 0.88

# A session writes NAME.part, and only a complete, non-empty file replaces
# the view, so a failed session leaves the last good view in place.
define views_take
for file in $(1); do \
  test -s $$file.part || { echo "views: $$file.part is missing or empty"; rm -f $(1:%=%.part); exit 1; }; \
done; \
for file in $(1); do mv -f $$file.part $$file; done
endef

.PHONY: views views-period views-period-selftest FORCE

# The stamp holds the period, the Liberty files and the extraction factors.
# It is rewritten only when one of them changes, so the views that depend on
# it are redone then and only then, whatever the files' dates
VIEWS_SETTINGS = period $(VIEWS_PERIOD) $(foreach c,$(VIEWS_CORNERS),$(c) $(VIEWS_RC_$(c)) $(VIEWS_LIBERTY_$(c)))
$(VIEWS_STAMP): FORCE
	@test -n "$(VIEWS_PERIOD)" || { echo "views: no period for variant $(VIEWS_VARIANT)"; exit 1; }
	@mkdir -p $(@D)
	@test "$$(cat $@ 2>/dev/null)" = "$(VIEWS_SETTINGS)" || echo "$(VIEWS_SETTINGS)" > $@

# One openroad session at a time
.NOTPARALLEL: views

views: $(VIEWS)
	@status=0; \
	for file in $^; do \
	  test -s $$file || { echo "views: $$file is missing or empty"; status=1; }; \
	done; \
	ls -l $^; \
	exit $$status

$(VIEWS_OUT)/creede_tcm.gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@.part
	@$(call views_take,$@)

$(VIEWS_OUT)/creede_tcm.v: $(VIEWS_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@.part
	@$(call views_take,$@)

$(VIEWS_OUT)/creede_tcm.lef: $(VIEWS_ODB) flow/views_abstract.tcl
	@mkdir -p $(VIEWS_LOGS)
	rm -f $@.part
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@.part \
	  $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/abstract.log flow/views_abstract.tcl || { rm -f $@.part; exit 1; }
	@$(call views_take,$@)

# Parasitics and timing model of a corner, in a session of its own. With the
# slow and fast corners loaded together, the fast model of stall came out
# with the slow clock-to-output delay (7.02 ns in place of 2.75 ns).
$(VIEWS_OUT)/creede_tcm_%.lib $(VIEWS_OUT)/creede_tcm_%.spef: $(VIEWS_ODB) flow/views_corner.tcl $(VIEWS_STAMP) \
  constraints/func.sdc constraints/creede_tcm.sdc $(VIEWS_RCX_RULES) \
  $(VIEWS_LIBERTY_slow) $(VIEWS_LIBERTY_typ) $(VIEWS_LIBERTY_fast)
	@mkdir -p $(VIEWS_LOGS)
	rm -f $(VIEWS_OUT)/creede_tcm_$*.lib.part $(VIEWS_OUT)/creede_tcm_$*.spef.part
	CORE_PERIOD=$(VIEWS_PERIOD) VIEWS_ODB=$(VIEWS_ODB) VIEWS_LIBERTY="$(VIEWS_LIBERTY_$*)" VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
	  VIEWS_RC_FACTOR=$(VIEWS_RC_$*) VIEWS_SDC=constraints/func.sdc VIEWS_LIBRARY=creede_tcm_$* \
	  VIEWS_SPEF=$(VIEWS_OUT)/creede_tcm_$*.spef.part VIEWS_LIB=$(VIEWS_OUT)/creede_tcm_$*.lib.part \
	  $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/corner_$*.log flow/views_corner.tcl \
	  || { rm -f $(VIEWS_OUT)/creede_tcm_$*.lib.part $(VIEWS_OUT)/creede_tcm_$*.spef.part; exit 1; }
	@$(call views_take,$(VIEWS_OUT)/creede_tcm_$*.lib $(VIEWS_OUT)/creede_tcm_$*.spef)

$(VIEWS_OUT)/creede_tcm_%.sdc: constraints/%.sdc constraints/creede_tcm.sdc $(VIEWS_ODB) flow/views_sdc.tcl $(VIEWS_STAMP) \
  $(VIEWS_OUT)/creede_tcm_slow.spef $(VIEWS_OUT)/creede_tcm_fast.spef
	@mkdir -p $(VIEWS_LOGS)
	rm -f $@.part
	CORE_PERIOD=$(VIEWS_PERIOD) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SLOW_LIBERTY="$(VIEWS_LIBERTY_slow)" VIEWS_FAST_LIBERTY="$(VIEWS_LIBERTY_fast)" \
	  VIEWS_SLOW_SPEF=$(VIEWS_OUT)/creede_tcm_slow.spef VIEWS_FAST_SPEF=$(VIEWS_OUT)/creede_tcm_fast.spef \
	  VIEWS_MODE_SDC=$< VIEWS_SDC=$@.part \
	  $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/sdc_$*.log flow/views_sdc.tcl || { rm -f $@.part; exit 1; }
	@$(call views_take,$@)

# The written SDC views against the revision's periods: clk_core at the
# revision's period in func, both clocks at 40 ns in shift
views-period:
	scripts/views_period --expect $(VIEWS_OUT)/creede_tcm_func.sdc:clk_core:$(VIEWS_PERIOD) \
	  --expect $(VIEWS_OUT)/creede_tcm_func.sdc:clk_ring:50 \
	  --expect $(VIEWS_OUT)/creede_tcm_shift.sdc:clk_core:40 --expect $(VIEWS_OUT)/creede_tcm_shift.sdc:clk_ring:40

# Self-test: the check must pass on a view at the ECO's period and fail on
# one left at the base period
views-period-selftest:
	scripts/views_period --expect tests/cases/views_period/eco_func.sdc:clk_core:7.52
	@if scripts/views_period --expect tests/cases/views_period/base_func.sdc:clk_core:7.52; then \
	  echo "views-period-selftest: a view at 7.8125 ns passed as 7.52 ns"; exit 1; \
	else \
	  echo "views-period-selftest: the view at the base period fails as it must"; \
	fi
