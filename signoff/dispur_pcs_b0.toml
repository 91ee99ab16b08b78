include = ["signoff/dispur_pcs_b0.limits.toml", "signoff/dispur_pcs.power.toml"]
design = "designs/dispur_pcs.json"
patience = 4                     # about 630,000 cells flat with the eight partitions

# B0, the ECO of the final A0 top on the partition's B0 views and GDS
[files]
synth = "build/dispur_pcs/synth.v"
odb = "build/b0/dispur_pcs/6_final.odb"
gds = "build/b0/dispur_pcs/6_final.gds"

[frozen]
start = "build/dispur_pcs/6_final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is an ECO of the final A0 top, whose clock trunks and trees, pins and outline stay as they are"

[[mode]]
name = "func"
sdc = ["constraints/dispur_pcs.b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dispur_pcs.b0.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "pcs_partition"
lef = "build/b0/pcs_partition/final_views/pcs_partition.lef"
gds = "build/b0/pcs_partition/6_final.gds"
lib = { slow = "build/b0/pcs_partition/final_views/pcs_partition_SS.lib", typical = "build/b0/pcs_partition/final_views/pcs_partition_TT.lib", fast = "build/b0/pcs_partition/final_views/pcs_partition_FF.lib" }
report = "build/signoff/pcs_partition_b0/report.json"

# scan ports are idle in functional mode
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.100]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones and are stitched into chains in placement; the RTL ties the top's scan_out low"

# AHB-Lite inputs that the slave ignores (interface notes, section AHB-Lite, and the register
# map, whose widest writable field ends at bit 19)
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst[*]", "ahb_hprot[*]", "ahb_htrans[0]", "ahb_hwdata[20]",
         "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
         "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
         "ahb_hwdata[31]"]
reason = "word accesses only (haddr[1:0] ignored), bursts and protection ignored, htrans[1] alone tells an active transfer, and no writable register field above bit 19"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "serdes_rst_n"]
modes = ["shift"]
reason = "test_mode hands each reset to the tester through the synchronizer bypass"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "serdes_rst_n"]
to = ["u_part*.core_rst_n", "u_part*.serdes_rst_n"]
modes = ["func"]
reason = "each pcs_partition releases both resets through its own reset_sync on core_clk and serdes_clk, inside the hardened block"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge"]
reason = "four-phase request and acknowledge between the AHB slave and the register bus master, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_address", "request_data", "response_data"]
reason = "the slave loads the access by the time it raises request and holds it until it sees acknowledge, and the master takes it through a clock gate that opens only on the synchronized request; the master loads the response in the cycle it raises acknowledge, and the slave takes it only once it sees acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "the scan inputs carry nothing in functional mode, where scan_en = 0 holds every partition's scan multiplexers on their functional data"

# change caps of the B0 ECO, against the 31,185 cells of the A0 database (run T19; 31,280 in T16)
[[goal]]
figure = "b0_cells_changed"
value = "cells_added + cells_resized"
max = 1247                       # 4% of 31,185

[[goal]]
figure = "cells_moved"
max = 623                        # 2% of 31,185
