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

State at this record's commit
-----------------------------

The top's second ECO (``5_4_eco``, every wire routed again from the guides in a new session) was
running, its router at 5 violations after its 15th iteration; the resize, threshold and finishing
stages and the top's sign-off follow it. The partition's own checks pass on P16 and P17:
``make check-metrics-partition`` (SLVT 1.18%, hold cells 4.66%, utilization 57.40%, forecast 28
changes), ``make check-scan-partition`` on the final database (six chains), and the same two on the
B0 database; ``make check-sim`` passes its 11 checks (the scan checks there on the placed databases
of this build, since the final ones did not yet exist at the top).
