# Dispur-PCS

Dispur-PCS is the multi-rate Ethernet transmit PCS and gearbox of one SerDes edge of a 3.2 Tb/s
switch. It takes scrambled 64b/66b blocks from the encoder cluster on 32 valid/credit slots,
distributes them over virtual lanes, inserts alignment markers with their BIP, converts each lane
from 66-bit blocks to 64-bit words, bit-interleaves the lanes of each physical lane and sends 32-bit
words to 64 SerDes transmitters at 25.78125 Gb/s (25GBASE-R one to one, 50G as four PCS lanes on two
physical lanes, 100GBASE-R as twenty on four). The top `dispur_pcs` holds eight placements of one
hardened partition `pcs_partition` in one row along the die edge, with the AHB-Lite register block,
its register stations and the ingress retiming stage. The target is ASAP7 at 1.125 GHz.

![dispur_pcs, run T28 after finishing](runs/img/dispur_pcs_t28_final.png)

Dispur-PCS ships in two revisions. A0 closes on the base targets. B0 is an ECO of the routed A0
databases under revised aging and correlation guidance (hold met at FF with 10 ps of hold
uncertainty, signal nets held to 85 ps of transition), with the clock tree, macros, pins, outline
and power grid frozen, and at most 4% of each level's instances added or resized and 2% moved.

