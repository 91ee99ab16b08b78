T28 and T29: the partitions' reset budget at the top, and trials of a hold cell stage
=====================================================================================

Runs T26 and T27 left two misses in the top's own checks (run record T24 to T27): flat timing
failed one path in ``shift`` at SS, the core reset into ``u_part0/core_reset_root`` (-10.6 ps at
A0, -37.2 ps at B0), and the hold cells were 13.32% of the top's cell area, past the 12.42% listed
for the previous layout. This record covers the causes, the stages written for them, three trials
of a hold cell stage on T26's clock-stage database (H1 to H3, none of which routed clean), the new
A0 top (T28: T26's clock-stage database through the threshold stage with the reset budget) and its
B0 (T29). Every flow stage ran with eight threads.

Causes, on T26's final database
-------------------------------

Probes in OpenROAD on T26's ``6_final.odb`` with sign-off's FF extraction (not committed):

- 5,701 cells count as hold cells, 5,632 of them HB4xp67 at RVT, the only hold cell that repair
  used. 4,432 of them sit on the 2,176 ingress data, port and valid inputs, and 1,269 on register to
  register paths (275 on ``cfg_lane_map`` to ``cfg_lane_map``, 184 on retiming register to retiming
  register, mostly scan paths).
- The ingress registers on unsplit clock leaves (1,911) arrive at 446.2 ps at FF on average and
  have two hold cells each, with a median hold slack of 28.9 ps (p10 19.9, p90 45.7). The 265 on
  the tree stage's split leaf buffers arrive 18.7 ps later (464.9 ps), and 213 of them have three
  hold cells, with a median slack of 42.8 ps. The split, which holds the clock pins to 60 ps at SS,
  is what added the third cells; the slack over the target is what the repair's single cell size
  leaves.
- The reset: the partition's own part of the shift path, from its ``core_rst_n`` pin to
  ``core_reset_root/D`` at SS, is 149.5 ps alone and 157.0 ps in the flat top. No top stage sees it,
  since the views carry no arc for the reset in shift.

Stages
------

Commit 71cf99d:

- ``5_4_hold`` (``flow/hold_recovery_eco.tcl``) after the clock stage: each hold cell takes the
  shortest HB cell that keeps 8 ps of hold slack through it and its driver, in the functional mode
  and in shift, and its nets are routed again.
- ``flow/partition_reset_path.tcl`` measures the partition's reset paths at SS in shift
  (``make reset-paths-partition``; ``core_rst_n`` 179.7 ps and ``serdes_rst_n`` 128.5 ps including
  setup and uncertainty, equal on P21 and P22), and ``flow/reset_budget.tcl`` holds each partition
  reset pin to the period less that and 20 ps (589.2 ps for ``core_rst_n`` counted in the
  functional mode, 689.2 ps with shift's 100 ps of input delay). The threshold stage swaps the
  path's cells to faster thresholds until the pin meets it, the resize stage refuses a candidate
  that takes a pin over it, and the B0 ECO checks each long-net split in shift.

The resize stage, rerun at both levels with the new script on their unchanged inputs, wrote
byte-identical databases (top ``5_4_resize.odb`` md5 e1aeefc5..., partition 901b17e3...), and so
did the partition's threshold stage (48ed4d63...), where the budget is off. The top's tree stage
and routed ECOs do not carry the budget; they were not run again.

Trial H1: the hold cell stage on the flow's usual analysis
---------------------------------------------------------

The first version of the stage timed hold as the other stages do, both corners loaded and the
constraints read before the extraction. Its first run stopped in detailed routing on DRT-1231
(``cfg_lane_map[636]/SE`` without an access point, iteration 2); with every scan-enable net routed
again the second run shortened 3,770 cells (1,785 to HB1, 1,179 to HB2, 806 to HB3), from 581.5 to
457.3 um2 (10.79%), and routed 16,726 nets to 0 violations (21,021, 3,497, 2,447, 677, 285, 208
and on down; 43 min). The threshold stage then brought ``u_part0/core_rst_n`` from 616.2 to
587.4 ps against 589.2 ps with five swaps on four reset buffers, and reported the worst hold at
4.9 ps.

Its database through the threshold and finishing stages failed sign-off on slack
(``signoff run signoff/dispur_pcs.toml -j 7 --record``)::

    FAIL  slack        34 of 36 items passed, 126 s
            fail hold/func/FF: -0.002051 ns (at least 0), ing_data[133] to g_column[0].u_retime.slot_data[133]/D; 37 of 13324 endpoints miss, by 0.02023 ns in all
            fail hold/shift/FF: -0.003777 ns (at least 0), ing_data[133] to g_column[0].u_retime.slot_data[133]/D; 272 of 13421 endpoints miss, by 0.2464 ns in all

That sign-off and the B0 ECO begun beside it were stopped. The ingress inputs' budgets count from
the register nearest the mean clock arrival, which ``at_mean_arrival`` chooses when the
constraints are read. A probe of the same endpoint on the same database:

.. list-table:: Hold slack of ``g_column[0].u_retime.slot_data[133]/D`` at FF, functional mode
   :header-rows: 1

   * - Session
     - Reference register
     - Slack (ps)
   * - SS and FF, constraints before the extraction (the flow's stages)
     - ``bus_response_data[203]``
     - +5.43
   * - SS and FF, extraction first
     - ``cfg_lane_map[393]``
     - -3.57
   * - FF alone, extraction first (as sign-off)
     - ``g_column[1].u_retime.slot_data[65]``
     - -2.05
   * - sign-off
     - ``g_column[1].u_retime.slot_data[65]``
     - -2.05

In shift, FF alone with the shift constraints read after the extraction gave -1.72 ps
(reference ``g_column[1].u_retime.slot_data[153]``) against sign-off's -3.78 ps (reference
``cfg_lane_map[576]``). The stage now times hold at FF alone with the extraction first, in the
functional constraints as sign-off reads them, and its shift pass keeps that reference.

Trial H2: hold at FF alone, router uncapped
------------------------------------------

With hold judged at FF alone and the extraction first (commit c630b05), on the same input, the
stage shortened 3,259
cells (1,379 to HB1, 863 to HB2, 1,017 to HB3; 42 stepped back up in shift), from 581.5 to
481.2 um2 (11.29%), and routed 15,890 nets again. Its router went 20,719, 3,608, 2,500, 793, 413,
274, 203, 162, 107, 97, 23, 22 and 2 violations, reached 1 at its 18th iteration (40 minutes from
the start of the stage) and held it past its 42nd, each iteration taking longer (the 43rd had run
13 minutes when the run was stopped). The one violation is an M3 spacing between net12094 and the
VDD via stack's pad at (89.19, 171.74) um, beside column 0's trunk tap. The router now stops at
its 20th iteration and a stage of its own mends what it leaves (commits 9d7b9d6 and e92273a).

Trial H3: the capped router and the mending stage
-------------------------------------------------

The same stage with its router stopped at the 20th iteration (commit e92273a) repeated H2's figures and violation counts and stopped with two violations: the M3 spacing at the VDD
pad beside column 0's tap and an M3 spacing of net21892 against VSS at (811.33, 171.96) um.

The mending stage's first run stopped at once on a missing procedure (commit 516888a). Its second
moved the cells at both violations 2 um away (10 cells, among them ``cfg_lane_map[1151]``,
``[1171]`` and ``[1191]`` beside column 0's tap) and routed 358 nets again; its router went 1,240
and more, 375, 215, 169, 132, 128, 90, 34, 16, 15 and 8 violations, all within (86.5, 170.6) to
(89.4, 175.1) um, where the moved registers joined the tap's hold cells, and held 8 for three
iterations of about three minutes each before it was stopped. The stage now first gives the cells
that the hold cell stage shortened within 3 um of a violation their old masters back, which
restores the layout that routed clean in T26, and moves cells only where there are none (9 cells
back to HB4xp67 here, 251 nets routed again).

Run T28: A0
-----------

``make final-top`` on T26's clock-stage database (``5_4_clock``, unchanged since T26) with the
threshold stage of commit 15f326d: 7 swaps in 42 s, one for setup (as in T26), one for hold and five
for the reset budget::

    u_part0/core_rst_n: 617.2 ps against 589.2 ps, 18 cells on its path
      wire5714 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL: 617.2 to 613.1 ps
      wire5713 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL: 613.1 to 608.0 ps
      wire20095 BUFx12f_ASAP7_75t_R to BUFx12f_ASAP7_75t_L: 608.0 to 598.7 ps
      wire20095 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL: 598.7 to 593.4 ps
      wire5712 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL: 593.4 to 588.7 ps
    reset budget: worst u_part0/core_rst_n at 688.7 ps against 689.2 ps (100.0 ps of input delay), margin 0.5 ps

Finishing report at SS: core_clk setup +5.9 ps, hold +20.5 ps. ``signoff run
signoff/dispur_pcs.toml --only slack`` (63 s) passed before the full run: setup +5.897 ps, hold
+5.369 ps.

Sign-off of T28 (``signoff run signoff/dispur_pcs.toml -j 7 --record``, commit 15f326d's flow,
beside T29's flow)::

    PASS  electrical   13 of 13 items passed, 124 s
    PASS  slack        36 of 36 items passed, 125 s
    PASS  clocks       16 of 16 items passed, 735 s
    OPEN  mutants      1 of 2 items passed, 2131 s
    PASS  drc          3 of 3 items passed, 3752 s
    SIGNOFF OPEN dispur_pcs (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Setup +5.9 ps at SS in ``func``, +155.2 ps in ``shift`` (+126.6 ps in T26: the reset buffers at
SLVT); hold +5.37 ps at FF; 32,217 cells, 4,364.4 um2; 341,550 um of wire; 655.2 mW. The mutant
draw (24 of 30, the same survivors) is the only open item, on its ``tool:`` row. The run wrote its
figures to ``runs/signoff.csv``.

.. image:: img/dispur_pcs_t28_final.png

Own checks on T28, with the sign-off's netlist and extraction (run beside its later checks and
T29's flow):

- ``make check-flat-timing``: pass in every mode and corner (2,324 s, four sessions on three
  threads).

  .. list-table:: Flat timing of T28, worst slack in ps (setup / hold)
     :header-rows: 1

     * - Corner and mode
       - T28 (A0)
       - T26 (A0, before)
     * - ``func`` SS
       - +12.4 / +19.4
       - +12.4 / +19.4
     * - ``shift`` SS
       - +18.0 / +22.5
       - **-10.6** / +22.5
     * - ``func`` FF
       - +192.6 / +5.0
       - +192.6 / +5.0
     * - ``shift`` FF
       - +327.3 / +6.1
       - +317.4 / +6.1

  The worst ``shift`` path at SS is still the core reset into ``u_part0/core_reset_root``, now at
  840.7 ps against 858.7 ps (``u_part0/input26144/Y`` at 737.3 ps, against 765.9 ps in T26).
- ``make check-scan-top``: pass, 52 chains shifted (202 s).
- ``make check-clock-slew-top``: pass, 4,875 clock pins, worst 51.7 ps at SS, limit 60 (21 s).
- ``make check-metrics-top``: FAIL on the hold-cell share only, 13.32% (581.5 of 4,364.4 um2,
  5,701 cells), on its pending row; SLVT 3.19%, utilization, aspect and channels pass. B0 forecast:
  0 hold endpoints under 5 ps at FF, 48 signal nets over 85 ps at SS.

Run T29: B0
-----------

``make b0-top`` on T28's final database with P22's B0 views and reset paths (commit c630b05's B0
ECO): 13 long nets split, all 13 kept by the shift check (``b0_split_5`` on the core reset's net,
whose reset paths keep 168.9 ps of shift setup at the top's registers and 14.3 ps of budget margin
at the partition pins that they reach), the router went 2,792, 400, 263, 90, 54, 54, 26, 26, 3, 2,
2 and on to 0; the resize stage 13 drivers; the threshold stage brought ``u_part0/core_rst_n`` back
within its budget (margin 1.7 ps). ``make b0-changes-top``: added 13, resized 40, threshold swaps
171, moved 10 of 32,217 cells (0.70% against the 4% cap, 0.03% moved against 2%). 

Sign-off of T29 (``signoff run signoff/dispur_pcs_b0.toml -j 8 --record``, beside T28's sign-off
and checks)::

    PASS  frozen       4 of 4 items passed, 88 s
    PASS  electrical   13 of 13 items passed, 115 s
    PASS  slack        36 of 36 items passed, 117 s
    PASS  clocks       16 of 16 items passed, 662 s
    OPEN  mutants      1 of 2 items passed, 1663 s
    PASS  drc          3 of 3 items passed, 3082 s
    SIGNOFF OPEN dispur_pcs_b0 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

Setup +6.3 ps at SS in ``func``, +157.5 ps in ``shift``; hold at FF with 10 ps of hold uncertainty
+2.1 ps in both modes; worst signal pin 83.8 ps at SS (``place16791/A``) against 85; core_clk port
skew 39.0 ps at SS; frozen items 0 changes; sign-off's own change figures 13 added, 102 resized
(``b0_cells_changed`` 115), 10 moved; 32,230 cells, 4,366.9 um2; 655.2 mW. The mutant draw is the
only open item, on its ``tool:`` row.

Own checks on T29 with its sign-off's netlist and extraction:

- ``make b0-check-flat-timing``: pass in every mode and corner (1,950 s): ``func`` SS +12.8 / +14.6,
  ``shift`` SS +19.1 / +19.4 (-37.2 ps setup on T27), ``func`` FF +192.5 / +1.0, ``shift`` FF
  +331.2 / +1.1 ps (setup / hold, hold with 10 ps of uncertainty).
- ``make b0-check-scan-top``: pass, 52 chains (141 s); ``b0-check-clock-slew-top``: pass, worst
  51.6 ps at SS; ``b0-check-metrics-top``: FAIL on the hold-cell share only (13.32%, 581.5 of
  4,366.9 um2), SLVT 3.34%.

``make handoff-a0`` and ``handoff-b0`` wrote the A0 and B0 folders from P21, P22, T28 and T29.


