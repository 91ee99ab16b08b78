T16: a resize stage for the last slew pin, and reproducible GDS
================================================================

Run T15's sign-off left one pin over the slew limit, ``place15108/A`` at 115.5 ps at SS (at most
110), at the end of an 82 um wire from ``wire28433``, a BUFx2 that the second ECO had placed on its
placement estimate. The swap stage had taken that driver from LVT to SLVT and could go no further.

The flow saw the same figure. A session set up as the swap stage's (SS and FF loaded, the second
ECO's SPEF read for each) and one set up as sign-off's (SS alone) both gave 114.1 ps rising and
115.5 ps as the worst at that pin, and the flow's SPEF and sign-off's gave the net the same 28
segments and 3,028.4 ohm. The stage's 105 ps limit was therefore right and only a stronger driver
could bring the pin down. With the extracted wire kept, the driver's candidates read:

.. list-table:: Slew at ``place15108/A`` at SS on run T15's wires, by driver
   :header-rows: 1

   * - Driver
     - SLVT
     - LVT
   * - BUFx2
     - 115.5 ps
     - 128.2 ps
   * - BUFx3
     - 93.9 ps
     - 101.6 ps
   * - BUFx4
     - 86.1 ps
     - 91.8 ps
   * - BUFx5
     - 79.8 ps
     - 84.4 ps
   * - BUFx6f
     - 75.3 ps
     - 78.8 ps

Flow change
-----------

Commit 17858f7 adds a resize stage (``make resize-top``, ``flow/resize_eco.tcl``) between the
second ECO and the threshold swaps. The driver of each pin over 105 ps at SS takes the weakest
master of its function and threshold that brings its loads to 80 ps, with at least 5 ps of hold
through it. Only that cell is free in legalization, and only its nets and the nets over it on M1 and
M2 are routed again, from an incremental global route. The swap stage then reads the resize
stage's extraction.

The first attempt stopped in the router's first iteration::

    [ERROR DRT-1231] Pin bus_request_address\[15\]/SE does not have access point

This is the pin that stopped run T13's incremental second ECO. The register stands at x = 924 um,
326 um from the resized cell, and neither it nor its neighbours had changed. Its scan-enable net
(``net21858``) is now routed again with the touched nets, and the second attempt routed clean.

Build
-----

