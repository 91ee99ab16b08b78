P12 and T15: both levels built by make on a new machine, and the threshold-swap stage
======================================================================================

The machine was replaced again and the build folder was empty, so both levels were built from the
committed files by ``make``, from synthesis on: the partition (run P12) with eight threads to its
global-route views and seven from there, and the top (run T15) with seven threads for synthesis and
eight from the floorplan, side by side. RTL unchanged since the freeze. Flow commit 5d4600b adds the
top's last stage, threshold swaps after the second ECO (``vt-top``), and ``make signoff``.

The commands were::

    make THREADS=8 grt-views-partition
    make THREADS=7 final-views-partition -o build/pcs_partition/5_1_grt.odb
    make THREADS=7 synth-top
    make THREADS=8 TOP_VIEWS=build/pcs_partition/grt_views route-top \
        -o build/pcs_partition/4_2_place.odb -o build/pcs_partition/5_1_grt.odb
    make THREADS=8 TOP_VIEWS=build/pcs_partition/grt_views build/dispur_pcs/5_3_eco.odb \
        -o build/pcs_partition/4_2_place.odb -o build/pcs_partition/5_1_grt.odb
    make THREADS=8 final-top -o build/dispur_pcs/5_cts.odb

The top's tree, routing and first ECO read the partition's global-route views, which let them run
while the partition was routed; its second ECO, the swap stage and finishing read the partition's
final views (the default ``TOP_VIEWS``). The ``-o`` options keep make from rebuilding a stage whose
inputs it would otherwise see as changed by the other view set. A swap file of 24 GB was added to
the machine's 47 GB, since two detailed routers side by side had run out of memory before (runs T12
and T14); none of it was used.

Partition, run P12
------------------

Every stage repeated run P11's figures exactly: 63,527 synthesized cells; setup -1.6 ps and hold
+4.1 ps after placement; core_clk 300.9 to 395.3 ps after the tree; 0 overflows and setup +0.3 ps,
hold +6.0 ps after global routing; 17,158, 2,153, 1,494, 37, 3, 2, 2 and 0 routing violations; the
ECO's 19 slew violations, 2 setup and 199 hold endpoints (201 hold buffers) and its routing 6,834,
340, 173, 7, 2, 2 and 0; setup +76.3 ps at SS and hold +0.7 ps at FF on the extracted wires.

.. list-table:: Stages, run P12 (seven threads from detailed routing, beside the top)
   :header-rows: 1

   * - Stage
     - Time (s)
     - P11 (s)
   * - synthesis, floorplan, grid, global placement, placement
     - 60, 8, 41, 252, 48
     - 45, 7, 32, 194, 43
   * - clock tree, global routing
     - 336, 747
     - 294, 632
   * - detailed routing
     - 5,827
     - 3,611
   * - extraction, ECO
     - 23, 3,777
     - 22, 3,172
   * - finishing, GDS, picture
     - 62, 11, 8
     - 55, 8, n/r

Detailed routing took 62% longer than in P11, with seven threads against eight and the top's
router on the other eight cores.

Sign-off, ``signoff run signoff/pcs_partition.toml -j 6 --record`` on the final database, beside the
top's first ECO (28 minutes)::

    SIGNOFF PASS pcs_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 31 recorded figures equal run P11's, so ``runs/signoff.csv`` is unchanged: setup +3.5 ps at SS,
hold +18.4, +8.5 and +3.2 ps at SS, TT and FF, power 79.8 mW, 406,020 um of wire, 2.778 blocks per
core cycle on the bench.

Top, run T15
------------

The top's placement, tree, global routing, detailed routing and first ECO repeated run T10's
figures: die 1,223.9 x 180.1 um, setup +87.6 ps after placement, core_clk registers at a mean of
780.2 ps after the tree, core_clk setup +1.8 ps and hold +4.4 ps after global routing, and the same
routing violations at every iteration (16,662, 4,285, 4,464, 1,426, 781 ... 0 at the 39th). Its first
ECO made run T10's edits (397 slew violations with 433 buffers, 30 setup endpoints with 37 swaps, 47
hold buffers), since both read the partition's global-route views.

