# Dispur-PCS

Dispur-PCS is the multi-rate Ethernet transmit PCS and gearbox of one SerDes edge of a 3.2 Tb/s
switch. It takes scrambled 64b/66b blocks from the encoder cluster on 32 valid/credit slots,
distributes them over virtual lanes, inserts alignment markers with their BIP, converts each lane
from 66-bit blocks to 64-bit words, bit-interleaves the lanes of each physical lane and sends 32-bit
words to 64 SerDes transmitters at 25.78125 Gb/s (25GBASE-R one to one, 50G as four PCS lanes on two
physical lanes, 100GBASE-R as twenty on four). The top `dispur_pcs` holds eight placements of one
hardened partition `pcs_partition` in one row along the die edge, with the AHB-Lite register block,
its register stations and the ingress retiming stage. The target is ASAP7 at 1.125 GHz.

![dispur_pcs, run T26 after finishing](runs/img/dispur_pcs_t26_final.png)

Dispur-PCS ships in two revisions. A0 closes on the base targets. B0 is an ECO of the routed A0
databases under revised aging and correlation guidance (hold met at FF with 10 ps of hold
uncertainty, signal nets held to 85 ps of transition), with the clock tree, macros, pins, outline
and power grid frozen, and at most 4% of each level's instances added or resized and 2% moved.

**Status: both levels and both revisions on the present RTL end SIGNOFF PASS (partition) or
SIGNOFF OPEN with only the mutant draw open on its `tool:` row (top); not signed off as a whole,
no release.** The RTL drains a lane whose port goes inactive and keeps a raised AHB request through
an AHB reset, and clock pins are judged at 60 ps at SS (specification, sections Lane FIFO,
Register block and Clock distribution). Both levels are laid out again on this RTL
(`runs/p20_t23_drain_orphan_clock_ss.rst`, `runs/p21_t23_post_eco.rst`,
`runs/t24_t27_port_buffer_b0_top.rst`). The partition: A0 run P21 **SIGNOFF PASS** (28 checks), its
B0 ECO run P22 **SIGNOFF PASS** (29 checks) on the B0 limit files (85 ps, 10 ps of hold
uncertainty). The top: A0 run T26 (T23's routed database through the resize stage, a stage that
moves the AHB clock port's buffer and one tree buffer and routes their nets again, and the clock,
threshold and finishing stages) **SIGNOFF OPEN** (28 checks pass; open: mutants, 24 of 30), and
its B0 ECO run T27 **SIGNOFF OPEN** (29 checks pass; open: mutants). The top's own checks pass scan
shift (52 chains) and clock pins at SS (51.7 ps) in both revisions, and fail two: the hold-cell
share (13.32% against under 8%) and flat timing, one path in `shift` at SS (the core reset into
`u_part0`, -10.6 ps at A0 and -37.2 ps at B0; sign-off, which times the partitions as views, passes
that mode). `make handoff` has written the A0 and B0 views of both levels from P21, P22, T26 and
T27. Release 1.0 is not declared: it needs one `make signoff` from a clean checkout on the present
RTL, and the open items below. Figures name the run that made them (`runs/index.rst`; P: partition,
T: top) or the testbench run on the same RTL. RTL freeze starts from commit 254df35
(specification, section RTL freeze).

