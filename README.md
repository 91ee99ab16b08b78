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

The design is not signed off: the partition is, the top is not. The partition's full `signoff` run
on its final database, built by `make` from an empty build folder, ends **SIGNOFF PASS** (28 checks;
setup +3.5 ps at SS, hold +3.2 ps at FF, IR drop 0.50%, DRC 0, LVS, gatesim, mutants 28 of 30,
coverage 98.3% / 97.2%; run P12, signed off again on a GDS without header dates in run P12b). The
top (run T16) was built by `make` through detailed routing, its two ECO stages, a resize stage that
gave the one pin left over the slew limit a stronger driver and routed only its nets again, and a
last stage of threshold swaps. Its full `signoff` run ends SIGNOFF OPEN: 28 checks pass,
among them every setup and hold item in both modes and at every corner (setup +11.5 ps at SS, hold
+0.5 ps at FF in `func`), `electrical` (no pin over 110 ps), `drc`, the clock checks, routing, LVS,
IR drop, gatesim, coverage and `levels`. Open is the mutant score (24 of 30, bar 26), whose six
survivors are in `signoff/pending`. Its figures are the top's rows in `runs/signoff.csv`. Own checks:
scan shift passes through every chain at both levels, and the simulation checks pass. The flat
timing across both levels, run on run T16's files, fails: setup -15.9 ps at SS on top-to-partition
paths that the partition's timing views show without the 5% late derate on its internal cells,
ingress hold at FF -15.7 ps since the flat run takes its port reference from a register chosen over
the partitions' registers too, and in `shift` -418.5 ps of hold from `core_rst_n` through the reset
bypass to `ing_credit`. The top's hold buffers are 12.41% of its own cell area (limit under 8%): two
HB4xp67 on each of its 2,112 ingress inputs, see the specification, section Hold buffers and the B0
forecast. `signoff/pending` lists every open item of the sign-off with its figure. RTL freeze
starts from commit 254df35 (specification, section RTL freeze); the partition's checks were changed
after it, with both synthesized netlists unchanged. Figures below name the run that made them
(`runs/index.rst`; P: partition, T: top) or the testbench run on the same RTL.

![dispur_pcs after routing](runs/img/dispur_pcs_route.png)

