# Revision dma4: its testbench on its RTL, and the project's testbench on that RTL

DMA4_CONFIG := signoff/creede_tcm_dma4.toml
DMA4_BENCH_OUT := build/signoff/dma4-bench
DMA4_BENCH_CMD := $(DMA4_BENCH_OUT)/bench/build.log.cmd
DMA4_UNPATCHED := build/dma4-unpatched
DMA4_JOBS ?= 4

# The project's forced_dma run measures the forced grant in its first attempt
# and places every later case from that, so it passes at a limit of 4 as well.
# dma_split_grant pins the limit, through the last cycle in which the DMA
# overwrites a core store to the beat's free word.
DMA4_UNPATCHED_TEST ?= dma_split_grant
DMA4_UNPATCHED_LOG = $(DMA4_UNPATCHED)/$(DMA4_UNPATCHED_TEST).log

.PHONY: dma4-bench dma4-bench-unpatched dma4-counter-wrap

# Every run of design.json's bench list
dma4-bench: dma4-source
	signoff run $(DMA4_CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out $(DMA4_BENCH_OUT)

$(DMA4_BENCH_CMD):
	$(MAKE) dma4-bench

# The project's testbench on the patched RTL must fail on a forced grant. It
# is built by the sign-off bench's own commands with the testbench moved back
# to tb/. The build is not optimised, which takes about a minute against
# twenty for the sign-off build, and the run is short.
dma4-bench-unpatched: dma4-source $(DMA4_BENCH_CMD)
	rm -rf $(DMA4_UNPATCHED)
	mkdir -p $(DMA4_UNPATCHED)
	sed -e 's#[^ ]*/build/dma4/tb/creede_tcm_tb\.sv #$(CURDIR)/tb/creede_tcm_tb.sv #' \
	  -e 's#--Mdir [^ ]*#--Mdir $(CURDIR)/$(DMA4_UNPATCHED)/obj#' \
	  $(DMA4_BENCH_CMD) > $(DMA4_UNPATCHED)/build.cmd
	@grep -q ' $(CURDIR)/tb/creede_tcm_tb\.sv ' $(DMA4_UNPATCHED)/build.cmd && \
	  grep -q '/build/dma4/rtl/tcm_arbiter\.sv ' $(DMA4_UNPATCHED)/build.cmd || \
	  { echo "dma4-bench-unpatched: $(DMA4_UNPATCHED)/build.cmd does not build tb/ on build/dma4/rtl"; exit 1; }
	bash $(DMA4_UNPATCHED)/build.cmd > $(DMA4_UNPATCHED)/build.log 2>&1
	$(MAKE) -s -C $(DMA4_UNPATCHED)/obj -f Vbench.mk -j $(DMA4_JOBS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
	  > $(DMA4_UNPATCHED)/compile.log 2>&1
	timeout 120 $(DMA4_UNPATCHED)/obj/bench +verilator+seed+1 +test=$(DMA4_UNPATCHED_TEST) +period_ns=$(PERIOD) \
	  > $(DMA4_UNPATCHED_LOG) 2>&1; echo $$? > $(DMA4_UNPATCHED_LOG).exit
	@last="$$(grep -v -e '^- ' -e '^SIGNOFF ' -e '^ *$$' $(DMA4_UNPATCHED_LOG) | tail -n 1)"; \
	  status="$$(cat $(DMA4_UNPATCHED_LOG).exit)"; \
	  if [ "$$status" != 0 ]; then \
	    echo "dma4-bench-unpatched: $(DMA4_UNPATCHED_TEST) ended with exit $$status, see $(DMA4_UNPATCHED_LOG)"; exit 1; \
	  fi; \
	  if grep -q '^BENCH PASS' $(DMA4_UNPATCHED_LOG) || ! echo "$$last" | grep -q '^BENCH FAIL with [0-9]* errors$$' || \
	    ! grep -q '^BENCH FAIL at .*forced' $(DMA4_UNPATCHED_LOG); then \
	    echo "dma4-bench-unpatched: $(DMA4_UNPATCHED_TEST) did not fail on a forced grant (last line: $$last), see $(DMA4_UNPATCHED_LOG)"; \
	    exit 1; \
	  fi
	@grep -e '^BENCH FAIL' -e '^FIGURE' $(DMA4_UNPATCHED_LOG)
	@echo "dma4-bench-unpatched: the project's testbench fails on the patched RTL as it must"

# Slot 0's counter through its wrap on the patched bench and RTL, where the
# forced grants come every five cycles
DMA4_WRAP_LOG := build/tb/dma4_wrap/slot0.log

dma4-counter-wrap: $(DMA4_BENCH_CMD)
	$(call wrap_run,$(DMA4_BENCH_OUT)/bench/obj/bench,$(DMA4_WRAP_LOG))
	@if [ "$$(cat $(DMA4_WRAP_LOG).verdict)" != PASS ]; then \
	  echo "dma4-counter-wrap: $$(cat $(DMA4_WRAP_LOG).verdict), see $(DMA4_WRAP_LOG)"; exit 1; \
	fi
	@echo "dma4-counter-wrap: PASS"
