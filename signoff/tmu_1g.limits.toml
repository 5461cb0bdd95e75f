# Sokoto-TMU top level, 1 GHz speed grade: the specification's limits
# The 937.5 MHz grade's limits with the core clock at 1.0 ns; every other bar,
# the outline and the port budgets in picoseconds are the same, and the block's
# power at the workload is a goal.

kind = "block"
kit = "asap7"

# planned 13,000 cells of its own; ceiling at twice that
cells = 26000

[limits]
# 3% static drop shared out: 2% at the top, 1% inside a partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["hst_clk"]
modes = ["func"]
period_ns = 1.4286
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# port budgets: delay outside the block, on each interface's inputs and outputs
[[timing.port]]
name = ["lkp_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["pst_*"]
modes = ["func"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.427]

[[timing.port]]
name = ["res_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]

[[timing.port]]
name = ["hst_*"]
modes = ["func"]
input_ns = [0.0, 0.571]
output_ns = [0.0, 0.571]

# any other port in functional mode (scan ports held or unused): the post port's 427 ps
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.427]

# scan shift: 40% of the shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# driver and load of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput: two ports of 128-byte tagged packets, 781.25 M lookups/s
[[goal]]
figure = "bench_lookup_mlps"
min = 781.0

# a result within 12 cycles of its header's acceptance, without contention
[[goal]]
figure = "bench_latency_max_cycles"
max = 12

# outline at RTL freeze, 423.36 x 211.68 um, from the utilization targets
[[goal]]
figure = "die_area_um2"
max = 89617

# block power at the workload: release 1.1's target, 15% under release 1.0's 133.6 mW
[[goal]]
figure = "power_mw"
max = 113.5