| target | required | A0 | B0 |
|---|---|---|---|
| core clock | 1.125 GHz, setup met at SS with OCV | partition +22.4 ps (P21, PASS); top +5.9 ps in `func`, +126.6 ps in `shift` (T26, OPEN) | partition +22.7 ps (P22, PASS); top +6.3 ps in `func`, +101.1 ps in `shift` (T27, OPEN) |
| SerDes word clock | 805.66 MHz | partition +490.4 ps at SS (P21, finishing report on the extracted wires); top +131.6 ps (T26, finishing report) | partition +490.4 ps (P22, finishing report); top +131.6 ps (T27, finishing report) |
| AHB clock | 500 MHz | top +361.3 ps at SS (T26, finishing report) | top +375.3 ps (T27, finishing report) |
| hold at FF | met; B0 with 10 ps of hold uncertainty | partition +5.0 ps (P21, PASS); top +5.67 ps in `func`, +5.37 ps in `shift` (T26) | partition +0.52 ps with 10 ps of uncertainty (P22, PASS); top +2.13 ps in `func`, +2.10 ps in `shift` with 10 ps (T27) |
| max transition | 110 ps signal (B0 85 ps), 60 ps clock | signal: partition worst 91.4 ps at SS (P21, PASS); top 104.2 ps (T26; 163 ps at the AHB port buffer in T23, moved). Clock pins at SS by `scripts/clock_slew.tcl` on sign-off's SS extraction: partition 45.3 ps (P21); top 51.7 ps (T26) | signal: partition worst 82.97 ps at SS (P22, PASS); top 83.8 ps (T27; every pin, clock pins too, within 85). Clock pins at SS: partition 45.3 ps (P22, tree frozen); top 51.6 ps (T27) |
| I/O budgets | 400 / 490 / 435 ps, AHB 1.0 ns | partition meets every port budget, port skew 39.1 ps against 44.4 (P21); top core_clk port skew 38.4 ps against 44.4, AHB 57.3 ps against 100 (T26; 47.6 ps in T23) | partition as A0, port skew 39.1 ps (P22); top core_clk 39.0 ps (T27) |
| size | about 28,000 cells per partition, 14,000 of top logic, 238,000 per edge | partition 63,732 cells after synthesis, 80,106 after routing (P21); top 13,985 after synthesis, 32,217 after routing (T26, sign-off's count) | partition 80,106 (P22, swaps only); top 32,230 (T27) |
| outline | about 7:1, one row, 56% | die 1,223.9 x 180.1 um, 6.80:1 (T21, unchanged in T26); partitions 149.0 x 166.6 um, 57.59% (P21) | frozen, unchanged (P22's and T27's frozen checks) |
| channels | 10 um at most | 2.16 um (T26, `check-metrics-top`) | frozen |
| layers | M2-M6 partition, top to M7, M8-M9 power | partition on M2-M6 (P21); top on M2-M7 (T26, 1,050 um on M7) | unchanged (P22, T27) |
| SLVT share | 25% at most | partition 1.19% (P21); top 3.18% (T26) | partition 1.19% (P22); top 3.31% (T27) |
| hold buffers | under 8% of cell area | partition 4.64% (P21); **top 13.32%, open** (T26 and T23; 12.42% on the previous layout, T21) | partition 4.64% (P22, swaps only); **top 13.32%, open** (T27) |
| static IR drop | 1% partition, 2% top | partition 0.50% (P21); top 1.67% (T26) | partition 0.50% (P22); top 1.67% (T27) |
| B0 change caps | 4% added or resized, 2% moved | forecast: partition 5 changes (P21), top 48 nets over 85 ps (T26, `check-metrics-top`) | partition 85 threshold swaps of 80,106 cells (0.11%), 0 moved (P22); top 13 added, 40 resized and 161 swapped of 32,217 (0.66%), 10 moved (0.03%) by `make b0-changes-top`, 111 changed and 10 moved in sign-off's own count (T27) |
| latency | 9 core cycles at most | FIFO write at core cycle 8 in every mode (`make check-latency` on the present RTL) | RTL as A0 |
| throughput | 2.77 blocks per core cycle or more | 2.7776 (test=workload, P21's sign-off) | 2.7776 (P22) |
| mutants | 26 of 30, 14 of 20 in control | partition 27 and 18 (P21); **top 24 and 19, open** (T26) | partition 27 and 18 (P22); **top 24 and 19, open** (T27) |
| coverage | 90% of lines and branches | partition 98.4% / 97.3% (P21); top 98.5% / 97.5% (T26) | partition 98.4% / 97.3% (P22); top 98.5% / 97.5% (T27) |
| flat timing | met at SS and FF in both modes | **top fails one path**: `func` setup +12.4 / +192.6 ps and hold +19.4 / +5.0 ps at SS / FF, `shift` setup **-10.6** / +317.4 ps and hold +22.5 / +6.1 ps (T26; the core reset into `u_part0`) | **top fails one path** with the B0 constraints: `func` setup +12.8 ps and hold +14.6 ps at SS, `shift` setup **-37.2** ps and hold +19.4 ps at SS, at FF `func` setup +192.5 ps and hold +1.0 ps, `shift` +312.0 and +1.1 ps with 10 ps of hold uncertainty (T27) |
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
- `check-metrics-top`: hold cells 13.32% of the top's cell area against 8% on the new layout (T26
  and T27, 581.5 of 4,364.4 um2; the same in T23); 12.42% on the previous one (T21; 12.43% in B0,
  T22).
  Two attempts so far. The BUFx16f trunk on M6 (runs T17 to T19) left 4,903 tree-stage hold cells
  against T16's 4,939. A shorter partition tree (trials P18 and T20: clusters of 30 in 40 um with
  BUFx16f) brought the top's registers 38 ps earlier at SS but left 4,884: each of the 2,112 ingress
  inputs still needs two hold cells, since the derates' window shrinks by only a tenth of the
  latency saved (specification, section Hold buffers and the B0 forecast). No third attempt has
  been made: one hold cell an input needs about 105 ps more off the retiming registers' latency at
  FF, a rebuild of both levels with another clock structure, and HB4xp67 already gives the most delay
  for its area of the kit's hold cells. Over the whole edge (the top's cells and its eight
  partitions') the share is 4.99% (T21 and P16); the specification holds each level to the bar.
