P16, P17 and T19: both levels built by make on a new machine, with the routed ECOs' mending step
================================================================================================

The machine was replaced again and the build folder was empty. Both levels were built from commit
2b92846, whose only change to the flow since run P13 is the mending step of the routed ECOs
(``flow/drc_mend.tcl``, sourced by ``flow/eco.tcl``): at the top the ECO's detailed router stops at
its 45th iteration, and each violation that it leaves is mended by moving the movable cells of the
violating nets that stand within 1.5 um of it 2 um away, legalizing them with every other cell
locked, and routing again the nets of the moved cells, the nets with a wire within 1.5 um of the
violation and the clock nets with a non-default rule, in up to three rounds. The partition's ECO
keeps the router's default and mends only if violations remain. The commands were those of
``make signoff-a0``: the partition to its global-route views on eight threads, the top's synthesis
on seven and its placement on eight, then the partition's detailed routing, ECO and final views on
seven threads beside the top's tree, routing and first ECO on eight. A swap file of 24 GB was added
to the machine's 47 GB; the two detailed routers together used up to 4.9 GB of it.

Partition, run P16
------------------

Every figure repeated runs P12 and P13: 63,527 cells in the sign-off's count, 77,571 cells and
11,709 um2 after the tree, the detailed router's 17,158, 2,153, 1,494, ... and 0 violations, the
ECO's 26 slew buffers and 201 hold buffers, routed clean at its seventh iteration with nothing for
the mending step to do (``drc mend: 0 violations after detailed routing``), and on the final
database setup +3.5 ps and hold +18.4 ps at SS in the finishing report, core_clk at the registers
from 291.7 to 387.5 ps at SS (mean 348.5 ps), and the final views' internal clock latency from 59.7
to 206.3 ps at FF.

.. list-table:: Stages, run P16
   :header-rows: 1

   * - Stage
     - Time (s)
     - P13 (s)
   * - synthesis, floorplan, grid, global placement, placement
     - 63, 8, 34, 236, 54
     - 75, 11, 47, 334, 66
   * - clock tree, global routing
     - 363, 737
     - 442, 1,010
   * - detailed routing (seven threads, beside the top)
     - 4,838
     - 5,397
   * - extraction, ECO, finishing
     - 25, 3,717, 72
     - 27, 3,916, 83

``signoff run signoff/pcs_partition.toml -j 6 --record`` on the final database (21 minutes)::

    SIGNOFF PASS pcs_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 31 recorded figures equal run P13's, so ``runs/signoff.csv`` is unchanged (setup +3.5 ps at
SS, hold +3.2 ps at FF, 406,020 um of wire, 79.8 mW at TT on the workload).

Partition B0, run P17
---------------------

``make THREADS=6 b0-partition`` on P16's final database repeated run P14: 125 hold endpoints under
1 ps at FF with the B0 constraints, 124 threshold swaps, no cell added, resized or moved and no
net routed again::

    b0 changes: added, resized and swapped 124 of 79837 cells, 0.16%, cap 4% (3193)
    b0 changes: moved 0, 0.00%, cap 2% (1596)
    b0 changes: pass

``signoff run signoff/pcs_partition_b0.toml -j 6 --record`` (24 minutes)::

    SIGNOFF PASS pcs_partition_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its 32 figures equal run P14's (setup +3.5 ps at SS, hold +0.95 ps at FF with 10 ps of hold
uncertainty, ``b0_cells_changed`` 124), so ``runs/signoff.csv`` is unchanged.

Top, run T19
------------

Up to its first ECO's routing the top repeated run T18 figure for figure: setup +111.1 ps and hold
-1.1 ps after placement (ideal clocks), 4,903 hold cells at the tree stage and core_clk at the top's
registers from 686.9 to 751.2 ps at SS (mean 702.3 ps), 0 overflow, setup +0.2 ps and hold +5.5 ps
after global routing (30,567 cells, 4,183 um2), and 0 violations at the detailed router's 46th
iteration.

