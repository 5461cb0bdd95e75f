include = "signoff/tmu_wild_1g.limits.toml"
design = "build/1g/tmu_wild.json"
# The exception audit times each of the 1,591 ports on its own, twice, and a
# query's time follows the arrivals that the endpoints hold (run 20). The
# base's audit runs about 65 minutes, and the grade's
# took 36 (run 21). The grade keeps the base's allowance.
patience = 6

# The grade lays out the base's netlist.
[files]
synth = "build/tmu_wild/synth.v"
def = "build/1g/tmu_wild/final.def"
gds = "build/1g/tmu_wild/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmu_wild_func.sdc"]
vars = { TMU_GRADE = "1g" }

[[mode]]
name = "shift"
sdc = ["constraints/tmu_wild_shift.sdc"]
vars = { TMU_GRADE = "1g" }

# Partition budget: 20% of the period inside on each side of a top net, 80% outside.
# In functional mode outputs hold for 2% of the period after the edge, and inputs
# count on it.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [2.0, 80.0]
output_pct = [-2.0, 80.0]

# In shift mode the same 20.0 ps, a smaller share of the 10 ns period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.25, 80.0]
output_pct = [-0.2, 80.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["ip/fakeram7_64x28.sv"]

# the match banks' SRAMs, for the top-level testbench
[[macro]]
name = "fakeram_256x128"
model = ["ip/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches both chains; the RTL ties scan_out low"