- `check-flat-timing`: in `shift` at SS the core reset reaches `u_part0/core_reset_root` 10.6 ps
  late at A0 (T26) and 37.2 ps late at B0 (T27), against its bound of one core period from 100 ps
  of input delay: the top's reset net along the north strip takes 612 ps to `u_part0`'s pin, and
  the partition's bypass path 157 ps more. Sign-off times the partitions as views, which carry no
  arc for the reset in shift, and passes the mode; the flow's stages do not see the path either.
  In B0 the long-net split put a buffer on that net after judging setup at its far loads in the
  functional mode only (`runs/t24_t27_port_buffer_b0_top.rst`). Not mended: a fix needs the
  top's A0 and B0 stages and sign-offs again. A probe of T26 puts the 18 buffers of the path at
  SLVT 124 ps earlier at `u_part0`'s pin, a swap that keeps every wire.
- Release 1.0 and its tag wait for one `make signoff` from a clean checkout on the present RTL;
  run R1, on commit 3037f6f, was of the previous RTL and was not finished.

The previous layout's figures come from commit ca46c04's flow (runs T21 and T22, with P16, P17 and
P19 for the partition; `runs/t21_t22_clock_slew_b0_top.rst`); the new layout's from this commit's
flow (runs P21 and P22, which P20's database and the present stages give, and T26 and T27, from
commit 309c079's flow, which this commit's equals for every stage that they ran).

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
| `make cts-top`, `global-route-top`, `route-top`, `eco-top`, `resize-top`, `move-top`, `clock-top`, `vt-top`, `final-top` | the same stages for the top, the tree, routing and first ECO on the partition's global-route views (`TREE_VIEWS`) and the rest on its final views (`TOP_VIEWS`); the clock-tree stage ends with a repair in the shift constraints; the grid stage respaces the V6 cuts of its via stacks; `eco-top` runs two ECOs, the first routing every net again, the second, on the first one's extraction, routing every wire again from the guides, each with its router stopped at the 45th iteration and one mending round that moves the cells at what it leaves (`flow/drc_mend.tcl`); `resize-top` upsizes the driver of any pin still over 105 ps of slew and routes only its nets again; `move-top` moves the AHB clock port's buffer to the bend of its route and any tree buffer over 83 ps at its input toward its driver, and routes only their nets again; `clock-top` moves the driver of any clock pin over 55 ps at SS to a faster threshold, and the clock driver of any port register more than 4.5% of the period from the port registers' mean arrival to another threshold, then the buffers above it where that is not enough; `vt-top` then mends hold in both modes and slew by threshold swaps alone, on the resize stage's extraction, with no wire routed again |
| `make signoff` | the whole build from a clean checkout (A0 of both levels to GDS with their ECOs, the top's tree and routing beside the partition's routing, the partition's B0 ECO beside the top's last A0 stages, then the top's B0 ECO), then the sign-off of every level and the project's checks (`check-sim`, `check-layout`, `b0-checks`) in three groups run side by side (logs in `build/signoff_steps`); more than one eight-hour session, since the top's first ECO alone takes about three hours, so a stopped build is started again with the same command and resumes at its first unfinished stage |
| `signoff run signoff/pcs_partition.toml`, `signoff run signoff/dispur_pcs.toml` | the full sign-off of each level |
| `make check-sim` | own simulation checks: scan shift through every chain at both levels, four-state reset check, ingress-to-FIFO latency, and the proofs of two surviving mutants, each with a self-test |
| `make check-layout` | own layout checks: flat timing across the levels in sta, clock pin transition at SS on sign-off's extraction, SLVT and hold-buffer shares, utilization, aspect, channels and the B0 forecast, each with a self-test |
| `make handoff` | the A0 and B0 views of both levels under `build/handoff/A0` and `B0`: GDS, netlists with and without supplies, LEF, Liberty at SS, TT and FF, SPEF, the SDC of each mode and the pin order table |
| `make b0-partition`, `make b0-top` | the B0 ECO of each level on its final A0 database, with finishing, views and the change counts against A0; at the top the ECO first gives the far loads of a long net over the limit a buffer, and is followed by the A0 top's resize and threshold stages on its own extraction, under the B0 constraints |
| `signoff run signoff/pcs_partition_b0.toml`, `signoff run signoff/dispur_pcs_b0.toml` | the full sign-off of each B0 level, with a frozen table on the A0 database and goals on the change counts |
| `make b0-checks` | the own checks on B0: metrics and forecast, clock pin transition at SS, scan shift and flat timing under the B0 constraints |
| `make model` | the Murphi models (outside CI) |
| `make test-unit` | the lane FIFO at depths 3, 4 and 5, drains included |
| `make test-ahb-crossing` | the AHB slave, register bus master and synchronizers with crossing delays up to the 888.889 ps bound, swept over core clock phase, reset cycle and bus latency around a one-cycle AHB reset; `test-ahb-crossing-selftest` must see it fail on the old handshake |
| `make test-drc-report` | the reader of the detailed router's violation report, on a good report and on four it must refuse |
