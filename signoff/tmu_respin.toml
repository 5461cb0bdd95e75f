include = "signoff/tmu.limits.toml"
name = "tmu_respin"
design = "build/respin/tmu.json"

[files]
synth = "build/respin/tmu/synth.v"
def = "build/respin/tmu/final.def"
gds = "build/respin/tmu/final.gds"

# The respin changes metal only: every cell, the fill among them, stays where
# the base put it, and so do the pins and the outline. No routing layer is held,
# because the router enters the rewired pins with new vias on M1.
[frozen]
start = "build/tmu/final.def"
keep = ["base_layers", "placement", "pins", "outline"]
reason = "metal-only respin on the base's routed top, rewiring spare cells that the base placed"

[[mode]]
name = "func"
sdc = ["constraints/tmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmu_shift.sdc"]

# hardened partitions: the respin banks, and the base's wildcard partition
[[macro]]
name = "tmu_bank"
lef = "build/respin/tmu_bank/tmu_bank.lef"
gds = "build/respin/tmu_bank/final.gds"
lib = { slow = "build/respin/tmu_bank/tmu_bank_slow.lib", typical = "build/respin/tmu_bank/tmu_bank_typical.lib", fast = "build/respin/tmu_bank/tmu_bank_fast.lib" }

[[macro]]
name = "tmu_wild"
lef = "build/tmu_wild/tmu_wild.lef"
gds = "build/tmu_wild/final.gds"
lib = { slow = "build/tmu_wild/tmu_wild_slow.lib", typical = "build/tmu_wild/tmu_wild_typical.lib", fast = "build/tmu_wild/tmu_wild_fast.lib" }

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["ip/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["ip/fakeram7_64x28.sv"]

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "hst_rst_n", "u_core_reset_sync.stage[*", "u_host_reset_core_sync.q*"]
modes = ["func"]
reason = "rst_n clears the core's and the input ports' reset synchronizers; hst_rst_n clears the host port's and is sampled by the core's two-flop synchronizer, so the core sees a host reset only as a clk level; the two synchronized core levels clear the host side's synchronizer, so the host side is reset after the record FIFO's write side and released after it"

[[crossing]]
scheme = "other"
from = ["rst_n", "hst_rst_n"]
modes = ["shift"]
reason = "scan_mode holds every reset synchronizer's output released, so the resets reach no shifting flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_record_fifo.write_gray[*", "u_record_fifo.read_gray[*"]
reason = "the record FIFO's Gray pointers, one bit changing a write or a read"

[[crossing]]
scheme = "qualified"
from = ["u_record_fifo.gen_row*"]
reason = "a record FIFO row is read on the host clock only after the synchronized write pointer has passed it, and is not written again before the read pointer returns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the layout flows swap in scan flops and stitch the chains; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = [
    "lkp_data[0]", "lkp_data[1]", "lkp_data[2]", "lkp_data[3]", "lkp_data[4]",
    "lkp_data[5]", "lkp_data[6]", "lkp_data[7]", "lkp_data[8]", "lkp_data[9]",
    "lkp_data[10]", "lkp_data[11]", "lkp_data[12]", "lkp_data[13]", "lkp_data[14]",
    "lkp_data[15]", "lkp_data[16]", "lkp_data[17]", "lkp_data[18]", "lkp_data[19]",
    "lkp_data[20]", "lkp_data[21]", "lkp_data[22]", "lkp_data[23]", "lkp_data[24]",
    "lkp_data[25]", "lkp_data[26]", "lkp_data[27]", "lkp_data[28]", "lkp_data[29]",
    "lkp_data[30]", "lkp_data[31]", "lkp_data[32]", "lkp_data[33]", "lkp_data[34]",
    "lkp_data[35]", "lkp_data[36]", "lkp_data[37]", "lkp_data[38]", "lkp_data[39]",
    "lkp_data[40]", "lkp_data[41]"
]
reason = "the lookup header's bits 41 to 0 carry nothing that matching uses"

# no cell added, removed or moved by the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
