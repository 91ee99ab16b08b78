P21 and T23: the partition's post-ECO stages, and the top's ECOs
================================================================

Run P21 is P20's routed ECO database (``5_3_eco.odb``) taken through the stages that the top
already had after its ECOs, on seven threads beside the top's first ECO on eight:

- ``5_3_eco.spef``: extraction of the ECO's database (23 s).
- ``5_4_resize`` (``flow/resize_eco.tcl``): drivers of pins over 105 ps at SS are upsized, and
  only their nets are routed again (2,634 s).
- ``5_4_clock`` (``flow/clock_slew_eco.tcl``, register and macro clock pins only): threshold
  swaps of clock drivers for clock pins over 55 ps at SS, and for port registers more than 4.5%
  of the period from their mean arrival at SS (35 s).
- ``5_5_vt`` (``flow/vt_eco.tcl``): threshold swaps for hold and slew (71 s).
- finishing from ``5_5_vt`` (69 s, GDS 8 s) and the final views, one corner a session (44, 40 and
  42 s).

Cause of P20's misses
---------------------

On P20's final database with sign-off's SS extraction, the setup miss and the slew miss are one
net. The path from ``cfg_mode[7]`` runs through ``hold27236``, an HB4xp67 at RVT 31 um from its only
load::

    cfg_mode[7] (in)                            2.8  551.9
    wire11208/Y (BUFx6f_ASAP7_75t_L)           24.7  576.6
    hold27236/Y (HB4xp67_ASAP7_75t_R)  slew 112.3  164.3  753.3
    place17993/Y (BUFx2_ASAP7_75t_L)           58.4  815.6
    ...
    g_slice[3].u_slice.lane_owner[45]/D                 1155.9   slack -5.5

