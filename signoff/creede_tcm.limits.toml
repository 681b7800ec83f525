# Creede-TCM sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.234375]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets in the functional mode

[[timing.port]]
name = "slot_*"
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = "load_*"
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = "stall"
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Throughput without conflicts

[[goal]]
figure = "bench_slot_accesses_per_cycle"
min = 4.0

[[goal]]
figure = "bench_dma_beats_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: 1247.52 x 1988.28 um, from 48% starting
# utilization of the frozen RTL's first synthesis

[[goal]]
figure = "die_area_um2"
min = 2480000
max = 2481000
