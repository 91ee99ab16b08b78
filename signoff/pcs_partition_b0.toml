include = "signoff/pcs_partition_b0.limits.toml"
design = "designs/pcs_partition.json"
patience = 3                     # about 80,000 cells after routing

# B0, the ECO of the routed A0 database under the revised aging and correlation guidance
[files]
synth = "build/pcs_partition/synth.v"
odb = "build/b0/pcs_partition/6_final.odb"
gds = "build/b0/pcs_partition/6_final.gds"

[frozen]
start = "build/pcs_partition/6_final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is an ECO of the final A0 partition, whose clock tree, pins and outline serve all eight placements"

[[mode]]
name = "func"
sdc = ["constraints/pcs_partition.b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_partition.b0.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

# port budgets, derived from the top's in the partition's constraints
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ing_valid*", "ing_port*", "ing_data*"]
input_ns = [0.0, 0.150]          # top retiming register in the north strip

[[timing.port]]
name = ["cfg_*"]
input_ns = [0.0, 0.200]          # register station above the partition

[[timing.port]]
name = ["sts_*"]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["ing_credit*"]
modes = ["func"]
output_ns = [0.0, 0.530]         # top budget 490 ps and the top's port buffer

[[timing.port]]
name = ["ser_data*"]
modes = ["func"]
output_ns = [0.0, 0.470]         # top budget 435 ps and the south strip

[[timing.port]]
name = ["ing_credit*", "ser_data*"]
modes = ["shift"]
output_ns = [0.0, 3.040]         # tester budget 3.0 ns at the top

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.200]          # idle in functional mode, timed against the strip's wire

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.500]          # tester budget and the way across the die

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.500]

[[timing.port]]
name = ["core_rst_n", "serdes_rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.100]          # tester reset through the synchronizer bypass

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones and are stitched into chains in placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "serdes_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "serdes_rst_n"]
modes = ["shift"]
reason = "test_mode hands each reset to the tester through the synchronizer bypass"

[[crossing]]
scheme = "synchroniser"
from = ["*.u_fifo.u_write_pointer_sync.data_in", "*.u_fifo.read_gray", "*.u_fifo.write_request", "*.u_fifo.write_acknowledge", "*.u_fifo.read_request", "*.u_fifo.read_acknowledge", "*.u_fifo.u_underflow_sync.data_in", "*.u_fifo.drain_toggle", "*.u_fifo.drain_done"]
reason = "lane FIFO Gray pointers, the reset handshake between its two sides, the underflow toggle and the drain toggle and its answer, each through sync_cell; the final netlist names the write pointer's and the underflow toggle's registers after the synchronizer input that they drive"

[[crossing]]
scheme = "qualified"
from = ["*.u_fifo.g_entry*.entry_data"]
reason = "FIFO entries are read only after the synchronized write pointer shows them written"

# change caps of the B0 ECO, against the 79,837 cells of the A0 database
[[goal]]
figure = "b0_cells_changed"
value = "cells_added + cells_resized"
max = 3193                       # 4% of 79,837

[[goal]]
figure = "cells_moved"
max = 1596                       # 2% of 79,837
