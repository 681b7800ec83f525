# Testbench rules

BENCH_OUT := build/tb/signoff
BENCH_BIN := $(BENCH_OUT)/bench/obj/bench
TEST ?= random
SEED ?= 1
PERIOD ?= 7.8125

.PHONY: bench-quick bench-one

# Builds the bench with the kit models and runs every run, as sign-off does
bench-quick:
	signoff run $(CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out $(BENCH_OUT)

# One run of the last bench-quick build; TRACE=1 prints every core cycle
bench-one:
	$(BENCH_BIN) +test=$(TEST) +seed=$(SEED) $(if $(TRACE),+trace) +period_ns=$(PERIOD)

# Slot 0's counter through its wrap by 65,536 forced DMA grants, about
# 590,000 cycles, too long for the sign-off runs. It uses the bench-quick
# build, which is redone when a source is newer than the binary.
WRAP_OUT := build/tb/wrap
WRAP_COPY := $(WRAP_OUT)/saturating
WRAP_TIMEOUT ?= 900
WRAP_JOBS ?= 4
BENCH_SOURCES := design.json tb/creede_tcm_tb.sv $(wildcard rtl/*.sv)

.PHONY: counter-wrap-slot0 counter-wrap-selftest

$(BENCH_BIN): $(BENCH_SOURCES)
	$(MAKE) bench-quick

# Runs the slot 0 wrap on binary $(1) into log $(2). The verdict is PASS only
# for exit status 0, a last line of BENCH PASS and no BENCH FAIL. Lines from
# Verilator ("- ") and from the sign-off probe ("SIGNOFF ") are not the bench's.
define wrap_run
	@mkdir -p $(dir $(2))
	@test -x $(1) || { echo "no bench binary at $(1)"; exit 1; }
	timeout $(WRAP_TIMEOUT) $(1) +verilator+seed+1 +test=counter_wrap_slot0 +seed=$(SEED) +period_ns=$(PERIOD) \
	  > $(2) 2>&1; echo $$? > $(2).exit
	@last="$$(grep -v -e '^- ' -e '^SIGNOFF ' -e '^ *$$' $(2) | tail -n 1)"; \
	  if [ "$$(cat $(2).exit)" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2); then \
	    echo PASS; else echo "FAIL (exit $$(cat $(2).exit), last line: $$last)"; fi > $(2).verdict
	@grep -h -e '^counter_wrap' -e 'walltime' $(2) || true
endef

counter-wrap-slot0: $(BENCH_BIN)
	$(call wrap_run,$(BENCH_BIN),$(WRAP_OUT)/slot0.log)
	@if [ "$$(cat $(WRAP_OUT)/slot0.log.verdict)" != PASS ]; then \
	  echo "counter-wrap-slot0: $$(cat $(WRAP_OUT)/slot0.log.verdict), see $(WRAP_OUT)/slot0.log"; exit 1; \
	fi
	@echo "counter-wrap-slot0: PASS"

# Self-test: the run on a copy of the RTL whose slot 0 counter stops at 65535
# must fail on the counters read through the ring. The copy is built by the
# sign-off bench's own build commands with its RTL paths moved to the copy.
counter-wrap-selftest: $(BENCH_BIN)
	rm -rf $(WRAP_COPY)
	mkdir -p $(WRAP_COPY)
	cp -r rtl $(WRAP_COPY)/rtl
	sed -i -f tests/cases/counter_wrap/saturating_slot0.sed $(WRAP_COPY)/rtl/tcm_arbiter.sv
	@! cmp -s rtl/tcm_arbiter.sv $(WRAP_COPY)/rtl/tcm_arbiter.sv || { echo "counter-wrap-selftest: the fault changed nothing"; exit 1; }
	sed -e 's#$(CURDIR)/rtl#$(CURDIR)/$(WRAP_COPY)/rtl#g' -e 's#--Mdir [^ ]*#--Mdir $(CURDIR)/$(WRAP_COPY)/obj#' \
	  $(BENCH_OUT)/bench/build.log.cmd > $(WRAP_COPY)/build.cmd
	sed -e 's#^cd [^ ]*#cd $(CURDIR)/$(WRAP_COPY)#' -e 's#-j [0-9]*#-j $(WRAP_JOBS)#' \
	  $(BENCH_OUT)/bench/compile.log.cmd > $(WRAP_COPY)/compile.cmd
	@grep -q '$(WRAP_COPY)/rtl/tcm_arbiter.sv' $(WRAP_COPY)/build.cmd || { echo "counter-wrap-selftest: the build does not read the copy"; exit 1; }
	bash $(WRAP_COPY)/build.cmd > $(WRAP_COPY)/build.log 2>&1
	bash $(WRAP_COPY)/compile.cmd > $(WRAP_COPY)/compile.log 2>&1
	$(call wrap_run,$(WRAP_COPY)/obj/bench,$(WRAP_COPY)/slot0.log)
	@if [ "$$(cat $(WRAP_COPY)/slot0.log.verdict)" = PASS ] || ! grep -q 'BENCH FAIL.*ring counters' $(WRAP_COPY)/slot0.log; then \
	  echo "counter-wrap-selftest: the saturating copy did not fail on its counters, see $(WRAP_COPY)/slot0.log"; exit 1; \
	fi
	@echo "counter-wrap-selftest: the saturating copy fails as it must: $$(grep -m1 'BENCH FAIL.*ring counters' $(WRAP_COPY)/slot0.log)"


# Clock gates in idle: the idle_gates run under the probe bench, which wraps
# the testbench and watches the gated clock of every gate in the design. The
# sign-off tool's benches may not reach inside the design, so this runs here.
# It is built without optimisation: the run takes well under a second, and an
# optimised build of the testbench takes many minutes.
GATES_OUT := build/tb/gates
GATES_FAULTS := $(sort $(wildcard tests/cases/idle_gates/*.sed))

.PHONY: idle-gates idle-gates-selftest

# Builds the probe bench on RTL folder $(1) in folder $(2) and runs idle_gates.
# The verdict is PASS only for exit status 0, a last line of BENCH PASS and no
# BENCH FAIL.
define gates_run
	@mkdir -p $(2)
	@test -f $(BENCH_OUT)/bench/build.log.cmd || { echo "no bench build at $(BENCH_OUT)/bench"; exit 1; }
	sed -e 's#$(CURDIR)/rtl/#$(1)/#g' -e 's#--Mdir [^ ]*#--Mdir $(2)/obj#' \
	  -e 's#--top-module creede_tcm_tb #--top-module creede_tcm_gates_tb #' \
	  -e 's#$(CURDIR)/tb/creede_tcm_tb\.sv#& $(CURDIR)/tb/creede_tcm_gates_tb.sv#' \
	  $(BENCH_OUT)/bench/build.log.cmd > $(2)/build.cmd
	@grep -q ' $(1)/creede_tcm.sv ' $(2)/build.cmd && grep -q 'creede_tcm_gates_tb.sv' $(2)/build.cmd || \
	  { echo "$(2)/build.cmd does not build the probe bench on $(1)"; exit 1; }
	bash $(2)/build.cmd > $(2)/build.log 2>&1
	$(MAKE) -s -C $(2)/obj -f Vbench.mk -j $(WRAP_JOBS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= > $(2)/compile.log 2>&1
	timeout 60 $(2)/obj/bench +test=idle_gates +seed=$(SEED) +period_ns=$(PERIOD) > $(2)/idle_gates.log 2>&1; echo $$? > $(2)/idle_gates.log.exit
	@last="$$(grep -v -e '^- ' -e '^SIGNOFF ' -e '^ *$$' $(2)/idle_gates.log | tail -n 1)"; \
	  if [ "$$(cat $(2)/idle_gates.log.exit)" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)/idle_gates.log; then \
	    echo PASS; else echo "FAIL (exit $$(cat $(2)/idle_gates.log.exit), last line: $$last)"; fi > $(2)/idle_gates.log.verdict
endef

idle-gates: $(BENCH_BIN)
	rm -rf $(GATES_OUT)/design
	$(call gates_run,$(CURDIR)/rtl,$(CURDIR)/$(GATES_OUT)/design)
	@if [ "$$(cat $(GATES_OUT)/design/idle_gates.log.verdict)" != PASS ]; then \
	  echo "idle-gates: $$(cat $(GATES_OUT)/design/idle_gates.log.verdict), see $(GATES_OUT)/design/idle_gates.log"; exit 1; \
	fi
	@echo "idle-gates: PASS"

# Self-test: each fault in tests/cases/idle_gates is applied to its own copy of
# the RTL, and the run must fail with the message that the fault's
# "# expect:" line gives.
idle-gates-selftest: $(foreach fault,$(GATES_FAULTS),idle-gates-fault-$(basename $(notdir $(fault))))
	@echo "idle-gates-selftest: all $(words $(GATES_FAULTS)) faulty copies fail as they must"

idle-gates-fault-%: tests/cases/idle_gates/%.sed $(BENCH_BIN)
	rm -rf $(GATES_OUT)/$*
	mkdir -p $(GATES_OUT)/$*
	cp -r rtl $(GATES_OUT)/$*/rtl
	sed -i -f $< $(GATES_OUT)/$*/rtl/*.sv
	@test "$$(diff -rq rtl $(GATES_OUT)/$*/rtl | wc -l)" = 1 || { echo "idle-gates-selftest: fault $* must change exactly one file"; exit 1; }
	$(call gates_run,$(CURDIR)/$(GATES_OUT)/$*/rtl,$(CURDIR)/$(GATES_OUT)/$*)
	@expect="$$(sed -n 's/^# expect: //p' $<)"; \
	  if [ -z "$$expect" ]; then echo "idle-gates-selftest: fault $* has no expect line"; exit 1; fi; \
	  if [ "$$(cat $(GATES_OUT)/$*/idle_gates.log.verdict)" = PASS ] || ! grep -q "BENCH FAIL.*$$expect" $(GATES_OUT)/$*/idle_gates.log; then \
	    echo "idle-gates-selftest: fault $* was not reported as '$$expect', see $(GATES_OUT)/$*/idle_gates.log"; exit 1; \
	  fi; \
	  echo "idle-gates-selftest: $* fails as it must: $$(grep -m1 "BENCH FAIL.*$$expect" $(GATES_OUT)/$*/idle_gates.log)"