.. list-table:: Stages, run T15 (eight threads)
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result (flow's own report)
   * - floorplan, grid, global placement, placement
     - 24, 68, 45, 36
     - as run T10
   * - clock tree and shift repair
     - 204, 71
     - as run T10
   * - global routing
     - 1,116
     - as run T10
   * - detailed routing
     - 5,292
     - 0 violations at the 39th iteration, 339,695 um, peak 17.9 GB
   * - first ECO (every net routed again)
     - 4,913
     - 0 violations at the 41st iteration, 339,948 um, peak 26.3 GB; 119 overflows in its global route
   * - second ECO (every wire again from the guides)
     - 4,844
     - 0 violations at the 53rd iteration, 340,827 um, peak 24.4 GB
   * - threshold swaps, finishing, GDS, picture
     - 48, 48, 16, 6
     - 4 swaps; setup +11.5 ps and hold +20.6 ps at SS on the extracted wires

The second ECO, on the partition's final views, found 134 slew violations (139 buffers in 120
nets, 21 resized), 14 setup endpoints (11 swaps) and 52 hold endpoints (52 buffers); its shift
pass 19 setup endpoints (19 swaps) and 1 hold endpoint. Its routing went 16,267, 4,487, 4,434,
1,293, 690, then under 40 from the 15th iteration, 1 from the 33rd to the 51st, 4 at the 52nd and 0
at the 53rd.

The finishing report is timed on the extracted wires from this run on. Before, the stage extracted
and wrote the SPEF but never read it back, so its report timed the final databases without their
wires: the top's core_clk registers came out at 477 to 532 ps at SS, against 732 to 831 ps with
the SPEF, and 3 hold misses of up to -25.7 ps that the wires remove (+20.6 ps with them). Figures of
earlier records that name the finishing report ("on the extracted wires") carry that fault; the
ECO stages and sign-off read their SPEF and are not affected. Run P12's report, with the SPEF read,
gives setup +3.5 ps and hold +18.4 ps at SS, equal to sign-off's.

First sign-off and the east gate
--------------------------------

The first version of the swap stage (commit 5d4600b) found no hold endpoint under 5 ps in either
mode and moved one slew driver (``wire28433``, BUFx2 from LVT to SLVT). The full sign-off of that
database (twelve jobs, stopped after 29 of its checks to start the second one) had these misses::

    OPEN  slack       hold/shift/TT: -9.9e-05 ns, g_column[7].u_station.east_data[20]/QN to
                      bus_response_data[69]/SI; hold/shift/FF: -0.002698 ns, the same path
    OPEN  electrical  slew/func/SS and shift/SS: 1 pins over; worst place15108/A 0.1155 ns
    OPEN  mutants     80 % (at least 85), 24 of 30 caught

and passed, among others, equiv, parasitics, corners, crossings, bench, gatesim (20 of 20),
power, coverage, routing, clocks, constrained, sdc, IR and LVS. The hold miss is run T13b's
endpoint. In the flow's shift analysis the path did not exist (``No paths found``): the launch
register's clock pin had no arrival. The last station's east clock gate has its enable tied low, and
OpenROAD's timer stops the gate's clock whatever its test enable (``CLK GCLK constant`` in
``report_disabled_edges``), and as well with the enable held at 1, as the shift constraints hold it
and as the ECO's shift pass does. Its 32 registers were never timed in shift by the flow. Sign-off's
timer times them. The swap stage now takes the enable off its tie for its shift pass: the launch
clock then arrives at 772.4 ps, the flow finds the same -2.7 ps, and three flop swaps mend it and two
more endpoints::

    vt eco: east gate clock at g_column[7].u_station.east_data[20]/CLK: 772.357788 ps
    vt eco shift: 3 hold endpoints under 5.0 ps, deficit 16.9 ps
      bus_response_data[69]/SI: -2.7 ps, 1 cells on its path
        g_column[7].u_station.east_data[20] SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R: -2.7 to 5.6 ps
    vt eco shift: 3 of 3 hold endpoints at or over 5.0 ps, deficit 0.0 ps