| target | required | measured | from |
|---|---|---|---|
| core clock | 1.125 GHz, setup met at SS with OCV | partition +3.5 ps at SS in `func`, +307.7 ps in `shift` (sign-off, PASS); top +11.5 ps at SS in `func`, +144.3 ps in `shift` (sign-off) | P12b, T16 |
| SerDes word clock | 805.66 MHz | partition +493.9 ps at SS, top +105.3 ps at SS, on the extracted wires (finishing report read with its SPEF; earlier records' +575.9 and +270.6 ps came from that report without the wires) | P12, T16 |
| AHB clock | 500 MHz | +383.1 ps at SS on the top's extracted wires (finishing report) | T16 |
| hold at FF | met | partition +3.2 ps at FF (sign-off, PASS); top +0.5 ps at FF in `func` and +1.0 ps in `shift`, met at every corner in both modes (sign-off) | P12b, T16 |
| max transition | 110 ps signal, 60 ps clock | partition met (sign-off, PASS); top met, worst signal pin 97.5 ps at SS, clock pins 57.8 ps at TT (sign-off) | P12b, T16 |
| I/O budgets | 400 / 490 / 435 ps, AHB 1.0 ns | in the SDC from the mean clock arrival, resets from the clock port; partition meets every port budget, port clock skew 19.4 ps (at most 44.4); top port skew 37.4 ps, passes | P12, T16 |
| outline | about 7:1, one row, 56% | die 1,223.9 x 180.1 um (6.80:1) with an 11 um north strip; partitions 149.0 x 166.6 um, 57.40% after routing | T16, P12 |
| channels | 10 um at most | 2.16 um (`make check-metrics-top`) | T16 |
| layers | M2-M6 partition, top to M7, M8-M9 power | partition routed on M2-M6 (406,015 um of wire, none on M7); top on M2-M7 (340,826 um, 1,253 um on M7; sign-off routing check: 0 nets above M7) | P12, T16 |
| SLVT share | 25% at most | 1.18% partition, 3.26% top, after routing (`make check-metrics-partition`, `check-metrics-top`) | P12, T16 |
| hold buffers | under 8% of cell area | 4.66% partition; top 12.41% of its own cells, over the limit: two HB4xp67 on each of the 2,112 ingress data inputs, which the port budget (minimum delay 0 at the mean clock arrival) and the 5% derates on a clock about 460 ps from the port at FF call for; over the whole edge (top and eight partitions) 4.99% in run T13b | P12, T16 |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.50% (sign-off, PASS); top 1.48% VDD, 1.67% VSS (sign-off) | P12b, T16 |
| B0 forecast | under 4% of instances changed | partition 28 changes (0.04%): 28 hold endpoints under 5 ps at FF; top 130 changes (0.42%): 98 hold endpoints, 32 nets over 85 ps at SS | P12, T16 |
| latency | 9 core cycles at most | FIFO write at core cycle 8 in every mode (`make check-latency`) | test=latency |
| throughput | 2.77 blocks per core cycle or more | 2.7776 | test=workload |
| peak blocks per cycle | 4 | 4 | test=workload |
| mutants | 26 of 30 caught, 14 of 20 in control | partition 28 of 30 and 20 of 20 (sign-off); top 24 of 30 and 19 of 20 (sign-off, runs T15 and T16), the six survivors in `signoff/pending`, two of them proved unobservable (`make check-mutant-proof`, `check-mutant-proof-underflow`), none of the others seen at a port under inputs that the specification allows | P12, T15, T16 |
| coverage | 90% of lines and branches | partition RTL 98.3% / 97.2%, top RTL 98.5% / 97.4% (sign-off) | P12b, T16 |
| partition size | plan 28,000 cells | 63,527 cells after synthesis (sign-off count), 79,837 placed after routing and the ECO; FIFO_DEPTH 4 | P12 |
| power | none stated | partition 79.8 mW on the workload at TT, of which the eight macros 59.2 mW; the top with its partitions 653.2 mW on the workload at TT (sign-off) | P12b, T16 |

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
| `make cts-partition`, `global-route-partition`, `route-partition`, `eco-partition`, `final-partition` | clock tree and repair, global routing with a tie cell per constant pin, input port buffers, a buffer on each output port that logic or a distant cell drives, and repair, detailed routing, the routed-database ECO (on the extracted wires: any port buffer or tie still missing, slew repair, setup repair at SS with a 25 ps margin, hold repair at FF), then filler, netlist, extraction and GDS (`build/pcs_partition/6_final.gds`); the grid stage (`floorplan-partition`) builds the four extra M5 straps of each supply over each macro |
| `make final-views-partition` | LEF abstract and Liberty at SS, TT and FF of the routed partition, one corner a session |
| `make cts-top`, `global-route-top`, `route-top`, `eco-top`, `resize-top`, `vt-top`, `final-top` | the same stages for the top on the partition's routed views (`TOP_VIEWS=` names other views); the clock-tree stage ends with a repair in the shift constraints; the grid stage respaces the V6 cuts of its via stacks; `eco-top` runs two ECOs, the first routing every net again, the second, on the first one's extraction, routing every wire again from the guides; `resize-top` upsizes the driver of any pin still over 105 ps of slew and routes only its nets again; `vt-top` then mends hold in both modes and slew by threshold swaps alone, on the resize stage's extraction, with no wire routed again |
| `make signoff` | the whole build from a clean checkout (both levels to GDS with their ECOs, the partition's routed views), the sign-off of each level, `check-sim` and `check-layout`; hours on eight threads |
| `signoff run signoff/pcs_partition.toml`, `signoff run signoff/dispur_pcs.toml` | the full sign-off of each level |
| `make check-sim` | own simulation checks: scan shift through every chain at both levels, four-state reset check, ingress-to-FIFO latency, and the proofs of two surviving mutants, each with a self-test |
| `make check-layout` | own layout checks: flat timing across the levels in sta, SLVT and hold-buffer shares, utilization, aspect, channels and the B0 forecast, each with a self-test |
| `make handoff` | the A0 views of both levels under `build/handoff/A0` |
| `make model` | the Murphi models (outside CI) |
| `make test-unit` | the lane FIFO at depths 3, 4 and 5 |