The hold path through the same cell had 86.2 ps of slack at FF. Each candidate in place of
``hold27236``, on the same database and extraction (flow's timer, SS and FF loaded):

.. list-table::
   :header-rows: 1

   * - Cell
     - place17993/A at SS
     - setup through it
     - hold through it at FF
   * - HB4xp67 RVT (P20)
     - 140.3 ps
     - -5.5 ps
     - 86.2 ps
   * - HB4xp67 LVT
     - 114.6 ps
     - 37.4 ps
     - 73.8 ps
   * - HB4xp67 SLVT
     - 99.1 ps
     - 62.3 ps
     - 65.9 ps
   * - BUFx2 RVT
     - 50.0 ps
     - 115.2 ps
     - 35.6 ps

An HB4xp67 at any threshold stays over B0's 85 ps. The resize stage now offers a hold cell its
faster thresholds and then buffers at its threshold, and takes the first that meets 80 ps while
hold through the driver keeps 5 ps and setup 15 ps. It chose BUFx2 at RVT.

The port skew miss is ``g_slice[2].u_slice.u_merge.g_state[2].partial[27]``, the last register of
scan chain 2 and a port register through ``scan_out[2]``. It sits with seven other merge registers
on one leaf (``clkbuf_3_6__f_...state_clock``, BUFx16f at LVT). The leaf at RVT brings its sinks
7.3 ps later at SS, with their clock pins at 15.2 to 15.6 ps. The clock stage makes that swap.

The resize stage's first attempt routed only the ten touched nets and stopped after the router's
first iteration, with 1,257 spacing violations on M1 and M2 that did not fall (it was stopped). The
partition's first ECO routes the clock nets with a non-default rule again whenever it routes
anything (run P9), for the same reason, and the resize stage now does too: 447 nets, 0 violations
after the fourth iteration.

Stage results::

    resize eco: 1 drivers of pins over 105.0 ps of slew at SS
      hold27236 HB4xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_R: 140.3 to 50.0 ps
    clock slew eco: core_clk, 942 port registers, mean arrival 327.9 ps at SS, target 40.0 ps
      clkbuf_3_6__f_g_slice[2].u_slice.u_merge.g_state[2].state_clock BUFx16f_ASAP7_75t_L to
      BUFx16f_ASAP7_75t_R: g_slice[2].u_slice.u_merge.g_state[2].partial[27]/CLK 273.5 to 280.8 ps
    vt eco func: 11 of 13 hold endpoints at or over 5.0 ps, deficit 0.0 ps
    core_clk     setup WNS      20.3 ps  (finishing report, SS)
    core_clk     hold  WNS      17.7 ps  (SS)

The clock stage's own estimate of the port registers' spread (47.2 ps after the swap) is larger
than sign-off's: its set of port registers and its mean differ (942 registers and 327.9 ps against
sign-off's 941 and 319.8 ps), and it reports the register as still over its 40 ps target.
Sign-off's figure is the one that counts.

Sign-off of P21
---------------

``signoff run signoff/pcs_partition.toml -j 7 --record`` (about 1,200 s)::

    PASS  electrical   13 of 13 items passed   (slew at SS worst hold22308/A 91.4 ps)
    PASS  slack        42 of 42 items passed   (setup +22.4 ps at SS, hold +5.0 ps at FF)
    PASS  clocks       16 of 16 items passed   (port skew 39.1 ps, at most 44.4; partial[27] at
                                                280.7 ps, mean 319.8 ps)
    PASS  drc, lvs, equiv, ir (0.50% VDD), gatesim, bench, coverage, mutants
    SIGNOFF PASS pcs_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

The run wrote its 31 figures to ``runs/signoff.csv``, which had held P16's. The exception count
(1,464 excepted endpoints against P16's 1,400) comes with the drain's two crossings per lane.

Own checks on P21: ``make check-clock-slew-partition`` passes (14,815 clock pins, worst 45.3 ps at
SS at ``g_slice[3].u_slice.u_residue.g_read[1].u_ram.u_macro/wclk``, on sign-off's SS
extraction); ``make check-metrics-partition`` passes (SLVT 1.19%, hold cells 4.64% of cell area,
utilization 57.59%) and forecasts B0 at 3 hold endpoints under 5 ps at FF and 2 nets over 85 ps at
SS.

.. image:: img/pcs_partition_p21_final.png
   :alt: pcs_partition after P21's finishing

Partition B0, run P22
---------------------

``make b0-partition`` on P21's final database (the B0 ECO ``eco/pcs_partition_b0.tcl``, B0
constraints: 85 ps of signal transition, 10 ps of hold uncertainty). The ECO swapped thresholds
only::

    b0 eco A0 database: setup 22.2 ps, hold -0.1 ps, 3 hold endpoints under 0, 5 signal pins over 85 ps
    b0 eco: 9 drivers of signal pins over 83.0 ps at SS
    b0 eco func: 82 hold endpoints under 1.0 ps, deficit 29.5 ps
    b0 eco after threshold swaps: setup 22.2 ps, hold 0.5 ps, 0 hold endpoints under 0, 0 signal pins over 85 ps
    b0 changes: added, resized and swapped 85 of 80106 cells, 0.11%, cap 4% (3204)
    b0 changes: moved 0, 0.00%, cap 2% (1602)

The first attempt's sign-off failed slew at SS on one net: a hold swap had taken
``g_slice[0].u_slice.lane_owner[32]`` from LVT to RVT, and its QN drove five loads at 90.9 ps
against 85. A hold swap now stands only where the worst transition on the cell's output net stays
at 83 ps or under what it was (``flow/b0_repair.tcl``); the second attempt made 85 swaps where the
first made 86. The same sign-off also failed ``crossings``: the B0 configuration lacked the drain
toggle and its answer, which the A0 configuration lists since the drain RTL; both now list them.

Sign-off of P22 (``signoff run signoff/pcs_partition_b0.toml -j 7 --record``, about 1,530 s)::

    PASS  electrical   13 of 13 items passed   (slew at SS worst _105873_/A1 82.97 ps, at most 85)
    PASS  slack        42 of 42 items passed   (setup +22.7 ps at SS; hold +0.52 ps at FF with
                                                10 ps of uncertainty, cfg_lane_map[13] to
                                                g_slice[0].u_slice.lane_owner[32]/D)
    PASS  frozen       4 of 4 items passed     (clock tree, pins, pin order, outline: 0 changes)
    PASS  goals        5 of 5 items passed     (85 cells changed, 0 moved)
    SIGNOFF PASS pcs_partition_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks: ``make b0-check-clock-slew-partition`` passes (worst clock pin 45.3 ps at SS, as in
A0, since the tree is frozen); ``make b0-check-metrics-partition`` passes (SLVT 1.19%, hold cells
4.64%) with no hold endpoint under 0 and no net over 85 ps left.

Top, run T23: the ECOs
----------------------

The first ECO ran on T23's routed database and its extraction, with the partition's global-route
views, on eight threads: 11,202 s. Its repairs at SS and FF (387 buffers and 102 resized cells
for slew, 63 cells resized for setup, 214 hold buffers; the shift pass added nothing) left setup at
-9.1 ps on ``u_part0/ing_port[2]`` and hold at +6.1 ps. It then routed every net again (30,746
wires removed, 755 new or resized cells); the router held 4 violations from its 44th iteration, and
the mending round (4 cells moved 2 um, 423 nets routed again) ended with 5.

The second ECO (``5_4_eco``) reads the first one's extraction and the partition's final views
(P21). Its repairs resized 72 cells for setup and added 19 hold buffers in shift, and left setup at
-4.4 ps at SS and hold at +6.3 ps. Timed alone at SS on the first ECO's extraction (its
constraints read after the wires, as sign-off reads them), the endpoints under 0 are::

    u_part1/ing_port[2]        -4.4 ps   g_column[1].u_retime.slot_port[2] (SDFHx1, LVT)
                                         -> INVx1 (SLVT) -> BUFx3 (SLVT) -> u_part1/ing_port[2]
    u_part0/ing_port[2]        -3.8 ps
    bus_response_data[129]/D   -1.5 ps
    u_part1/cfg_mode[0]        -0.5 ps