.. list-table:: Top stages, run T19
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, grid, global placement, placement
     - 11, 19, 64, 41, 32
   * - clock tree, shift repair
     - 150, 46
   * - global routing
     - 877
   * - detailed routing (eight threads, beside the partition)
     - 3,675
   * - extraction
     - 15
   * - first ECO, with three mending rounds
     - 10,951

The first ECO's repairs repeated run T18's: 75 resized cells and 353 buffers for 346 slew
violations, 88 cells changed for 44 setup endpoints, 116 hold cells in ``func`` and one in the
shift pass (setup +10.8 ps, hold +6.0 ps on the extracted wires before the routing), and every net
routed again (30,283 wires removed). Its router went 15,692, 4,054, 4,109, 1,177, 474, ... and held
two violations from its 32nd iteration and one from its 44th; it stopped at the 45th as the flow now
asks. The two were spacings on M3 between a net's access to a cell pin and the pad of a grid via
stack, in the north strip: the VSS stack at 379.48 um (column 2), which the router cleared itself,
and the VDD stack at 89.19 um beside column 0's trunk tap, run T18's violation. The database read
back from the checkpoint shows the cause: the VDD strap on M7 at 88.66 to 89.20 um drops a via stack
to the M1 and M2 rails in every row, its M3 pad ending at 89.193 um, and the hold cell ``hold24972``
(HB4xp67), put by the ECO on the scan path into ``cfg_lane_map[1241]/SI``, stood with its output
pin at 89.194 to 89.244 um, so that the only access to the pin, an M3 segment at 89.208 um, lay
15 nm from the pad::

    violation type: Metal Spacing
        srcs: net:VDD net:net24968
        bbox = (89.1930, 174.4030) - (89.2080, 174.4370) on Layer M3

The mending step moved the hold cell and the register 2 um to the west and routed 224 nets again.
The router, called again in the same session, went from 1,596 violations to one after 12 iterations
and reported the same violation at the same place until its 45th; two more rounds moved the
register once more and routed 252 and 207 nets, with the same report. The written database has no
shape of ``net24968`` there: its wire runs from 85.04 to 87.25 um, between the register's SI pin at
84.92 um and the hold cell's output at 87.20 um. The router kept the moved pin's old access in its
own state, so the later rounds were spent on a violation that the database no longer holds, about
40 minutes of the stage. Commit 9c88b23 keeps one mending round for that reason; it came after this
run, whose first and second ECOs ran with commit 2b92846's three rounds. The second ECO, which routes
every wire again from the guides in a new session, is the first to judge the mended database.

Hold-cell share, second attempt: trials P18 and T20
---------------------------------------------------

The second attempt on the top's hold-cell share shortens the partition's own clock tree, as the
specification's section Hold buffers and the B0 forecast proposes. Trial P15 had shown the
partition's side; these trials carry it to the top. In a scratch folder, with the committed flow
copied and only ``flow/cts.tcl``'s cluster and buffer settings changed (clusters of 30 sinks in
40 um, buffers BUFx8, BUFx12 and BUFx16f; committed: 16 in 20 um, BUFx4, BUFx8 and BUFx12), P16's
placed partition went through the tree stage and global routing on six threads (trial P18), its
global-route views were written one corner a session, and the top's tree stage then ran on them
from T19's placed database with the committed top flow (trial T20), beside T19's second ECO.

.. list-table:: Tree stage at both levels, committed partition tree against the trial's, SS
   :header-rows: 1

   * - Figure
     - P16 and T19 (committed)
     - P18 and T20 (trial)
   * - partition core_clk latency min / mean / max (ps)
     - 300.9 / 361.9 / 395.3
     - 281.6 / 327.6 / 358.5
   * - partition tree-stage hold cells
     - 4,509
     - 2,393
   * - partition view's internal clock latency, global-route views (ps)
     - 107.6 to 318.8
     - 103.4 to 303.1
   * - top core_clk at its registers, min / mean / max (ps)
     - 686.9 / 702.3 / 751.2
     - 646.1 / 664.2 / 703.1
   * - top tree-stage hold cells
     - 4,903
     - 4,884
   * - top setup, hold after the tree stage (ps)
     - +5.1, +3.6
     - +19.0, +5.1
   * - top cells, cell area (um2)
     - 29,918, 4,121
     - 29,877, 4,116

