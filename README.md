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

The design is not signed off. The partition is routed with no router violation and has a GDS.
Its full `signoff` run after the ECO stage (run P9: four more M5 straps of each supply over each
residue macro, a buffer on each output port driven by logic, slew and hold repair on the extracted
wires) ended SIGNOFF FAIL with 25 checks passed, among them IR drop (0.50%, P7 1.18%), bench,
gatesim, coverage, mutants, equivalence, hold in every mode and corner (+4.1 ps at FF), clocks, DRC,
LVS and routing. Two items are open: setup at SS misses by 8.2 ps on two merge-loop endpoints, which
the ECO's routing moved, and two `scan_out` ports stay at 298 and 228 ps, each driven by a wire buffer
140 um or more from its pin. The ECO stage now repairs setup on the extracted wires with a 25 ps margin
and buffers a port whose driver stands far from its pin (run P10, from the same routed database).
The top was laid out again (run T8) with a denser M8 and M9 mesh, a 35 um bump array and its core-edge
rows blocked (T7's sign-off: 3.30% and 13.56% of drop), a delay chain of their own for each column's
clock gates (port skew 60.9 ps against 44.4), a shift-mode repair stage after the clock tree (hold
-289 ps on the scan inputs, setup -73 ps on the reset bypass, `test_mode` unbuffered), crossing
entries by the layout's names, and the partition abstract's obstructions over its whole outline.
T8 routed to 0 violations, and its sign-off run on the routed database finished without the ECO
stage (P9's partition views, DRC and mutants left out) passed 20 checks, among them IR drop (1.48%
VDD, 1.66% VSS), crossings, macros, constrained, gatesim, LVS, routing and port skew. Open: a reset
path in shift mode (-26.7 ps setup), hold at FF (-0.07 ps on one endpoint in `func`, -1.0 ps on two
AHB chain inputs in `shift`), 20 pins up to 138 ps of slew, and one clock leaf at 73 ps in `shift`.
The top's ECO stage was routing at commit time, and its final database, DRC and mutants are not done.
`signoff/pending` lists every open item with its figure. RTL freeze starts from commit 254df35
(specification, section RTL freeze); the partition's checks were changed after it, with both
synthesized netlists unchanged. Figures below name the run that made them (`runs/index.rst`;
P: partition, T: top) or the testbench run on the same RTL.

![dispur_pcs after routing](runs/img/dispur_pcs_route.png)

| target | required | measured | from |
|---|---|---|---|
| core clock | 1.125 GHz, setup met at SS with OCV | partition -8.2 ps in `func` at SS on 2 merge-loop endpoints (sign-off; P7 +11.9 ps); top +5.0 ps at SS in `func`, -26.7 ps in `shift` on one reset path (sign-off, routed database before the ECO) | P9, T8 |
| SerDes word clock | 805.66 MHz | partition +576.9 ps at SS after extraction (flow); top `ser_data` +282.0 ps at SS after extraction (flow report) | P7, T7 |
| AHB clock | 500 MHz | +509.2 ps at SS after the top's extraction (flow report) | T7 |
| hold at FF | met | partition +4.1 ps at FF (sign-off); top -0.07 ps in `func` (1 endpoint) and -1.0 ps in `shift` (2 AHB chain inputs) at FF (sign-off, before the ECO) | P9, T8 |
| max transition | 110 ps signal, 60 ps clock | partition: 2 `scan_out` pins over (298 and 228 ps), fix in run P10; top: 20 pins over at SS, worst 138 ps (sign-off, before the ECO; T7 46 pins, `test_mode` 6.72 ns); clock pin slew 73 ps in `shift` at TT on one leaf | P9, T8 |
| I/O budgets | 400 / 490 / 435 ps, AHB 1.0 ns | in the SDC from the mean clock arrival, resets from the clock port; partition meets every port budget, port clock skew 19.4 ps (at most 44.4); top port skew passes (T7 60.9 ps) | P9, T8 |
| outline | about 7:1, one row, 56% | die 1,223.9 x 180.1 um (6.80:1) with an 11 um north strip; partitions 149.0 x 166.6 um, 57.40% after routing | T7, P9 |
| channels | 10 um at most | 2.16 um | T5 |
| layers | M2-M6 partition, top to M7, M8-M9 power | partition routed on M2-M6 (406,215 um of wire, none on M7); top on M2-M7 (339,853 um, 1,076 um on M7) | P9, T8 |
| SLVT share | 25% at most | 1.29% partition after routing (`make check-metrics-partition`), 2.1% top after global routing | P7, T7 |
| hold buffers | under 8% of cell area | 4.51% partition after routing; top not yet measured on a routed database | P7 |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.50% (P7 1.18%); top 1.48% VDD, 1.66% VSS at the partitions (sign-off, before the ECO; T7 3.30% and 13.56%) | P9, T8 |
| B0 forecast | under 4% of instances changed | partition 94 changes (0.12%): 48 hold endpoints under 5 ps at FF, 46 nets over 85 ps at SS; top not measured | P7 |
| latency | 9 core cycles at most | FIFO write at core cycle 8 in every mode (`make check-latency`) | test=latency |
| throughput | 2.77 blocks per core cycle or more | 2.7776 | test=workload |
| peak blocks per cycle | 4 | 4 | test=workload |
| mutants | 26 of 30 caught, 14 of 20 in control | partition 28 of 30 and 20 of 20 (sign-off, P9); top 23 of 30 (sign-off) and 19 of 20, listed in `signoff/pending` | P7, T7 |
| coverage | 90% of lines and branches | partition RTL 98.3% / 97.2% (sign-off, P9, with the checks of the post-freeze change); top RTL 99.7% / 99.4% | P7, `signoff run --only coverage` |
| partition size | plan 28,000 cells | 63,535 cells after synthesis, 79,384 after the tree and repair; FIFO_DEPTH 4 | P7 |
| power | none stated | partition 79.8 mW on the workload at TT, of which the eight macros 59.2 mW | P9 |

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
| `make cts-partition`, `global-route-partition`, `route-partition`, `eco-partition`, `final-partition` | clock tree and repair, global routing with a tie cell per constant pin, input port buffers and repair, detailed routing, the routed-database ECO (on the extracted wires: a buffer on each output port that logic or a distant cell drives, slew repair, setup repair at SS with a 25 ps margin, hold repair at FF, and at the partition four more M5 straps of each supply over each macro), then filler, netlist, extraction and GDS (`build/pcs_partition/6_final.gds`) |
| `make final-views-partition` | LEF abstract and Liberty at SS, TT and FF of the routed partition, one corner a session |
| `make cts-top`, `global-route-top`, `route-top`, `eco-top`, `final-top` | the same stages for the top on the partition's routed views (`TOP_VIEWS=` names other views); the clock-tree stage ends with a repair in the shift constraints |
| `signoff run signoff/pcs_partition.toml`, `signoff run signoff/dispur_pcs.toml` | the full sign-off of each level |
| `make check-sim` | own simulation checks: scan shift through every chain at both levels, four-state reset check, ingress-to-FIFO latency, each with a self-test |
| `make check-layout` | own layout checks: flat timing across the levels in sta, SLVT and hold-buffer shares, utilization, aspect, channels and the B0 forecast, each with a self-test |
| `make handoff` | the A0 views of both levels under `build/handoff/A0` |
| `make model` | the Murphi models (outside CI) |
| `make test-unit` | the lane FIFO at depths 3, 4 and 5 |