Commands (eight threads, from run T15's databases)::

    make THREADS=8 resize-top -o build/dispur_pcs/5_cts.odb
    make THREADS=8 final-top -o build/dispur_pcs/5_cts.odb

.. list-table:: Stages, run T16
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result (flow's own report)
   * - resize
     - 764
     - ``wire28433`` BUFx2 LVT to BUFx6f LVT, 128.2 to 78.8 ps on the old wires; 0 displacement;
       8 nets routed again; router 11, 2, 1 ... 0 violations at the 19th iteration (10 minutes),
       340,826 um, peak 11.2 GB
   * - extraction, threshold swaps
     - 20, 50
     - no pin over 105 ps; no functional hold endpoint under 5 ps; 3 shift swaps (the east
       registers of run T15)
   * - finishing, GDS, picture
     - 52, 16, 6
     - setup +11.5 ps and hold +20.6 ps at SS on the extracted wires, as in run T15

The swap stage made run T15's three shift swaps and no slew swap, so ``wire28433`` stays at LVT.

Reproducible GDS
----------------

``make final-top`` also ran the partition's finishing stage again, since its hash still held the
finishing script from before commit b67baa6 (run T15 had kept the partition's database with
``-o``). The database came out byte for byte as before (md5 d1ad1797), but KLayout writes the date
into the GDS header, so the partition's GDS changed and the top's sign-off failed ``levels``::

    FAIL  levels       0 of 1 items passed, 0 s
            fail pcs_partition: no run of its own has judged this GDS; see 'signoff help levels'

That run also recorded the top's power as 14.9 mW, its own cells only, without the partitions'.
``flow/gds.py`` now writes no dates (``gds2_write_timestamps`` off): the same layout written twice
gave the same md5. Both finishing stages were run again with it and both levels signed off again on
the new GDS.

Sign-off
--------

Partition, run P12b, ``signoff run signoff/pcs_partition.toml -j 6 --record`` on the same database
with the new GDS::

    SIGNOFF PASS pcs_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal run P12's (setup +3.5 ps, hold +3.2 ps, 79.8 mW, 406,020 um).

The top's first sign-off on the new GDS, ``signoff run signoff/dispur_pcs.toml -j 9 --record``,
ran beside the partition's and again failed ``levels``, with 14.9 mW of power: its levels and power
checks had read the partition's run before that run had ended. Its other 27 checks passed. The
top was then signed off again on its own, ``signoff run signoff/dispur_pcs.toml -j 14 --record``
(41 minutes)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    OPEN  mutants      1 of 2 items passed
    PASS  drc          3 of 3 items passed, 2364 s
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN dispur_pcs (not signed off): 28 passed; open: mutants; not applicable: frozen,
    antenna, rebuilt, faults, record

The slew row of the pending list was removed before these runs. The mutant score is 24 of 30 (bar
26) with 19 of 20 in control, the same draw and survivors as in run T15. The 31 figures of this
run replace run T15's in ``runs/signoff.csv``: 653.2 mW (each partition counted with the 79.78 mW of
its own run), 340,826 um of wire and 4,249.6 um2 of cell area changed, the rest is equal.

.. list-table:: Run T16, sign-off figures
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func
     - +11.5 ps
     - +188.2 ps
     - +257.5 ps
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
   * - worst slew
     - 97.5 ps (``place14790/A``)
     - 85.6 ps
     - 81.7 ps

Also: clock pin slew 57.8 ps at TT (at most 60), core_clk port skew 37.4 ps at SS (at most 44.4),
IR drop 1.48% on VDD and 1.67% on VSS, 653.2 mW on the workload at TT, LVS, gatesim 20 of 20,
coverage, equiv, crossings, routing, levels and goals, all as in run T15. The DRC deck ran on 468
of the die's 2,337 windows with no judged marker.

Own checks
----------

``make check-metrics-top`` on the final database fails on the hold-buffer share as before (5,170
cells, 527.3 um2, 12.41% of the top's own cell area, limit under 8%) and passes the SLVT share
(3.26%), utilization (57.40% in each partition), aspect (6.80:1) and channels (2.16 um). Its B0
forecast is 130 changes (0.42%): 98 hold endpoints under 5 ps at FF and 32 nets over 85 ps at SS.
``make check-scan-top`` passes (52 chains shifted).

``make check-flat-timing`` ran on run T16's sign-off netlist and parasitics (34 minutes, beside the
sign-off), its first run since run T13, and fails as there::

    func  SS  setup  -15.9 ps, 5 endpoints (cfg_mode[55] to u_part1/g_slice[3].u_slice.lane_owner[11])
              hold    -3.9 ps, 44 endpoints (ing_data[781] to g_column[2].u_retime.slot_data[253])
    shift SS  hold  -418.5 ps, 51 endpoints (core_rst_n to the ing_credit outputs)
    func  FF  hold   -15.7 ps, 555 endpoints (ing_data[781] to g_column[2].u_retime.slot_data[253])
    shift FF  hold  -285.1 ps, 394 endpoints

The three findings are run T13's. The setup path runs from a top configuration register, clocked
at 795.0 ps, through two hold cells inside ``u_part1`` (125.2 and 81.8 ps at SS) to a register
clocked at 654.1 ps; the top's sign-off reads the partition's part from its timing view, without
the 5% late derate on those cells. The ingress hold paths are timed flat from a reference register
whose clock arrives at 411.9 ps at FF, where the top's sign-off, without the partitions' registers,
meets the same path by 0.5 ps. The shift reset path to ``ing_credit`` is the one of runs T10 and
T13. None of them is answered by this run. The same run on run T15's files, stopped after three of
its sessions when run T16's sign-off replaced them, gave the same figures in those three.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T15
     - T16
   * - pins over 110 ps at SS (sign-off)
     - 1 (115.5 ps)
     - 0
   * - setup at SS, hold at FF (func, sign-off)
     - +11.5, +0.5 ps
     - +11.5, +0.5 ps
   * - B0 forecast
     - 131 changes (98 endpoints, 33 nets)
     - 130 changes (98 endpoints, 32 nets)
   * - sign-off verdict
     - FAIL (stale pending row); open: electrical, mutants
     - OPEN; open: mutants

``make handoff`` wrote the A0 views of both levels under ``build/handoff/A0``; it wrote the
partition's timing views again (the SPEF's date had changed), and they came out byte for byte as
the ones that both sign-off runs read. Not run on this database: the simulation checks of
``make check-sim`` other than the scan shift (RTL unchanged since run T15, where they passed).

Layout: ``runs/img/dispur_pcs_route.png`` (run T16's final database; the resize moved no cell and
the picture is run T15's at this scale).
