include = "signoff/creede_tcm.limits.toml"
name = "creede_tcm-$variant"
design = "design.json"

# The ECO variant under sign-off, built by make eco from the base's routed
# database with no RTL change
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/creede_tcm/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/creede_tcm/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/creede_tcm/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Modes: the shared constraints with each mode's clocks and case analysis,
# clk_core at 7.52 ns
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.52" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "7.52" }

# Port drivers and loads, and the budgets the specification leaves to the
# implementation: scan ports in func, every port in shift (40% of 40 ns)
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan chains are stitched after global placement onto the RTL's scan ports
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow; functional mode holds scan_en and scan_mode low"

# Crossings between clk_core and clk_ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.enable_held", "u_ring.snapshot_request", "u_ring.snapshot_acknowledge"]
reason = "the held enable word through a synchronizer on each bit, the copy taking a sample only when the one before agrees with it; the toggle that qualifies the counter snapshot and its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_held"]
reason = "the counter snapshot, copied only after its request toggle has been synchronized"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "the core reset asserts and releases through a two-stage synchronizer (a third stage clears the registers a cycle after the banks close); the ring reset asserts asynchronously and releases through a two-stage synchronizer; the core reset pin also clears a catcher flop in the ring domain that two stages carry into it as a level"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.stage2"]
modes = ["func"]
reason = "the ring domain's reset clears a catcher flop in the core domain, whose input is constant 1 and which two stages carry into the core as a level, so that a ring reset between two core edges or while clk_core is stopped is still seen"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in scan mode the reset pins bypass the synchronizers and are held static while shifting"

# Every access is in range, so AXI responses are always OKAY
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "the 14-bit address space is fully populated and every burst type is served, so no response is ever an error"

# Power: the workload's busy window
# The workload runs clk_core at the ECO's period: the bench takes the first
# period_ns that it is given, and sign-off adds the design's 7.8125 ns after
# these plusargs
[power]
workload = "test=workload +period_ns=7.52"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# The ECO starts from the base's routed database, which make eco keeps
# beside its results. Of the power grid, the TopMetal1 straps and their
# vias are held here. Its Metal1 rails share their layer with the signal
# wires, which an ECO round routes again.
[frozen]
start = "build/flow/results/ihp-sg13g2/creede_tcm/$variant/eco_base.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]

# ECO targets: clk_core at 133 MHz, and at most 4% of the base's cells
# added, removed, resized or moved over all rounds. The base's count is the
# final count less the cells added plus the cells removed.
[[goal]]
figure = "period_clk_core_ns"
max = 7.52

[[goal]]
figure = "eco_changed_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4.0
