# Sokoto-TMU wildcard and merge partition, 1 GHz speed grade: the specification's limits
# The 937.5 MHz grade's limits with the core clock at 1.0 ns; every other bar
# and the outline are the same.

kind = "block"
kit = "asap7"

# planned 20000 cells; ceiling at twice that
cells = 40000

[limits]
# 3% static drop shared out: 2% at the top, 1% inside a partition
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power, an estimate
[power]
macro_mw.fakeram7_64x28 = 0.4

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# outline at RTL freeze, 55.296 x 187.92 um, from the utilization targets
[[goal]]
figure = "die_area_um2"
max = 10392