**Status: the partition signs off in both revisions (SIGNOFF PASS); the top's new layout ends
SIGNOFF OPEN with only the mutant draw open in A0 (T28) and B0 (T29); not signed off as a whole,
no release.** The RTL drains a lane whose port goes
inactive and keeps a raised AHB request through an AHB reset, and clock pins are judged at 60 ps at
SS (specification, sections Lane FIFO, Register block and Clock distribution). Both levels are
laid out on this RTL (`runs/p20_t23_drain_orphan_clock_ss.rst`, `runs/p21_t23_post_eco.rst`,
`runs/t24_t27_port_buffer_b0_top.rst`, `runs/t28_t29_hold_cells_reset_budget.rst`). The
partition: A0 run P21 **SIGNOFF PASS** (28 checks), its B0 ECO run P22 **SIGNOFF PASS** (29
checks) on the B0 limit files (85 ps, 10 ps of hold uncertainty). The top: A0 run T28, run T26's
clock-stage database through the threshold stage, which now holds each partition's reset pin to
its budget in shift (the period less the partition's own reset path and 20 ps): its sign-off passes every check but the mutant draw, on its `tool:` row, DRC included (**SIGNOFF OPEN**, 28 checks pass; setup +5.9 ps, hold +5.37 ps at FF). On T28 the top's own checks pass flat timing in every mode and corner
(`shift` at SS +18.0 ps, against -10.6 ps on T26), scan shift (52 chains) and clock pins at SS
(51.7 ps), and fail the hold-cell share (13.32% against under 8%; the hold cell stage that brought
it to 11.29% in trial H2 is not in the chain, since its routing has not come clean). The B0 ECO of
T28 (run T29), whose long-net splits are now judged against the reset budget in shift, ends **SIGNOFF OPEN** on the B0
limits (29 checks pass, DRC included; open: mutants; setup +6.3 ps, hold +2.10 ps with 10 ps of
uncertainty, worst signal pin 83.8 ps, 115 cells changed and 10 moved in sign-off's count), and its
own checks pass flat timing (`shift` at SS +19.1 ps, -37.2 ps on T27), scan shift and clock pins at
SS (51.6 ps) and fail the hold-cell share only (13.32%).
Runs T26 and T27, the layout before, signed off OPEN with only the mutant draw open and failed
flat timing in `shift` at SS (-10.6 ps at A0, -37.2 ps at B0). `make handoff` has written the A0
and B0 views from P21, P22, T28 and T29. Release 1.0 is
not declared: it needs one `make signoff` from a clean checkout on the present RTL, and the open
items below. Figures name the run that made them (`runs/index.rst`; P: partition, T: top) or the
testbench run on the same RTL. RTL freeze starts from commit 254df35 (specification, section RTL
freeze).

| target | required | A0 | B0 |
|---|---|---|---|
| core clock | 1.125 GHz, setup met at SS with OCV | partition +22.4 ps (P21, PASS); top +5.9 ps in `func`, +155.2 ps in `shift` (T28, OPEN) | partition +22.7 ps (P22, PASS); top +6.3 ps in `func`, +157.5 ps in `shift` (T29, OPEN) |
| SerDes word clock | 805.66 MHz | partition +490.4 ps at SS (P21, finishing report on the extracted wires); top +131.6 ps (T26, finishing report) | partition +490.4 ps (P22, finishing report); top +131.6 ps (T27, finishing report) |
| AHB clock | 500 MHz | top +361.3 ps at SS (T26, finishing report) | top +375.3 ps (T27, finishing report) |
| hold at FF | met; B0 with 10 ps of hold uncertainty | partition +5.0 ps (P21, PASS); top +5.7 ps in `func`, +5.37 ps in `shift` (T28) | partition +0.52 ps with 10 ps of uncertainty (P22, PASS); top +2.1 ps in `func` and in `shift` with 10 ps (T29) |
| max transition | 110 ps signal (B0 85 ps), 60 ps clock | signal: partition worst 91.4 ps at SS (P21, PASS); top 104.2 ps (T26; 163 ps at the AHB port buffer in T23, moved). Clock pins at SS by `scripts/clock_slew.tcl` on sign-off's SS extraction: partition 45.3 ps (P21); top 51.7 ps (T26) | signal: partition worst 82.97 ps at SS (P22, PASS); top 83.8 ps (T27; every pin, clock pins too, within 85). Clock pins at SS: partition 45.3 ps (P22, tree frozen); top 51.6 ps (T27) |
| I/O budgets | 400 / 490 / 435 ps, AHB 1.0 ns | partition meets every port budget, port skew 39.1 ps against 44.4 (P21); top core_clk port skew 38.4 ps against 44.4, AHB 57.3 ps against 100 (T26; 47.6 ps in T23) | partition as A0, port skew 39.1 ps (P22); top core_clk 39.0 ps (T27) |
| size | about 28,000 cells per partition, 14,000 of top logic, 238,000 per edge | partition 63,732 cells after synthesis, 80,106 after routing (P21); top 13,985 after synthesis, 32,217 after routing (T26, sign-off's count) | partition 80,106 (P22, swaps only); top 32,230 (T27) |
| outline | about 7:1, one row, 56% | die 1,223.9 x 180.1 um, 6.80:1 (T21, unchanged in T26); partitions 149.0 x 166.6 um, 57.59% (P21) | frozen, unchanged (P22's and T27's frozen checks) |
| channels | 10 um at most | 2.16 um (T26, `check-metrics-top`) | frozen |
| layers | M2-M6 partition, top to M7, M8-M9 power | partition on M2-M6 (P21); top on M2-M7 (T26, 1,050 um on M7) | unchanged (P22, T27) |
| SLVT share | 25% at most | partition 1.19% (P21); top 3.19% (T28) | partition 1.19% (P22); top 3.34% (T29) |
| hold buffers | under 8% of cell area | partition 4.64% (P21); **top 13.32%, open** (T28, as T26 and T23; 12.42% on the previous layout, T21; 11.29% in trial H2 of the hold cell stage, not routed clean) | partition 4.64% (P22, swaps only); **top 13.32%, open** (T29) |
| static IR drop | 1% partition, 2% top | partition 0.50% (P21); top 1.67% (T26) | partition 0.50% (P22); top 1.67% (T27) |
| B0 change caps | 4% added or resized, 2% moved | forecast: partition 5 changes (P21), top 48 nets over 85 ps (T26, `check-metrics-top`) | partition 85 threshold swaps of 80,106 cells (0.11%), 0 moved (P22); top 13 added, 40 resized and 161 swapped of 32,217 (0.66%), 10 moved (0.03%) by `make b0-changes-top`, 111 changed and 10 moved in sign-off's own count (T27) |
| latency | 9 core cycles at most | FIFO write at core cycle 8 in every mode (`make check-latency` on the present RTL) | RTL as A0 |
| throughput | 2.77 blocks per core cycle or more | 2.7776 (test=workload, P21's sign-off) | 2.7776 (P22) |
| mutants | 26 of 30, 14 of 20 in control | partition 27 and 18 (P21); **top 24 and 19, open** (T26) | partition 27 and 18 (P22); **top 24 and 19, open** (T27) |
| coverage | 90% of lines and branches | partition 98.4% / 97.3% (P21); top 98.5% / 97.5% (T26) | partition 98.4% / 97.3% (P22); top 98.5% / 97.5% (T27) |
| flat timing | met at SS and FF in both modes | top passes: `func` setup +12.4 / +192.6 ps and hold +19.4 / +5.0 ps at SS / FF, `shift` setup +18.0 / +327.3 ps and hold +22.5 / +6.1 ps (T28; -10.6 ps in `shift` at SS on T26) | top passes with the B0 constraints: `func` setup +12.8 ps and hold +14.6 ps at SS, `shift` setup +19.1 ps and hold +19.4 ps at SS, at FF `func` setup +192.5 ps and hold +1.0 ps, `shift` +331.2 and +1.1 ps with 10 ps of hold uncertainty (T29; -37.2 ps in `shift` at SS on T27) |
| power | none stated | partition 79.9 mW at TT on the workload (P21); top with its partitions 655.2 mW (T26) | partition 79.9 mW (P22); top 655.2 mW (T27) |

On the new layout these are closed: the partition's sign-off in A0 (P21) and B0 (P22), the B0
ECO within its caps (85 threshold swaps, nothing moved), the scan shift through every chain of the
partition in both revisions (`make check-scan-partition`, `b0-check-scan-partition`: 6 chains
each), its clock pins at SS (45.3 ps in both revisions) and its metrics (`check-metrics-partition`,
`b0-check-metrics-partition`). On the present RTL the function checks of both levels pass (lock,
design, bench with the drain tests, coverage), the top's mutants give the same 24 of 30, `make
test-ahb-crossing` passes 177,080 combinations, and the four-state reset check, the latency check
(cycle 8 of 9 on every lane sampled) and the two mutant proofs pass with their self-tests. The
top's A0 (T26) and B0 (T27) pass every sign-off check but the mutant draw, DRC included; the B0
ECO stays within its caps with the tree, pins, pin order and outline frozen; the top's scan shift
(52 chains) and clock pins at SS (51.7 and 51.6 ps) pass in both revisions; and `make handoff` has
written the views of both levels in both revisions. Open, each in `signoff/pending` with its
figure and cause where it has one:

- `dispur_pcs:mutants` and `dispur_pcs_b0:mutants`: 24 of 30 (bar 26) at both revisions, the same
  survivors. The command's own proof does not decide the top's survivors at its size, so two that
  the project's proofs show unobservable count against the bar (`make check-mutant-proof`,
  `check-mutant-proof-underflow` stand in). Three break rules inside the design that no port shows,
  and assertions of them are refused by the design check, which keeps a bench from reaching inside
  the design; one needs credit conservation, and the control survivor changes timing that the
  interface leaves free.
- `check-metrics-top`: hold cells 13.32% of the top's cell area against 8% (T28, as T26 and T27;
  12.42% on the previous layout, T21). On T26, 4,432 of the 5,701 hold cells sit on the ingress
  inputs, two HB4xp67 each, and three on 213 of the 265 retiming registers that the tree stage's
  leaf split puts 18.7 ps later at FF; repair inserts HB4xp67 only, and the two-cell paths keep a
  median of 28.9 ps of hold slack on the routed wires. The hold cell stage (`make hold-top`,
  `flow/hold_recovery_eco.tcl`) shortens each hold cell to the shortest HB cell that keeps 8 ps at
  FF: 11.29% in trial H2, but its routing has not come clean (one M3 spacing at a VDD via stack
  beside column 0's tap), so it is not in the chain (`runs/t28_t29_hold_cells_reset_budget.rst`).
  Over the whole edge the share is 5.02% (T23 and P21); the specification holds each level to the
  bar.
- The partitions' reset budget in shift is held by the top's resize, threshold and B0 stages; the
  tree stage and the routed ECOs do not carry it yet and were not run again (flat timing passes on
  T28 and T29).
- Release 1.0 and its tag wait for one `make signoff` from a clean checkout on the present RTL;
  run R1, on commit 3037f6f, was of the previous RTL and was not finished.

The previous layout's figures come from commit ca46c04's flow (runs T21 and T22, with P16, P17 and
P19 for the partition; `runs/t21_t22_clock_slew_b0_top.rst`); the new layout's from this commit's
flow (runs P21 and P22, which P20's database and the present stages give; T26 and T27 from
commit 309c079's flow; T28 and T29 from commit 15f326d's flow, which this commit's equals for every
stage that they ran; the resize stages, rerun with the reset budget, wrote byte-identical
databases).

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
| `make ci` | the test command: FIFO unit bench, the AHB handshake crossing sweep with its self-test, the reader of the detailed router's violation report, sign-off function checks of both levels (lock, design, bench, coverage and mutants; the top's runs on six threads beside the other steps, 1,124 s on four threads of a loaded machine), the partition flow through global placement with the early sign-off check and the floorplan check, the early check of the top, and the latency check with its self-test |
| `make place-partition`, `make place-top` | synthesis, floorplan, power grid and placement of each level, with a database per stage |
| `make cts-partition`, `global-route-partition`, `route-partition`, `eco-partition`, `resize-partition`, `clock-partition`, `vt-partition`, `final-partition` | clock tree and repair, global routing with a tie cell per constant pin, input port buffers, a buffer on each output port that logic or a distant cell drives, and repair, detailed routing, the routed-database ECO (on the extracted wires: any port buffer or tie still missing, slew repair, setup repair at SS with a 25 ps margin, hold repair at FF), then on the ECO's extraction the top's three last stages (a stronger driver, or for a hold cell a faster threshold or a buffer, for any pin over 105 ps; threshold swaps of clock drivers for register clock pins over 55 ps and for port registers more than 4.5% of the period from their mean arrival at SS; hold and slew threshold swaps), then filler, netlist, extraction and GDS (`build/pcs_partition/6_final.gds`); the grid stage (`floorplan-partition`) builds the four extra M5 straps of each supply over each macro |
| `make final-views-partition` | LEF abstract and Liberty at SS, TT and FF of the routed partition, one corner a session |
| `make cts-top`, `global-route-top`, `route-top`, `eco-top`, `resize-top`, `move-top`, `clock-top`, `vt-top`, `final-top`, `hold-top` | the same stages for the top, the tree, routing and first ECO on the partition's global-route views (`TREE_VIEWS`) and the rest on its final views (`TOP_VIEWS`); the clock-tree stage ends with a repair in the shift constraints; the grid stage respaces the V6 cuts of its via stacks; `eco-top` runs two ECOs, the first routing every net again, the second, on the first one's extraction, routing every wire again from the guides, each with its router stopped at the 45th iteration and one mending round that moves the cells at what it leaves (`flow/drc_mend.tcl`); `resize-top` upsizes the driver of any pin still over 105 ps of slew and routes only its nets again; `move-top` moves the AHB clock port's buffer to the bend of its route and any tree buffer over 83 ps at its input toward its driver, and routes only their nets again; `clock-top` moves the driver of any clock pin over 55 ps at SS to a faster threshold, and the clock driver of any port register more than 4.5% of the period from the port registers' mean arrival to another threshold, then the buffers above it where that is not enough; `vt-top` then mends hold in both modes, slew and the partitions' reset budget in shift by threshold swaps alone, on the port buffer stage's extraction, with no wire routed again; `hold-top` (not in the chain, its routing not yet clean) shortens each hold cell to the shortest HB cell that keeps 8 ps of hold slack through it at FF in both modes, routes their nets and the scan-enable nets again with the router stopped at 20 iterations, and mends what is left (`flow/route_mend.tcl`); the resize, threshold and B0 stages hold each partition's reset pin to its shift budget, the period less the partition's own reset path (`make reset-paths-partition`, `build/pcs_partition/reset_paths.txt`) and 20 ps |
| `make signoff` | the whole build from a clean checkout (A0 of both levels to GDS with their ECOs, the top's tree and routing beside the partition's routing, the partition's B0 ECO beside the top's last A0 stages, then the top's B0 ECO), then the sign-off of every level and the project's checks (`check-sim`, `check-layout`, `b0-checks`) in three groups run side by side (logs in `build/signoff_steps`); more than one eight-hour session, since the top's first ECO alone takes about three hours, so a stopped build is started again with the same command and resumes at its first unfinished stage |
| `signoff run signoff/pcs_partition.toml`, `signoff run signoff/dispur_pcs.toml` | the full sign-off of each level |
| `make check-sim` | own simulation checks: scan shift through every chain at both levels, four-state reset check, ingress-to-FIFO latency, and the proofs of two surviving mutants, each with a self-test |
| `make check-layout` | own layout checks: flat timing across the levels in sta, clock pin transition at SS on sign-off's extraction, SLVT and hold-buffer shares, utilization, aspect, channels and the B0 forecast, each with a self-test |
| `make handoff` | the A0 and B0 views of both levels under `build/handoff/A0` and `B0`: GDS, netlists with and without supplies, LEF, Liberty at SS, TT and FF, SPEF, the SDC of each mode and the pin order table |
| `make b0-partition`, `make b0-top` | the B0 ECO of each level on its final A0 database, with finishing, views and the change counts against A0; at the top the ECO first gives the far loads of a long net over the limit a buffer, takes back any such buffer that costs setup at its far loads or a partition's reset budget in shift, and is followed by the A0 top's resize and threshold stages on its own extraction, under the B0 constraints |
| `signoff run signoff/pcs_partition_b0.toml`, `signoff run signoff/dispur_pcs_b0.toml` | the full sign-off of each B0 level, with a frozen table on the A0 database and goals on the change counts |
| `make b0-checks` | the own checks on B0: metrics and forecast, clock pin transition at SS, scan shift and flat timing under the B0 constraints |
| `make model` | the Murphi models (outside CI) |
| `make test-unit` | the lane FIFO at depths 3, 4 and 5, drains included |
| `make test-ahb-crossing` | the AHB slave, register bus master and synchronizers with crossing delays up to the 888.889 ps bound, swept over core clock phase, reset cycle and bus latency around a one-cycle AHB reset; `test-ahb-crossing-selftest` must see it fail on the old handshake |
| `make test-drc-report` | the reader of the detailed router's violation report, on a good report and on four it must refuse |
