# Dispur-PCS

Dispur-PCS is the multi-rate Ethernet transmit PCS and gearbox of one SerDes edge of a 3.2 Tb/s
switch. It takes scrambled 64b/66b blocks from the encoder cluster on 32 valid/credit slots,
distributes them over virtual lanes, inserts alignment markers with their BIP, converts each lane
from 66-bit blocks to 64-bit words, bit-interleaves the lanes of each physical lane and sends 32-bit
words to 64 SerDes transmitters at 25.78125 Gb/s (25GBASE-R one to one, 50G as four PCS lanes on two
physical lanes, 100GBASE-R as twenty on four). The top `dispur_pcs` holds eight placements of one
hardened partition `pcs_partition` in one row along the die edge, with the AHB-Lite register block,
its register stations and the ingress retiming stage. The target is ASAP7 at 1.125 GHz.

![pcs_partition after detailed placement](runs/img/pcs_partition_place.png)

The design is not signed off. Both levels are placed on their floorplans at 1.125 GHz; clock trees,
routing, GDS and the full `signoff` runs are the next work. Figures below are from the runs in
`runs/index.rst` (P: partition, T: top) and the testbench on the same RTL.

| target | required | measured | from |
|---|---|---|---|
| core clock | 1.125 GHz, setup met at SS with OCV | WNS -1.6 ps (partition), +85.2 ps (top) after placement, ideal clocks | P4, T3 |
| SerDes word clock | 805.66 MHz | WNS +507.1 ps (partition), +576.3 ps (top) | P4, T3 |
| AHB clock | 500 MHz | WNS +609.3 ps (top) | T3 |
| setup / hold uncertainty | 27, 37, 60 ps / 5 ps | in the SDC of both levels; early sign-off check passes | `make ci` |
| hold at FF | met | not measured (no clock tree yet); -3.3 ps on top input ports with ideal clocks | T3 |
| max transition | 110 ps signal, 60 ps clock | in the SDC; not measured after routing | |
| I/O budgets | 400 / 490 / 435 ps, AHB 1.0 ns | in the SDC from the mean clock arrival; early check passes | `make ci` |
| outline | about 7:1, one row, 56% | die 1,223.9 x 174.7 um (7.01:1), partitions 149.0 x 166.6 um at 51.0% after placement | P3, P4 |
| channels | 10 um at most | 2.16 um | T3 |
| layers | M2-M6 partition, top to M7, M8-M9 power | set in the flow; not routed yet | |
| SLVT share | 25% at most | 0.04% partition, 0.4% top | P4, T3 |
| hold buffers | under 8% of cell area | not measured (no hold repair yet) | |
| static IR drop | 3% per rail (1% partition, 2% top) | not measured | |
| latency | 9 core cycles at most | FIFO write at core edge 8 (7 cycles after the ingress edge) in every mode | test=latency |
| throughput | 2.77 blocks per core cycle or more | 2.7776 | test=workload |
| peak blocks per cycle | 4 | 4 | test=workload |
| mutants | 26 of 30 caught, 14 of 20 in control | partition passes; top 22 of 30, listed in `signoff/pending` | `make ci`, top bench run |
| coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches (partition RTL, all nine runs) | `signoff run --only coverage` |
| partition size | plan 28,000 cells | 63,535 cells after synthesis, 68,272 after placement; FIFO_DEPTH 4 | P4 |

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
| `make cts-partition`, `global-route-partition`, `route-partition`, `final-partition` | clock tree and repair, global routing and repair, detailed routing, then filler, netlist, extraction and GDS (`build/pcs_partition/6_final.gds`) |
| `make final-views-partition` | LEF abstract and Liberty at SS, TT and FF of the routed partition, one corner a session |
| `make cts-top`, `global-route-top`, `route-top`, `final-top` | the same stages for the top on the partition's routed views (`TOP_VIEWS=` names other views) |
| `signoff run signoff/pcs_partition.toml`, `signoff run signoff/dispur_pcs.toml` | the full sign-off of each level |
| `make check-sim` | own simulation checks: scan shift through every chain at both levels, four-state reset check, ingress-to-FIFO latency, each with a self-test |
| `make check-layout` | own layout checks: flat timing across the levels in sta, SLVT and hold-buffer shares, utilization, aspect, channels and the B0 forecast, each with a self-test |
| `make model` | the Murphi models (outside CI) |
| `make test-unit` | the lane FIFO at depths 3, 4 and 5 |
