# Dispur-PCS

Dispur-PCS is the multi-rate Ethernet transmit PCS and gearbox of one SerDes edge of a 3.2 Tb/s
switch. It takes scrambled 64b/66b blocks from the encoder cluster on 32 valid/credit slots,
distributes them over virtual lanes, inserts alignment markers with their BIP, converts each lane
from 66-bit blocks to 64-bit words, bit-interleaves the lanes of each physical lane and sends 32-bit
words to 64 SerDes transmitters at 25.78125 Gb/s (25GBASE-R one to one, 50G as four PCS lanes on two
physical lanes, 100GBASE-R as twenty on four). The top `dispur_pcs` holds eight placements of one
hardened partition `pcs_partition` in one row along the die edge, with the AHB-Lite register block,
its register stations and the ingress retiming stage. The target is ASAP7 at 1.125 GHz.

![dispur_pcs after routing](runs/img/dispur_pcs_route.png)

Dispur-PCS ships in two revisions. A0 closes on the base targets. B0 is an ECO of the routed A0
databases under revised aging and correlation guidance (hold met at FF with 10 ps of hold
uncertainty, signal nets held to 85 ps of transition), with the clock tree, macros, pins, outline
and power grid frozen, and at most 4% of each level's instances added or resized and 2% moved.

**Status: not signed off, no release.** The partition is signed off in both revisions: its A0
database, built by `make` from an empty build folder, ends **SIGNOFF PASS** (run P16, whose figures
repeat runs P12 and P13), and its B0 ECO (run P17, 124 threshold swaps, no wire routed again) ends
**SIGNOFF PASS** under the B0 constraints. The top is not. Its rebuild on the derated partition views
and the M6 trunk (run T19) reached its final database, and its sign-off ends SIGNOFF FAIL on three
items: one clock pin 0.85 ps over the 60 ps clock slew limit at TT, one shift exception that matches
no path with the partitions as timing views (moved since to the flat check's own constraints, and
`signoff run --only exceptions` then passes), and the mutant score, which is on the pending list.
The flat timing check now passes on the top in both modes at both corners. The top's hold-cell share
(12.42%) still misses its bar after two attempts. The top's B0 ECO was begun and stopped in its
routing, so no B0 top exists, and no hand-off of the top has been written. Release 1.0 is therefore
not declared. Figures name the run that made them (`runs/index.rst`; P: partition, T: top) or the
testbench run on the same RTL. RTL freeze starts from commit 254df35 (specification, section RTL
freeze).

| target | required | A0 | B0 |
|---|---|---|---|
| core clock | 1.125 GHz, setup met at SS with OCV | partition +3.5 ps (P16, PASS); top +17.9 ps in `func`, +129.0 ps in `shift` (T19) | partition +3.5 ps (P17, PASS); top not run |
| SerDes word clock | 805.66 MHz | partition +493.9 ps at SS (P16); top +142.8 ps (T19, finishing report on the extracted wires) | partition +493.9 ps (P17) |
| AHB clock | 500 MHz | top +362.3 ps at SS (T19, finishing report) | top not run |
| hold at FF | met; B0 with 10 ps of hold uncertainty | partition +3.2 ps (P16, PASS); top +5.0 ps in `func`, +4.0 ps in `shift` (T19) | partition +0.95 ps with 10 ps of uncertainty (P17, PASS); top not run |
| max transition | 110 ps signal (B0 85 ps), 60 ps clock | partition met (P16); top: signal met; **one clock pin 60.8 ps at TT, open** (T19) | partition met at 85 ps, worst 83.5 ps at SS (P17, PASS); top not run, 32 nets over 85 ps forecast (T16) |
| I/O budgets | 400 / 490 / 435 ps, AHB 1.0 ns | partition meets every port budget (P16); top port skew 55.2 ps, passes (T19) | partition as A0 (P17) |
| outline | about 7:1, one row, 56% | die 1,223.9 x 180.1 um, 6.80:1 (T19); partitions 149.0 x 166.6 um, 57.40% (P16) | frozen |
| channels | 10 um at most | 2.16 um (T19) | frozen |
| layers | M2-M6 partition, top to M7, M8-M9 power | partition on M2-M6 (P16); top on M2-M7 (T19) | partition unchanged (P17) |
| SLVT share | 25% at most | partition 1.18% (P16); top 3.03% (T19) | partition 1.19% (P17) |
| hold buffers | under 8% of cell area | partition 4.66% (P16); **top 12.42%, open** (T19) | partition 4.66% (P17, swaps only) |
| static IR drop | 1% partition, 2% top | partition 0.50% (P16); top 1.665% (T19) | partition as A0 (P17) |
| B0 change caps | 4% added or resized, 2% moved | forecast: partition 28 changes (P16), top 38 (T19) | partition 124 of 79,837 cells (0.16%), 0 moved (P17); top ECO begun, its repairs 18 cells placed and 198 nets to route, stopped in routing (T19) |
| latency | 9 core cycles at most | FIFO write at core cycle 8 in every mode (`make check-latency`) | RTL unchanged |
| throughput | 2.77 blocks per core cycle or more | 2.7776 (test=workload) | RTL unchanged |
| mutants | 26 of 30, 14 of 20 in control | partition 28 and 20 (P16); **top 24 and 19, open** (T19) | partition 28 and 20 (P17) |
| coverage | 90% of lines and branches | partition 98.3% / 97.2% (P16); top 98.5% / 97.4% (T19) | partition as A0 (P17) |
| flat timing | met at SS and FF in both modes | top met: `func` setup +3.5 / +193.5 ps and hold +19.4 / +3.2 ps at SS / FF, `shift` setup +66.5 / +322.1 ps and hold +22.2 / +6.2 ps (T19) | top not run |
| power | none stated | partition 79.8 mW at TT on the workload (P16); top with its partitions 653.2 mW (T19) | partition 79.8 mW (P17) |