The ECO's shift pass keeps the held enable (changing it would rebuild both ECO stages); the swap
stage covers those registers after it. The slew pin stays over: its driver's move to SLVT took it only
to 115.5 ps, since the pin ends an 82 um wire from a BUFx2 that the second ECO placed on its
placement estimate, and a larger driver needs new wires.

Sign-off of run T15
-------------------

``make THREADS=8 final-top -o build/dispur_pcs/5_cts.odb -o build/pcs_partition/6_final.odb`` then
ran the swap stage of commit b67baa6 and the finishing stage again (the partition's database kept,
since only its report changed; the top's database written by the fixed finishing stage has the same
md5 as before the fix). The full sign-off, ``signoff run signoff/dispur_pcs.toml -j 12 --record``
(40 minutes, beside the scan and metrics checks)::

    SIGNOFF FAIL dispur_pcs (not signed off): 26 passed; failed: slack; open: mutants, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

    FAIL  slack       fail pending/*: nothing fails under the pending row dispur_pcs:slack: remove the row
    OPEN  electrical  slew/func/SS and slew/shift/SS: 1 pins over; worst place15108/A 0.1155 ns (at most 0.11)
    OPEN  mutants     80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  drc         3 of 3 items passed (deck on 468 of the die's 2337 windows)

Every timing item passed; the slack row of the pending list was then removed, and
``--only slack,electrical`` on the same files gave ``PASS slack 36 of 36 items passed`` and the
electrical row open. The run's 31 figures for the top are the first in ``runs/signoff.csv``.

.. list-table:: Run T15, sign-off figures
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func
     - +11.5 ps
     - +151.0 ps
     - +191.1 ps
   * - hold, func
     - +20.6 ps
     - +11.8 ps
     - +0.5 ps (``ing_data[781]`` to ``g_column[2].u_retime.slot_data[253]/D``)
   * - setup, shift
     - +144.3 ps
     - +286.4 ps
     - +363.6 ps
   * - hold, shift
     - +12.5 ps
     - +9.5 ps
     - +1.0 ps
   * - slew
     - 115.5 ps, 1 pin
     - 93.6 ps
     - 83.1 ps

Also: clock pin slew 57.8 ps at TT (at most 60), port skew 37.4 ps for core_clk at SS (at most
44.4), IR drop 1.48% on VDD and 1.67% on VSS, 653.2 mW on the workload at TT, 0 router
violations, 340,827 um of wire (1,254 um on M7), LVS, gatesim 20 of 20, coverage 98.5% of lines and
97.4% of branches, equiv, crossings, levels, goals.

Against run T13b: the hold miss at FF in func (-0.4 ps) and the shift misses (-4.2 ps) are gone,
setup is +11.5 ps against +5.4 ps, and one slew pin is left (115.5 ps) against two (138.2 and
111.6 ps). The FF hold margins (+0.5 and +1.0 ps) are thin: the swap stage put every functional endpoint at
5.2 ps or more at FF, and sign-off's timing of the ingress endpoint is about 5 ps below that.

Own checks on the final databases: ``make check-scan-top`` (52 chains shift) and
``check-scan-partition`` (6 chains) pass; ``check-metrics-partition`` passes (as in P11);
``check-metrics-top`` fails on the hold-buffer share as before (5,170 cells, 12.41% of the top's
own cell area, limit under 8%), with SLVT 3.26%, aspect 6.80:1, channels 2.16 um, utilization
57.40% in each partition, and a B0 forecast of 131 changes (0.42%: 98 hold endpoints under 5 ps at
FF and 33 nets over 85 ps at SS). The metrics check read the partition's placed views until this
run, which at the routed top gave 6,851 hold endpoints under 5 ps; it now reads the final views, as
sign-off does. The simulation checks (four-state, latency, the scan self-test, both mutant proofs
and their self-tests) pass. ``make check-flat-timing`` (38 minutes in run T13) was not run on these
databases. ``make handoff`` wrote the A0 views of both levels (GDS, LEF, Liberty per corner,
netlists, SPEF, constraints) under ``build/handoff/A0``.

Layout: ``runs/img/dispur_pcs_route.png`` (run T15's final database).