The trial brought the top's registers 38 ps earlier at SS and gave the top 14 ps more setup slack
after its tree, but took only 19 of the 4,903 hold cells away (0.4%). That is what the
specification's reading of the cause predicts: the window that the 5% derates open on each ingress
input is about a tenth of the latency at the retiming registers, so 38 ps less latency at SS (about
25 ps at FF) narrows it by 2 to 4 ps, and each of the 2,112 ingress inputs still needs more than the
36 to 42 ps that one HB4xp67 gives at FF. The second attempt therefore does not reach the 8% bar;
the share would need the retiming registers' latency under about 330 ps at FF, against about 435 ps
with this trial (about 460 ps in run T10's sign-off, less the 25 ps). The trial's tree is not put into the flow by this record: it changes the partition's
signed-off database for a 0.4% gain in the top's hold cells, though the top's 14 ps of setup may
justify it in a later rebuild of both levels.

Top, run T19: second ECO to the final database
----------------------------------------------

.. list-table:: Top stages after the first ECO, run T19
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - extraction, second ECO
     - 19, 3,187
     - 12 resized and 137 buffers for slew, 71 threshold swaps for setup, 10 hold cells and 1 in the
       shift pass; every wire routed again from the guides, 0 violations at the 41st iteration, so
       nothing to mend
   * - extraction, resize stage
     - 16, 853
     - one driver over 105 ps, 18 nets routed again, 0 violations
   * - extraction, threshold stage
     - 21, 47
     - 5 threshold swaps (1 hold endpoint in ``func``, 3 of 4 in shift)
   * - finishing, GDS, picture
     - 56, 17, 6
     - setup +12.5 ps and hold +20.1 ps at SS for core_clk in the finishing report; core_clk at the
       top's registers 694.1 to 754.5 ps at SS (mean 716.9 ps)

The second ECO, in a new session on the mended database, routed clean, so the mended first ECO's
database holds no violation that its router could not clear. ``make signoff-a0`` was stopped once
on the way: commit 9c88b23 changed ``flow/eco.tcl`` and ``flow/drc_mend.tcl`` while the top was in
its second ECO, and ``make final-top`` then began the partition's ECO again, since both files are
among its inputs. It was stopped, and the finishing stage was run with the routed databases kept::

    make THREADS=8 final-top -o build/dispur_pcs/5_5_vt.odb -o build/pcs_partition/6_final.gds \
        -o build/pcs_partition/6_final.odb

A later ``make`` on this build folder runs both levels' ECOs again on commit 9c88b23's one mending
round, which at the partition changes nothing (it had nothing to mend) and at the top gives a first
ECO without T19's second and third rounds.

Column latency and ingress hold (``scripts/column_latency.tcl`` on the final database with the
sign-off's extracted wires of each corner): core_clk at the retiming registers of each column, the
arrival at the column's partition clock pin and the worst hold slack from the ingress ports into the
column's retiming registers.

.. list-table:: Column latency, run T19 (ps)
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
     - +62.0
     - 446.5 / 452.3 / 464.2
     - 229.8
     - +15.1
   * - 1
     - 708.4 / 716.3 / 728.5
     - 339.1
     - +65.1
     - 436.5 / 444.7 / 453.4
     - 224.6
     - +17.7
   * - 2
     - 704.9 / 713.9 / 725.5
     - 339.3
     - +71.8
     - 436.1 / 442.5 / 450.5
     - 226.1
     - +22.3
   * - 3
     - 703.7 / 710.6 / 727.1
     - 338.0
     - +74.3
     - 436.0 / 442.6 / 454.5
     - 224.8
     - +21.4
   * - 4
     - 708.1 / 718.7 / 729.5
     - 346.6
     - +68.1
     - 440.1 / 450.4 / 458.1
     - 232.5
     - +14.1
   * - 5
     - 713.2 / 720.1 / 732.0
     - 353.2
     - +66.6
     - 446.1 / 452.7 / 460.7
     - 238.9
     - +12.0
   * - 6
     - 700.1 / 707.8 / 730.0
     - 338.3
     - +77.8
     - 436.0 / 442.0 / 457.5
     - 225.7
     - +23.5
   * - 7
     - 701.4 / 708.2 / 729.4
     - 343.3
     - +49.0
     - 437.4 / 443.6 / 458.0
     - 230.7
     - +6.0
   * - all (2,442 registers)
     - 700.1 / 715.7 / 746.1
     -
     -
     - 436.0 / 446.4 / 464.2
     -
     -

The columns' means spread over 21 ps at SS and 11 ps at FF, and the retiming registers see about
446 ps of clock at FF (about 460 ps in run T10). At SS the mean was 702.3 ps after the tree stage
(placement estimate) and is 715.7 ps on the sign-off's extraction. The ingress hold is met in every
column with the repairs' hold cells in place, by 6.0 ps at the least (column 7).

Pictures: ``runs/img/dispur_pcs_route.png`` (whole top, finishing stage) and, from
``scripts/layout_detail.py`` on the final DEF with the partition's final LEF, the west end with
column 0 (``runs/img/dispur_pcs_t19_west.png``, 0 to 175 um by the whole height), its north strip
(``dispur_pcs_t19_north.png``, 164 to 180.1 um: the retiming registers, register station and trunk
tap) and its south strip (``dispur_pcs_t19_south.png``, 0 to 6 um).

Sign-off of run T19 and the own checks
--------------------------------------

``signoff run signoff/dispur_pcs.toml -j 12 --record`` on the final database (51 minutes, 49 of them
in the drc check, beside the checks below)::

    SIGNOFF FAIL dispur_pcs (not signed off): 26 passed; failed: clocks, exceptions; open: mutants;
    not applicable: frozen, antenna, rebuilt, faults, record

    FAIL  clocks      slew/func/TT and slew/shift/TT: 60.848 ps (at most 60),
                      g_column[5].u_station.response_valid_in/CLK; 1 of 4738 pins over
    FAIL  exceptions  paths: 1 of 20 exceptions match no path in any mode:
                      set_false_path at constraints/dispur_pcs.shift.sdc:104
    OPEN  mutants     all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Everything else passes: slack (setup +17.9 ps at SS in ``func``, +129.0 ps in shift; hold +5.0 ps at
FF in ``func`` and +4.0 ps in shift), electrical, corners, drc, lvs, levels (on P16's sign-off),
IR drop 1.665% (limit 2%), port skew 55.2 ps, clock skew 80.8 ps, power 653.2 mW at TT on the
workload with the partitions, 333,384 um of wire, 4,238.6 um2 of the top's own cells. Its figures
replace run T16's top rows in ``runs/signoff.csv``.

The exception failure is the shift reset hold exception of commit 460bc3e: the path from
``core_rst_n`` through each partition's reset bypass to ``ing_credit*`` exists only in flat timing,
since the partition's timing view has no arc from its reset input to its credit outputs. The
exception moves to ``constraints/dispur_pcs.shift.flat.sdc`` (and its B0 twin), which
``scripts/flat_timing.tcl`` reads after the mode's constraints. Neither the flow nor sign-off sees
the path, so T19's databases are those that the changed constraints would give; a rebuild still
reruns the top from its tree stage, whose inputs include the shift constraints. ``signoff run
signoff/dispur_pcs.toml --only exceptions --out build/signoff_exceptions`` on the changed files::

    PASS  exceptions   3 of 3 items passed
    SIGNOFF PARTIAL dispur_pcs (not signed off): 1 passed; not run: ...

The clock slew miss (0.85 ps over, one register of column 5's register station, at TT) is listed in
``signoff/pending`` as ``dispur_pcs:clocks``. Read from the final database: the register
``g_column[5].u_station.response_valid_in`` (945.8 um) hangs on column 6's leaf buffer
``clkbuf_leaf_2_core_clk_column_6`` (BUFx8 at 1006.1 um), at the west end of a leaf net of 17 sinks
that spans 110 um of the north strip. The ECOs' re-hanging step takes only sinks farther than 60 um
from their leaf, and only to a leaf of the same tree. A stronger leaf driver, or the register hung on
a column 5 leaf, in a scripted ECO on the final database is the next step.

Own checks on T19:

* ``make check-flat-timing`` (sign-off's netlists and extracted wires, the eight partition copies
  flat): passes in both modes at both corners. ``func`` setup +3.5 ps and hold +19.4 ps at SS,
  setup +193.5 ps and hold +3.2 ps at FF; shift setup +66.5 ps and hold +22.2 ps at SS, setup
  +322.1 ps and hold +6.2 ps at FF. The shift session at SS ran before the exception moved and again
  after it (``pass flat-only constraints read``), with the same figures. Run T16's files had failed
  with setup -15.9 ps at SS: the top built on the derated views closes it. Its pending row is
  removed.
* ``make check-metrics-top``: fails on the hold-cell share alone, 5,164 hold cells, 526.5 of
  4,238.6 um2, 12.42% against 8%; SLVT 3.03%, utilization 57.40% in every partition, aspect 6.80:1,
  channels 2.16 um, B0 forecast 38 changes of 31,185 cells (no hold endpoint under 5 ps at FF, 38
  signal nets over 85 ps at SS). The B0 top's goal caps in ``signoff/dispur_pcs_b0.toml`` now count
  against these 31,185 cells (1,247 changed, 623 moved).
* ``make check-scan-top`` on the final databases of both levels (the partitions flat): all 52 chains
  shift (``scan dispur_pcs: pass, 52 chains shifted``, 193 s).
* ``make check-flat-timing-selftest`` passes with the flat-only constraints in the script (missing
  parasitics, missing timing view and unannotated drivers each fail the check).

Top B0, begun
-------------

``make THREADS=3 b0-top`` ran ``eco/dispur_pcs_b0.tcl`` on T19's final database with the partition's
B0 views beside the sign-off. Its repair part finished::

    b0 eco A0 database, functional: setup 17.9 ps, hold -0.7 ps, 1 hold endpoints under 0, 96 signal pins over 85 ps
    b0 eco: 76 drivers of signal pins over 83.0 ps at SS
    b0 eco func: 18 of 21 hold endpoints at or over 2.0 ps by swaps, deficit 1.7 ps
    b0 eco func: 0 hold endpoints under 2.0 ps after hold repair
    b0 eco shift: 0 hold endpoints under 2.0 ps after hold repair
    b0 eco functional again: setup 17.9 ps, hold 2.1 ps, 0 hold endpoints under 0, 0 signal pins over 85 ps
    b0 eco: 18 new cells or cells on another footprint to place
    b0 eco: 198 nets routed again

Its router, on three threads, read 2,340 violations after its first iteration, at about 15 minutes
an iteration, and the stage was stopped to give the sign-off and the checks the cores; no B0 top
database exists. (The shift line's setup of -1,641 ps is the scan ports timed at the functional
period in that session, where setup is not judged.)

Partition's own checks
----------------------

``make check-metrics-partition`` (SLVT 1.18%, hold cells 4.66%, utilization 57.40%, forecast 28
changes) and ``make check-scan-partition`` on the final database (six chains) pass on P16, and the
same two pass on P17's B0 database. ``make check-sim`` passed its 11 checks, its scan checks on this
build's placed databases; the scan checks now take the final databases by default.

State at the stop
-----------------

Open on the top: the clock pin at 60.8 ps at TT (``dispur_pcs:clocks``), the hold-cell share
(12.42%, two attempts), the mutant score (``tool:`` row), a full sign-off on the moved shift
exception, the B0 ECO's routing and its sign-off, and the hand-off of the top. The build folder holds
T19's final database and its sign-off; a later ``make`` reruns the top from its tree stage, since the
shift constraints and the ECO scripts are among its inputs.