No stage after the second ECO repaired setup, so these would reach sign-off. The threshold stage
(``flow/vt_eco.tcl``) now first takes the cells of each path under 3 ps to a faster threshold,
launch register included, where the endpoint gains and hold through the cell and at its inputs
keeps 5 ps (or what it had). On P21 it found no endpoint under 3 ps and rebuilt the partition's
stage byte for byte, so P21's sign-off stands for the present flow.

The same timing with only SS loaded and the constraints read before the wires gave the ingress
registers of ``g_column[6]`` at -36.6 ps: the constraints' reference register for the ingress
budgets (``at_mean_arrival``) is chosen when they are read, and without wires another register is
nearest the mean. With the wires read first the same paths read +3.7 ps, and with SS and FF loaded
both orders give the figures above. The repair stages load both corners; the finishing report
(``flow/finish.tcl``) times SS alone with the constraints read before its extraction, so its
ingress figures at the top can differ from sign-off's. That report was not changed.

The top's mutant draw, tried again
----------------------------------

On the present RTL with signoff 1.6d, ``signoff run signoff/dispur_pcs.toml --only
lock,design,mutants -j 6 --out build/signoff_top_mutants`` (863 s) gives what the pending row
states: 24 of 30 caught, one other mutant proved equivalent, the same six survivors, SIGNOFF PARTIAL
with mutants open on its ``tool:`` row.

Both of the top's mending rounds (first and second ECO) wrote their global router's congestion
report into the working folder under a corrupt name (once ``-drc_report_iter_step``, once a name of
binary bytes) instead of ``reports/5_3_eco_drc_mend1_congestion.rpt``; the files were moved out of
the tree. The cause was not looked into.

The finishing stage now reads its extraction before the constraints (``flow/finish.tcl``), since
the constraints choose the port budgets' reference register when they are read. P21 and P22 were
finished again with it: their databases, netlists, GDS and timing views are byte for byte those
that signed off; their SPEF files differ (the file carries its date; the rest was not compared).
P21's finishing report now gives setup +22.4 ps at SS, sign-off's figure, where it gave +20.3 ps.

Top, run T23: the last stages and a sign-off without DRC
--------------------------------------------------------

The second ECO took 9,819 s; its router held 7 violations from about the 30th iteration, and the
mending round (12 cells moved 2 um, 290 nets routed again) left 4. The resize stage (898 s) upsized
two drivers (``wire29069`` BUFx2 to BUFx8, 145.3 to 76.2 ps; the AHB tree's first buffer BUFx12 to
BUFx24) and routed 31 nets again, ending with 0 violations, so the second ECO's four were cleared.

