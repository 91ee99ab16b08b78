T21, P19 and T22: the top's clock slew stage, the B0 top ECO and both revisions' hand-off
========================================================================================

The build folder of runs P16, P17 and T19 survived, so these runs start from T19's routed top
(``5_4_resize.odb`` and its extraction) and from P16's and P17's partition databases. Flow changes,
commit 5dd7e22 and ca46c04:

- ``flow/clock_slew_eco.tcl``, a new top stage between the resize stage and the threshold stage
  (``make clock-top``, database ``5_4_clock.odb``). It times the top at TT, the corner at which
  sign-off judges the clock nets, on the resize stage's extracted wires, and moves the driver of each
  clock pin over 59 ps to a faster threshold of the same cell. No wire moves, so the threshold stage
  reads the same extraction (``ECO_SPEF``) and repairs hold with the new clock.
- The B0 ECOs route with the A0 ECOs' cap of 45 router iterations at the top and one mending round
  (``flow/drc_mend.tcl``), instead of an uncapped router.
- After the top's B0 ECO, ``mk/b0.mk`` runs the A0 top's last stages on the B0 database: extraction,
  the resize stage (pins over 83 ps at SS upsized to 75 ps, only their nets routed again) and the
  threshold stage (slew over 83 ps and hold under 2 ps at FF, swaps only), each with the B0
  constraints.

Top A0, run T21: the clock slew stage
-------------------------------------

Run T19's sign-off failed one clock pin: ``g_column[5].u_station.response_valid_in/CLK`` at
60.848 ps at TT against 60 ps. The stage, tried on T19's threshold-stage database first with the flow's
extraction and then with sign-off's own TT extraction of T19, read 60.8 ps at that pin with both,
so the flow's extraction stands in for sign-off's on this pin. In the flow (T21)::

    clock slew eco: 5622 clock pins, worst 60.8 ps at g_column[5].u_station.response_valid_in/CLK
      clkbuf_leaf_2_core_clk_column_6 BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL: g_column[5].u_station.response_valid_in/CLK 60.8 to 58.4 ps
    clock slew eco: 1 swaps, 0 clock pins over 59.0 ps, 0 over the 60.0 ps limit, worst 58.4 ps at g_column[5].u_station.response_valid_in/CLK

The threshold stage then made 5 swaps, as in T19 (one functional hold endpoint, three of four in
shift), and the finishing report gave the same figures as T19's: setup +12.5 ps and hold
+20.1 ps at SS for core_clk. Stage times: clock slew 18 s, threshold 48 s, finishing 50 s, GDS 18 s,
on eight threads, from::

    make THREADS=8 final-top -o build/dispur_pcs/5_4_resize.odb -o build/dispur_pcs/5_4_resize.spef \
        -o build/pcs_partition/6_final.gds -o build/pcs_partition/6_final.odb -o build/pcs_partition/6_final.spef

