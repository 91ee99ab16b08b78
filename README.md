# Dispur-PCS

Dispur-PCS is the multi-rate Ethernet transmit PCS and gearbox of one SerDes edge of a 3.2 Tb/s
switch. It takes scrambled 64b/66b blocks from the encoder cluster on 32 valid/credit slots,
distributes them over virtual lanes, inserts alignment markers with their BIP, converts each lane
from 66-bit blocks to 64-bit words, bit-interleaves the lanes of each physical lane and sends 32-bit
words to 64 SerDes transmitters at 25.78125 Gb/s (25GBASE-R one to one, 50G as four PCS lanes on two
physical lanes, 100GBASE-R as twenty on four). The top `dispur_pcs` holds eight placements of one
hardened partition `pcs_partition` in one row along the die edge, with the AHB-Lite register block,
its register stations and the ingress retiming stage. The target is ASAP7 at 1.125 GHz.

![pcs_partition after routing](runs/img/pcs_partition_route.png)

The design is not signed off. The partition is routed with no router violation and has a GDS. Its
first full `signoff` run (run P5) ended SIGNOFF FAIL: 19 checks passed, DRC, LVS, routing,
equivalence, bench, coverage and mutants among them, and gatesim, crossings, power, ir, parasitics,
slack, electrical, sdc, constrained and record failed. The bench fault behind gatesim is fixed and
the gate-level runs pass; the fixes for the others (a routed-database ECO for tie cells and port
buffers, net names, constraints) are committed and listed in `signoff/pending` until a rerun. The
top has its own clock trunks and is globally routed on the partition's views (run T5); its detailed
routing, GDS and full sign-off run are not done. RTL freeze starts from commit 254df35
(specification, section RTL freeze). Figures below name the run that made them (`runs/index.rst`;
P: partition, T: top) or the testbench run on the same RTL.

| target | required | measured | from |
|---|---|---|---|
| core clock | 1.125 GHz, setup met at SS with OCV | partition: +92.8 ps in `func` at SS after extraction (sign-off); top: -44.7 ps on 17 register-bus endpoints after global routing, flow estimate | P5, T5 |
| SerDes word clock | 805.66 MHz | partition +576.9 ps at SS after extraction (flow); top -86.8 ps on every `ser_data` output after global routing, since the trunk counts against the 435 ps budget | P5, T5 |
| AHB clock | 500 MHz | +458.3 ps after the top's global routing | T5 |
| hold at FF | met | partition: +1.8 ps at FF, +14.2 ps at SS in sign-off; top: +6.0 ps after global routing (flow estimate) | P5, T5 |
| max transition | 110 ps signal, 60 ps clock | partition: 624 pins over at SS, nearly all on tie-cell nets (wmask of the macros, reset synchronizer inputs); pending | P5 |
| I/O budgets | 400 / 490 / 435 ps, AHB 1.0 ns | in the SDC from the mean clock arrival; partition passes its port budgets except one shift reset path (-15.7 ps, pending) | P5 |
| outline | about 7:1, one row, 56% | die 1,223.9 x 180.1 um (6.80:1) with an 11 um north strip; partitions 149.0 x 166.6 um, 57.05% after routing | T5, P5 |
| channels | 10 um at most | 2.16 um | T5 |
| layers | M2-M6 partition, top to M7, M8-M9 power | partition routed on M2-M6 (407,702 um of wire, none on M7) | P5 |
| SLVT share | 25% at most | 1.27% partition after routing (`make check-metrics-partition`), 1.1% top after its tree | P5, T5 |
| hold buffers | under 8% of cell area | 4.65% partition after routing; top 4,153 buffers, share not yet measured on the routed top | P5, T5 |
| static IR drop | 3% per rail (1% partition, 2% top) | see `signoff/pending` | P5 |
| B0 forecast | under 4% of instances changed | partition 137 changes (0.17%): 79 hold endpoints under 5 ps at FF, 58 nets over 85 ps at SS; top not measured | P5 |
| latency | 9 core cycles at most | FIFO write at core cycle 8 in every mode (`make check-latency`) | test=latency |
| throughput | 2.77 blocks per core cycle or more | 2.7776 | test=workload |
| peak blocks per cycle | 4 | 4 | test=workload |
| mutants | 26 of 30 caught, 14 of 20 in control | partition passes in its sign-off run; top 22 of 30, listed in `signoff/pending` | P5, top bench run |
| coverage | 90% of lines and branches | partition RTL 99.8% / 99.6%; top RTL 99.7% / 99.4% | `signoff run --only coverage` |
| partition size | plan 28,000 cells | 63,535 cells after synthesis, 77,571 after the tree and repair; FIFO_DEPTH 4 | P5 |

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and reference model, macro model |
| `tests/` | FIFO unit bench, cases from the Murphi models |
| `model/` | Murphi models of the credit protocol and the slice pipeline |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage and level |
| `scripts/` | own checks: floorplan and scan targets, scan shift, four-state reset, latency, flat timing, design metrics |
| `signoff/` | sign-off configuration per level, locked limits, pending list |
| `designs/` | design description per level for sign-off |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs the tools installed on the ASAP7 design machine: Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`) and the `signoff` command, which is the project's sign-off. Only its
SIGNOFF PASS at every level signs the design off. `make model` also needs Rumur (Debian package
`rumur`). Nothing of the kit is copied into the repository.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: FIFO unit bench, sign-off function checks of both levels (lock, design, bench, and coverage and mutants at the partition), the partition flow through global placement with the early sign-off check and the floorplan check, the early check of the top, and the latency check with its self-test |
| `make place-partition`, `make place-top` | synthesis, floorplan, power grid and placement of each level, with a database per stage |
| `make cts-partition`, `global-route-partition`, `route-partition`, `eco-partition`, `final-partition` | clock tree and repair, global routing and repair, detailed routing, the routed-database ECO (a tie cell per constant pin, input port buffers), then filler, netlist, extraction and GDS (`build/pcs_partition/6_final.gds`) |
| `make final-views-partition` | LEF abstract and Liberty at SS, TT and FF of the routed partition, one corner a session |
| `make cts-top`, `global-route-top`, `route-top`, `eco-top`, `final-top` | the same stages for the top on the partition's routed views (`TOP_VIEWS=` names other views) |
| `signoff run signoff/pcs_partition.toml`, `signoff run signoff/dispur_pcs.toml` | the full sign-off of each level |
| `make check-sim` | own simulation checks: scan shift through every chain at both levels, four-state reset check, ingress-to-FIFO latency, each with a self-test |
| `make check-layout` | own layout checks: flat timing across the levels in sta, SLVT and hold-buffer shares, utilization, aspect, channels and the B0 forecast, each with a self-test |
| `make handoff` | the A0 views of both levels under `build/handoff/A0` |
| `make model` | the Murphi models (outside CI) |
| `make test-unit` | the lane FIFO at depths 3, 4 and 5 |