The clock stage's first run counted the partitions' clock pins as port registers, which took the
mean to 668.9 ps and moved leaves of retiming registers. Macros are now left out (2,178 port
registers, mean 671.6 ps at SS, against sign-off's 2,176 and 674.2 ps); the partition's stage
rebuilt byte for byte. The second run made 15 swaps: 8 for clock slew (trunk, tap and split
buffers to SLVT) and 7 leaves of retiming registers more than 40 ps late, which a threshold alone
could not bring within the target (left at up to 50.1 ps in the stage's own measure). Six pins of
the tree's own buffers stay over 60 ps at SS in the flow's extraction (worst
``ahb_hclk_port_buffer/A`` at 163.0 ps, then the AHB tree's first split buffer at 101.7 ps and
four trunk tap buffers at 56.6 to 64.3 ps); no register or macro clock pin is among them.

The threshold stage mended the second ECO's setup misses with three flip-flops to SLVT
(``g_column[0].u_retime.slot_port[2]``, ``g_column[1].u_retime.slot_port[2]`` and
``cfg_mode[56]``; worst setup -0.7 to +5.9 ps on the flow's extraction) and one hold endpoint.
Finishing: core_clk setup +5.9 ps and hold +20.5 ps at SS, 98,259 cells with fill.

Sign-off without DRC and mutants (``signoff run signoff/dispur_pcs.toml --only`` every other
check, ``-j 8 --out build/signoff_top_nodrc``, 752 s)::

    PASS  slack        36 of 36 items passed   (setup +5.9 ps at SS in func, cfg_mode[32] to
                                                u_part3/cfg_mode[0]; +126.6 ps in shift; hold
                                                +5.7 ps at FF in both modes)
    PASS  ir           (1.49% VDD, 1.67% VSS)    PASS  lvs, equiv, gatesim, bench, coverage, crossings
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.0476 ns (at most 0.044444),
              g_column[0].u_retime.slot_data[133]/CLK at 0.7218, mean 0.6742; 8 of 2176 port registers over
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst ahb_hclk_port_buffer/A 0.163 ns (at most 0.11)
            (the same pin at TT 141.4 ps and FF 131.6 ps, and in shift)
    SIGNOFF FAIL dispur_pcs (not signed off): 25 passed; failed: clocks, electrical; not run:
      mutants, frozen, antenna, drc, rebuilt, faults, record

Clock pin slew at TT 33.8 ps, clock skew 130.7 ps, 32,217 cells, 4,364.2 um2, 655.2 mW.

DRC on its own, beside it (``--only drc -j 6 --out build/signoff_top_drc``, 3,679 s)::

    PASS  drc          3 of 3 items passed, 3679 s
            note: the deck ran on 468 of the die's 2337 windows; --seed draws others

Causes of the two misses, read from the database and the stage logs; neither is mended yet:

- Port skew: column 0's retiming registers hang on split buffers of the leaf nets
  (``clknet_leaf_13_core_clk_column_0_split_0_buffer`` and ``_split_1_buffer``, BUFx8), which
  the tree stage added to hold the 60 ps clock-pin limit at SS (``flow/top_clock.tcl``), and
  arrive about 48 ps after the mean. That suggests the split's extra buffer stage is not balanced
  against the other leaves; this was not confirmed. A faster threshold on those buffers gave 5 ps.
- The AHB clock port is on the die's west edge at (0, 84.8) um, beside partition 0, and the buffer
  that the tree stage puts at the port was legalized into the north strip at (83.8, 172.0) um, about
  170 um of wire from the port, which the port's BUFx4 driver model takes to 163 ps at SS.

The port buffer already stood at (83.8, 172.0) um in the tree stage's database (``5_cts.odb``),
although ``flow/top_clock.tcl`` creates it at the port and the west margin beside ``u_part0``
(x from 0.5 to 14.3 um, the partition from 2.5 to 169.1 um in y) has rows; what moved it was not
found.

Both need a routed change of the top's clock cells (a buffer beside the port's nearest legal
site; the late registers' split buffers resized or bypassed), or a tree stage that places and
balances them, which means the top's tree, routing and two ECOs again.
