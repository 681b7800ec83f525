# Timing ECO to 7.52 ns: the rounds in eco/ on a copy of the base's routed
# database, each redone only when its inputs' content changed (eco/rounds.py)

ECO_BASE ?= base
ECO_VARIANT ?= eco
ECO_WORK ?= $(CURDIR)/build/flow
ECO_ROUNDS = round1 round2
ECO_PERIOD = 7.52

# The detailed router's result depends on its thread count, so the rounds
# run with the flow's own count, and a round is redone when it changes
ECO_CORES ?= $(shell sed -n 's/^export NUM_CORES *= *//p' flow/config.mk)

.PHONY: eco

eco:
	timeout 28800 python3 eco/rounds.py --base $(ECO_BASE) --variant $(ECO_VARIANT) --work $(ECO_WORK) \
	  --cores $(ECO_CORES) --period $(ECO_PERIOD) $(ECO_ROUNDS)
