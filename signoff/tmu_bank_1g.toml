include = "signoff/tmu_bank_1g.limits.toml"
design = "build/1g/tmu_bank.json"

# The grade lays out the base's netlist.
[files]
synth = "build/tmu_bank/synth.v"
def = "build/1g/tmu_bank/final.def"
gds = "build/1g/tmu_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmu_bank_func.sdc"]
vars = { TMU_GRADE = "1g" }

[[mode]]
name = "shift"
sdc = ["constraints/tmu_bank_shift.sdc"]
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
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["ip/fakeram_256x128.sv"]

# the wildcard partition's handle SRAM, for the top-level testbench
[[macro]]
name = "fakeram7_64x28"
model = ["ip/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chain; the RTL ties scan_out low"