The first sign-off of T21 (``signoff run signoff/dispur_pcs.toml -j 7 --record``, 66 minutes beside
the B0 runs) passed every clock item, and failed the clocks check only because the pending row for
the clock slew was still listed (``nothing fails under the pending row dispur_pcs:clocks: remove the
row``). DRC passed (3,976 s). The row was removed, and the sign-off run again from commit ca46c04
(``-j 6 --record``, 69 minutes beside T22's sign-off)::

    PASS  clocks       16 of 16 items passed, 817 s
    OPEN  mutants      1 of 2 items passed, 2142 s
    PASS  drc          3 of 3 items passed, 4110 s
    SIGNOFF OPEN dispur_pcs (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal T19's but for the clock and hold: setup +17.9 ps at SS in ``func`` and +129.0 ps
in ``shift``; hold at FF +4.6 ps in ``func`` (T19 +5.0) and +4.0 ps in ``shift``; clock slew
58.4 ps at TT; clock skew 80.8 ps; port skew 55.2 ps; IR drop 1.665%; 333,384 um of wire; 4,238.6
um2 of cells; 653.2 mW. The mutant draw is T19's (24 of 30, control 19 of 20, the same survivors).
``runs/signoff.csv`` kept T19's rows for the top, since its figures round to the same values.

Column latency on T21's final database with sign-off's extracted wires of each corner
(``scripts/column_latency.tcl``, as in T19's record): core_clk at the retiming registers of each
column, the arrival at the column's partition clock pin and the worst hold slack from the ingress
ports into the column's retiming registers. The latencies equal T19's to 0.1 ps. The ingress hold differs by
0.1 to 0.3 ps at SS and by up to 1.4 ps at FF (column 7: +4.6 ps against T19's +6.0 ps); the
cause was not traced.

.. list-table:: Column latency, run T21 (ps)
   :header-rows: 1

   * - Column
     - SS min / mean / max
     - SS partition pin
     - SS ingress hold
     - FF min / mean / max
     - FF partition pin
     - FF ingress hold
   * - 0
     - 721.1 / 728.8 / 746.1
     - 344.7
     - +62.3
     - 446.5 / 452.3 / 464.2
     - 229.8
     - +13.7
   * - 1
     - 708.4 / 716.3 / 728.5
     - 339.1
     - +65.4
     - 436.5 / 444.7 / 453.4
     - 224.6
     - +16.2
   * - 2
     - 704.9 / 713.9 / 725.5
     - 339.3
     - +72.1
     - 436.1 / 442.5 / 450.5
     - 226.1
     - +20.8
   * - 3
     - 703.7 / 710.6 / 727.1
     - 338.0
     - +74.6
     - 436.0 / 442.6 / 454.5
     - 224.8
     - +19.9
   * - 4
     - 708.1 / 718.7 / 729.5
     - 346.6
     - +68.4
     - 440.1 / 450.4 / 458.1
     - 232.5
     - +12.6
   * - 5
     - 713.2 / 720.1 / 732.0
     - 353.2
     - +66.9
     - 446.1 / 452.7 / 460.7
     - 238.9
     - +10.5
   * - 6
     - 700.1 / 707.7 / 724.0
     - 338.3
     - +78.0
     - 436.0 / 441.9 / 454.6
     - 225.7
     - +22.0
   * - 7
     - 701.4 / 708.2 / 729.4
     - 343.3
     - +49.2
     - 437.4 / 443.6 / 458.0
     - 230.7
     - +4.6
   * - all
     - 700.1 / 715.6 / 746.1
     - n/a
     - n/a
     - 436.0 / 446.4 / 464.2
     - n/a
     - n/a

Partition B0, run P19
---------------------

The change to ``flow/b0_repair.tcl`` is an input of the partition's B0 ECO, so ``make b0-partition``
ran it again on P16's database (four threads, the A0 partition's files kept with ``-o``). Its 124
threshold swaps, with no cell added, resized or moved and no net routed, equal P17's, and its final
database and GDS are byte for byte P17's (sha256 of ``6_final.odb`` 60ca4758..., of ``6_final.gds``
6c61143f..., the files that P17's sign-off names), as are its SS, TT and FF views and abstract.
P17's sign-off (SIGNOFF PASS, 29 passed) therefore stands for P19's files, and was not run again.

Top B0, run T22
---------------

The B0 ECO (``eco/dispur_pcs_b0.tcl``) on T21's final database with P19's views, eight threads, 1,800
seconds:

.. code-block:: text

    b0 eco A0 database, functional: setup 17.9 ps, hold -0.9 ps, 1 hold endpoints under 0, 96 signal pins over 85 ps
    b0 eco: 76 drivers of signal pins over 83.0 ps at SS
    b0 eco func: 19 of 22 hold endpoints at or over 2.0 ps by swaps, deficit 1.8 ps
    b0 eco func: 0 hold endpoints under 2.0 ps after hold repair
    b0 eco shift: 0 hold endpoints under 2.0 ps after hold repair
    b0 eco functional again: setup 17.9 ps, hold 2.1 ps, 0 hold endpoints under 0, 0 signal pins over 85 ps
    b0 eco: 18 new cells or cells on another footprint to place
    b0 eco: 198 nets routed again
    b0 eco: 0 routing violations left

The router went 2,382, 206, 159, 63, 46, 38, 38, 2, 2 and 0 violations, so the cap and the mending
were not reached. (The shift pass's setup figure of -1,641 ps is that of its own timing, with the
scan ports timed at the functional period; sign-off's shift mode runs the scan clock at 10 ns.)

The first sign-off of T22, on the ECO's database with only the finishing stage after it, failed
``electrical``: two pins over 85 ps at SS, ``place16958/A`` at 90.66 ps and ``place16959/Y`` at
85.48 ps. Both are on net16959, one of the 198 nets that the ECO routed again; on T21's final database
the same pin read 71.5 ps, with the flow's extraction and with sign-off's alike. The ECO's slew repair had been computed on A0's
wires. That sign-off was stopped before its DRC, and the three stages above were added to the B0
top (commit ca46c04):

.. code-block:: text

    resize eco: 6 drivers of pins over 83 ps of slew at SS
      place16959 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L: 90.7 to 67.7 ps
      place16426 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L: 83.4 to 61.1 ps
      place12227 BUFx6f_ASAP7_75t_L to BUFx10_ASAP7_75t_L: 83.9 to 69.3 ps
      place14087 BUFx5_ASAP7_75t_SL to BUFx8_ASAP7_75t_SL: 84.1 to 73.9 ps
    resize eco: 71 nets routed again
    vt eco: 1 drivers of pins over 83 ps of slew at SS
      _10610_ OAI21x1_ASAP7_75t_R to OAI21x1_ASAP7_75t_SL
    vt eco: 2 threshold swaps

The resize stage's router went 379, 50, 16, 12, 12 and 0 violations (848 s). Its 71 nets include one
clock leaf net of column 1's lane-map gate, whose wire lay over a resized cell; the net keeps its
driver, sinks and places, which is what the B0 freeze holds. On the final database no pin is over
84 ps at SS with the flow's extraction (a probe of every pin, not committed).

Change counts against T21's final database (``make b0-changes-top``, ``scripts/b0_changes.tcl``):

.. code-block:: text

    b0 changes: A0 holds 100489 instances, 31185 cells, 69296 physical cells, 8 blocks
    b0 changes: added 5, resized 29, threshold swaps 180, moved 12, removed 0
    b0 changes: added, resized and swapped 214 of 31185 cells, 0.69%, cap 4% (1247)
    b0 changes: moved 12, 0.04%, cap 2% (623)
    b0 changes: forecast 38 changes, 0 hold endpoints under 5 ps at FF and 38 nets over 85 ps at SS (run T19)

The forecast from T19's database (38 changes) counted only drivers of nets over 85 ps; the ECO also
swapped cells on 22 hold paths (B0's hold uncertainty is 10 ps against A0's 5) and the drivers it
took under 83 ps, and the extracted wires after its routing needed four resizes more. Finishing
report: setup +12.7 ps and hold +15.1 ps at SS for core_clk under the B0 constraints.

Sign-off of T22 (``signoff run signoff/dispur_pcs_b0.toml -j 7 --record``, commit ca46c04, 69
minutes)::

    PASS  frozen       4 of 4 items passed, 102 s
    PASS  electrical   13 of 13 items passed, 129 s
    PASS  clocks       16 of 16 items passed, 778 s
    FAIL  mutants      1 of 2 items passed, 1670 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 3576 s
    SIGNOFF FAIL dispur_pcs_b0 (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, faults, record

Setup +17.8 ps at SS in ``func`` and +129.3 ps in ``shift``; hold at FF with 10 ps of hold
uncertainty +2.1 ps in both modes; worst signal transition 82.9 ps at SS (``_11017_/A``), clock
58.8 ps at TT; frozen: clock tree, pins, pin order and outline 0 changes; sign-off's own change
figures 5 cells added, 99 resized in its own count (``scripts/b0_changes.tcl`` counts 29 resized and 180
threshold swaps; the two count master changes differently, and this record does not say how the
command counts), 12 moved, ``b0_cells_changed`` 104 against the goal of 1,247; port skew
55.1 ps; clock skew 80.7 ps; IR drop 1.665%; 333,437 um of wire; 4,239.6 um2 of cells; 653.2 mW. The
mutant draw gives the same six survivors and control survivor as A0's; the B0 level had no pending
row for them, so the verdict is FAIL. A row ``dispur_pcs_b0:mutants`` with A0's reason was added,
and the mutants check run alone with it (``signoff run signoff/dispur_pcs_b0.toml --only mutants
--out build/signoff_b0_mutants``, 18 minutes)::

    OPEN  mutants      1 of 2 items passed, 1076 s
    SIGNOFF PARTIAL dispur_pcs_b0 (not signed off): 0 passed; open: mutants; not run: lock, design, ...

The full sign-off was then run again with the row, from commit 988eaf4 (``-j 12 --record``, 58
minutes, DRC 2,658 s)::

    OPEN  mutants      1 of 2 items passed
    PASS  drc          3 of 3 items passed, 2658 s
    SIGNOFF OPEN dispur_pcs_b0 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

Its figures equal the first full run's.

Own checks on T21 and T22 (``make check-metrics-top check-flat-timing check-scan-top`` and ``make
b0-check-metrics-top b0-check-flat-timing b0-check-scan-top``, with the databases kept by ``-o``,
side by side, about 48 minutes):

.. list-table:: Own checks of the top, runs T21 and T22
   :header-rows: 1

   * - Check
     - T21 (A0)
     - T22 (B0 constraints)
   * - flat timing, ``func``, setup SS / FF (ps)
     - +3.5 / +194.0
     - +3.5 / +193.6
   * - flat timing, ``func``, hold SS / FF (ps)
     - +19.4 / +3.2
     - +14.9 / +1.0
   * - flat timing, ``shift``, setup SS / FF (ps)
     - +66.5 / +322.1
     - +66.5 / +322.1
   * - flat timing, ``shift``, hold SS / FF (ps)
     - +22.2 / +6.2
     - +18.1 / +1.2
   * - scan shift
     - pass, 52 chains (206 s)
     - pass, 52 chains (192 s)
   * - SLVT share
     - 3.03% (945 of 31,185 cells), pass
     - 3.17% (988 of 31,190), pass
   * - hold-cell share
     - **12.42%** (5,164 cells, 526.5 of 4,238.6 um2), FAIL, pending
     - **12.43%** (5,169 cells, 527.1 of 4,239.6 um2), FAIL, pending
   * - B0 forecast
     - 39 changes (1 hold endpoint under 5 ps at FF, 38 nets over 85 ps at SS), 0.13%
     - 0 (no hold endpoint under 0 ps at FF, no net over 85 ps)

The B0 flat hold at FF, +1.0 ps in ``func`` and +1.2 ps in ``shift``, is met with about a
picosecond to spare, as is the B0 partition's own sign-off (+0.95 ps with 10 ps in run P17). Which
endpoints carry the flat figures was not read for this record.

Pictures: ``runs/img/dispur_pcs_b0_route.png`` (whole B0 top, outlines) and
``runs/img/dispur_pcs_t22_resize.png`` (north strip of column 1 from x = 160 to 240 um, where
place16959 and place16426 were resized; cells by threshold, partition bodies below).

Hand-off
--------

``make THREADS=4 handoff`` (with the databases kept by ``-o``) wrote ``build/handoff/A0`` from P16
and T21 and ``build/handoff/B0`` from P19 and T22's first database, then, after T22's last stages,
wrote ``build/handoff/B0`` again from T22's final database (the top's B0 views in three sessions of
one corner each). The B0 pin orders of both levels equal A0's (``cmp`` in the rule). The top's
clock latency file gives core_clk at its 4,662 registers (the retiming registers, the register
stations and the AHB block's core-side registers) from 635.4 to 691.7 ps at SS (mean 658.5 ps),
485.6 to 529.4 ps at TT (mean 503.3 ps) and 398.3 to 436.8 ps at FF (mean 413.2 ps), and ahb_hclk at
its 76 registers a mean of 117.5, 91.9 and 77.4 ps.