Closed: the partition in A0 and B0, the scan shift through every chain of both levels (partition on
P16 and P17, top on T19's final database), the four-state reset check, the latency check, the two mutant proofs and the flat
timing check (T19). Open, each in `signoff/pending` with its figure and cause:

- `dispur_pcs:mutants`: 24 of 30 (bar 26). The command's own proof does not decide the top's
  survivors at its size, so two that the project's proofs show unobservable count against the bar
  (`make check-mutant-proof`, `check-mutant-proof-underflow` stand in). Three break rules inside
  the design that no port shows, and assertions of them are refused by the design check, which
  keeps a bench from reaching inside the design; one needs credit conservation, and the control
  survivor changes timing that the interface leaves free.
- `dispur_pcs:clocks`: one clock pin, `g_column[5].u_station.response_valid_in/CLK`, at 60.848 ps
  at TT against 60 ps (T19's sign-off); to be mended by a scripted ECO on the final database.
- `check-metrics-top`: hold cells 12.42% of the top's cell area against 8% (T19; 12.41% in T16).
  Two attempts so far. The BUFx16f trunk on M6 (runs T17 to T19) left 4,903 tree-stage hold cells against T16's
  4,939. A shorter partition tree (trials P18 and T20: clusters of 30 in 40 um with BUFx16f)
  brought the top's registers 38 ps earlier at SS but left 4,884: each of the 2,112 ingress inputs
  still needs two hold cells, since the derates' window shrinks by only a tenth of the latency
  saved (specification, section Hold buffers and the B0 forecast).

The figures come from commit 2b92846's flow (the partition's runs P16 and P17, the top's run T19,
trials P18 and T20); the shift exception moved to the flat check's constraints after T19's sign-off.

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
| `make ci` | the test command: FIFO unit bench, the reader of the detailed router's violation report, sign-off function checks of both levels (lock, design, bench, and coverage and mutants at the partition), the partition flow through global placement with the early sign-off check and the floorplan check, the early check of the top, and the latency check with its self-test |
| `make place-partition`, `make place-top` | synthesis, floorplan, power grid and placement of each level, with a database per stage |
| `make cts-partition`, `global-route-partition`, `route-partition`, `eco-partition`, `final-partition` | clock tree and repair, global routing with a tie cell per constant pin, input port buffers, a buffer on each output port that logic or a distant cell drives, and repair, detailed routing, the routed-database ECO (on the extracted wires: any port buffer or tie still missing, slew repair, setup repair at SS with a 25 ps margin, hold repair at FF), then filler, netlist, extraction and GDS (`build/pcs_partition/6_final.gds`); the grid stage (`floorplan-partition`) builds the four extra M5 straps of each supply over each macro |
| `make final-views-partition` | LEF abstract and Liberty at SS, TT and FF of the routed partition, one corner a session |
| `make cts-top`, `global-route-top`, `route-top`, `eco-top`, `resize-top`, `vt-top`, `final-top` | the same stages for the top, the tree, routing and first ECO on the partition's global-route views (`TREE_VIEWS`) and the rest on its final views (`TOP_VIEWS`); the clock-tree stage ends with a repair in the shift constraints; the grid stage respaces the V6 cuts of its via stacks; `eco-top` runs two ECOs, the first routing every net again, the second, on the first one's extraction, routing every wire again from the guides, each with its router stopped at the 45th iteration and one mending round that moves the cells at what it leaves (`flow/drc_mend.tcl`); `resize-top` upsizes the driver of any pin still over 105 ps of slew and routes only its nets again; `vt-top` then mends hold in both modes and slew by threshold swaps alone, on the resize stage's extraction, with no wire routed again |
| `make signoff` | the whole build from a clean checkout (A0 of both levels to GDS with their ECOs, the top's tree and routing beside the partition's routing, then B0 of both levels), the sign-off of every level, `check-sim`, `check-layout` and `b0-checks`; about seven hours to the top's final database on fifteen cores, and more than one eight-hour session as things stand, since the top's first ECO alone took over two hours in run T18 |
| `signoff run signoff/pcs_partition.toml`, `signoff run signoff/dispur_pcs.toml` | the full sign-off of each level |
| `make check-sim` | own simulation checks: scan shift through every chain at both levels, four-state reset check, ingress-to-FIFO latency, and the proofs of two surviving mutants, each with a self-test |
| `make check-layout` | own layout checks: flat timing across the levels in sta, SLVT and hold-buffer shares, utilization, aspect, channels and the B0 forecast, each with a self-test |
| `make handoff` | the A0 and B0 views of both levels under `build/handoff/A0` and `B0`: GDS, netlists with and without supplies, LEF, Liberty at SS, TT and FF, SPEF, the SDC of each mode and the pin order table |
| `make b0-partition`, `make b0-top` | the B0 ECO of each level on its final A0 database, with finishing, views and the change counts against A0 |
| `signoff run signoff/pcs_partition_b0.toml`, `signoff run signoff/dispur_pcs_b0.toml` | the full sign-off of each B0 level, with a frozen table on the A0 database and goals on the change counts |
| `make b0-checks` | the own checks on B0: metrics and forecast, scan shift and flat timing under the B0 constraints |
| `make model` | the Murphi models (outside CI) |
| `make test-unit` | the lane FIFO at depths 3, 4 and 5 |
| `make test-drc-report` | the reader of the detailed router's violation report, on a good report and on four it must refuse |
