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
