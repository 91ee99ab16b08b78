Runs
====

Each run that decided something has a record. WNS and TNS are core_clk setup at SS and hold the
worst core_clk hold (at SS with ideal clocks up to run T3, at FF with the clock tree from run P5 on),
from the flow's own estimate at the last stage reached, or from the sign-off run where a run
reached it. Overflow is the global router's total, and
DRC the detailed router's count of violations; n/r where the run did not reach that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Outline (um)
     - Record
   * - P1
     - pcs_partition
     - detailed placement
     - -350.3
     - -157.7
     - -4.1
     - n/r
     - n/r
     - 10,889
     - 199.6 x 124.0
     - p1_first_placement.rst
   * - P2
     - pcs_partition
     - detailed placement
     - -738.0
     - -367.8
     - -4.3
     - n/r
     - n/r
     - 9,523
     - 180.6 x 124.0
     - p1_first_placement.rst
   * - T1
     - dispur_pcs
     - detailed placement
     - -2,881.2
     - -868.2
     - -4.7
     - n/r
     - n/r
     - 3,005
     - 1,476.1 x 132.0
     - t1_top_first_placement.rst
   * - P3
     - pcs_partition
     - detailed placement
     - -136.1
     - -56.1
     - +2.2
     - n/r
     - n/r
     - 10,650
     - 149.0 x 166.6
     - p3_outline.rst
   * - T2
     - dispur_pcs
     - detailed placement
     - +24.8
     - 0
     - -3.3
     - n/r
     - n/r
     - 3,074
     - 1,223.9 x 174.7
     - t1_top_first_placement.rst
   * - P4
     - pcs_partition
     - detailed placement
     - -1.6
     - -0.002
     - +4.1
     - n/r
     - n/r
     - 10,353
     - 149.0 x 166.6
     - p4_timing_closure.rst
   * - T3
     - dispur_pcs
     - detailed placement
     - +85.2
     - 0
     - -3.3
     - n/r
     - n/r
     - 3,063
     - 1,223.9 x 174.7
     - p4_timing_closure.rst
   * - P5
     - pcs_partition
     - sign-off (failed)
     - +92.8
     - 0
     - +1.8
     - 0
     - 0
     - 11,813
     - 149.0 x 166.6
     - p5_clock_tree_routing.rst
   * - T4
     - dispur_pcs
     - clock tree (failed)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 1,223.9 x 174.7
     - t4_top_clock_tree_trial.rst
   * - T5
     - dispur_pcs
     - detailed routing (stopped in its third iteration)
     - -44.7
     - -0.272
     - +6.0
     - 688 (157,322 on the 5.5 um strip)
     - n/r
     - 3,799
     - 1,223.9 x 180.1
     - t5_top_trunks.rst
   * - P6
     - pcs_partition
     - ECO detailed routing (stopped, DRT-1231)
     - n/r
     - n/r
     - n/r
     - n/r
     - 1,916 after the first iteration
     - n/r
     - 149.0 x 166.6
     - p6_routed_eco.rst
   * - P7
     - pcs_partition
     - sign-off (failed: ir, electrical)
     - +11.9
     - 0
     - +1.6
     - 0
     - 0
     - 11,849
     - 149.0 x 166.6
     - p7_ties_before_routing.rst
   * - T6
     - dispur_pcs
     - detailed routing (stopped)
     - -5.6
     - -0.006
     - +6.1
     - 197
     - 3,382 after the seventh iteration
     - 4,123
     - 1,223.9 x 180.1
     - t6_top_clock_layers.rst
   * - P8
     - pcs_partition
     - ECO detailed routing (stopped, see P9)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 149.0 x 166.6
     - p8_extracted_eco.rst
   * - T7
     - dispur_pcs
     - detailed routing, GDS before the ECO (flow report at SS)
     - +58.7
     - 0
     - -11.3
     - 141
     - 0
     - 4,112
     - 1,223.9 x 180.1
     - t7_top_row_halo.rst
   * - P9
     - pcs_partition
     - sign-off (FAIL: slack; electrical open)
     - -8.2
     - -0.011
     - +4.1
     - n/r
     - 0
     - 11,897
     - 149.0 x 166.6
     - p9_macro_straps_eco.rst
   * - T8
     - dispur_pcs
     - sign-off before the ECO (20 passed; slack, clocks, electrical open)
     - +5.0
     - 0.0
     - -0.07
     - 102
     - 0
     - 4,189
     - 1,223.9 x 180.1
     - t8_top_grid_clock_shift.rst
   * - P10
     - pcs_partition
     - ECO detailed routing (killed out of memory; a second attempt cut off by the machine's shutdown)
     - n/r
     - n/r
     - n/r
     - n/r
     - 6,270 after the first iteration (second attempt)
     - n/r
     - 149.0 x 166.6
     - p9_macro_straps_eco.rst
   * - T9
     - dispur_pcs
     - ECO detailed routing (cut off by the machine's shutdown at iteration 17)
     - n/r
     - n/r
     - n/r
     - n/r
     - 114 after iteration 16
     - n/r
     - 1,223.9 x 180.1
     - t9_top_eco_shift_pass.rst
   * - P11
     - pcs_partition
     - sign-off (PASS)
     - +3.5
     - 0.0
     - +3.2
     - 0
     - 0
     - 11,897
     - 149.0 x 166.6
     - p11_t10_rebuild.rst
   * - T10
     - dispur_pcs
     - sign-off of the routed database before the ECO (23 passed; ECO routing stopped at 29 violations)
     - -18.4
     - -0.074
     - -6.4
     - 99
     - 0
     - 4,191
     - 1,223.9 x 180.1
     - p11_t10_rebuild.rst
   * - T11
     - dispur_pcs
     - detailed routing (stopped for the grid change)
     - +1.7
     - 0.0
     - +6.1
     - 100
     - 406 after iteration 6
     - 4,188
     - 1,223.9 x 180.1
     - p11_t10_rebuild.rst
   * - T12
     - dispur_pcs
     - detailed routing, stuck at 79 violations from iteration 17, then out of memory
     - +1.8
     - 0.0
     - +6.1
     - 110
     - 79 after iteration 20
     - n/r
     - 1,223.9 x 180.1
     - t12_t13_top_eco.rst
   * - T13
     - dispur_pcs
     - sign-off of run T10's routed top after the ECO routed in full (24 passed)
     - -17.6
     - -0.021
     - -4.2
     - 125
     - 0
     - 4,232
     - 1,223.9 x 180.1
     - t12_t13_top_eco.rst
   * - T13b
     - dispur_pcs
     - sign-off after the second ECO (25 passed, drc passed on its own; mutants from T13)
     - +5.4
     - 0.0
     - -0.4
     - n/r
     - 0
     - 4,246
     - 1,223.9 x 180.1
     - t12_t13_top_eco.rst
   * - T14
     - dispur_pcs
     - detailed routing, 4 violations at iteration 42, then out of memory
     - +1.7
     - 0.0
     - +6.1
     - 100
     - 4 after iteration 42
     - n/r
     - 1,223.9 x 180.1
     - t12_t13_top_eco.rst
   * - P12
     - pcs_partition
     - sign-off (PASS), built by make from an empty build folder
     - +3.5
     - 0.0
     - +3.2
     - 0
     - 0
     - 11,897
     - 149.0 x 166.6
     - p12_t15_rebuild.rst
   * - T15a
     - dispur_pcs
     - sign-off of the first swap stage, stopped after 29 checks (shift hold -2.7 ps at FF)
     - +11.5
     - 0.0
     - -2.7
     - 99
     - n/r
     - 4,250
     - 1,223.9 x 180.1
     - p12_t15_rebuild.rst
   * - T15
     - dispur_pcs
     - sign-off, built by make (26 passed; open: slew on 1 pin, mutants)
     - +11.5
     - 0.0
     - +0.5
     - 99
     - 0
     - 4,250
     - 1,223.9 x 180.1
     - p12_t15_rebuild.rst
   * - P12b
     - pcs_partition
     - sign-off of run P12's database with a GDS without header dates (PASS)
     - +3.5
     - 0.0
     - +3.2
     - 0
     - 0
     - 11,897
     - 149.0 x 166.6
     - t16_resize.rst
   * - T16
     - dispur_pcs
     - sign-off after the resize stage (OPEN, 28 passed; open: mutants)
     - +11.5
     - 0.0
     - +0.5
     - 99
     - 0
     - 4,250
     - 1,223.9 x 180.1
     - t16_resize.rst
   * - P13
     - pcs_partition
     - sign-off, built by make on a new machine (PASS)
     - +3.5
     - 0.0
     - +3.2
     - 0
     - 0
     - 11,897
     - 149.0 x 166.6
     - p13_t18_rebuild.rst
   * - P14
     - pcs_partition
     - B0 ECO of P13, 124 threshold swaps, sign-off with the B0 constraints (PASS)
     - +3.5
     - 0.0
     - +1.0 (10 ps uncertainty)
     - n/r
     - 0
     - 11,897
     - 149.0 x 166.6
     - p13_t18_rebuild.rst
   * - T18
     - dispur_pcs
     - first ECO, stopped with its router at one violation (figures at global routing)
     - +0.2
     - 0.0
     - +5.5
     - 0
     - 1 (first ECO)
     - 4,183
     - 1,223.9 x 180.1
     - p13_t18_rebuild.rst
   * - P16
     - pcs_partition
     - final, rebuilt by make from an empty build folder, sign-off (PASS)
     - +3.5
     - 0.0
     - +3.2
     - 0
     - 0
     - 11,897
     - 149.0 x 166.6
     - p16_t19_rebuild.rst
   * - P17
     - pcs_partition
     - B0 ECO of P16, 124 threshold swaps, sign-off with the B0 constraints (PASS)
     - +3.5
     - 0.0
     - +1.0 (10 ps uncertainty)
     - n/r
     - 0
     - 11,897
     - 149.0 x 166.6
     - p16_t19_rebuild.rst
   * - P18
     - pcs_partition
     - trial of a shorter tree (clusters of 30 in 40 um, BUFx16f) to global routing, scratch folder
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 149.0 x 166.6
     - p16_t19_rebuild.rst
   * - T20
     - dispur_pcs
     - trial tree stage on P18's views: 4,884 hold cells against T19's 4,903
     - +19.0
     - 0.0
     - +5.1
     - n/r
     - n/r
     - 4,116
     - 1,223.9 x 180.1
     - p16_t19_rebuild.rst
   * - T19
     - dispur_pcs
     - final, sign-off FAIL (one clock pin at 60.8 ps at TT, one shift exception since moved), mutants open; flat timing met
     - +17.9
     - 0.0
     - +4.0
     - 0
     - 0
     - 4,239
     - 1,223.9 x 180.1
     - p16_t19_rebuild.rst
   * - T21
     - dispur_pcs
     - final from T19's resize stage with the clock slew stage; sign-off OPEN (mutants only)
     - +17.9
     - 0.0
     - +4.0
     - n/r
     - 0
     - 4,239
     - 1,223.9 x 180.1
     - t21_t22_clock_slew_b0_top.rst
   * - P19
     - pcs_partition
     - B0 ECO of P16 again, byte for byte P17's database, GDS and views
     - +3.5
     - 0.0
     - +1.0 (10 ps uncertainty)
     - n/r
     - 0
     - 11,897
     - 149.0 x 166.6
     - t21_t22_clock_slew_b0_top.rst
   * - T22
     - dispur_pcs
     - B0 ECO of T21 with resize and threshold stages; sign-off OPEN (mutants only)
     - +17.8
     - 0.0
     - +2.1 (10 ps uncertainty)
     - n/r
     - 0
     - 4,240
     - 1,223.9 x 180.1
     - t21_t22_clock_slew_b0_top.rst
   * - R1
     - both
     - release build from an empty folder on commit 3037f6f; partition A0 to GDS (equal to P16), top A0 to GDS (setup +14.0 ps, hold +19.9 ps at SS in the finishing report), stopped in the partition's B0 ECO; resumes
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - r1_release_build.rst
   * - P20
     - pcs_partition
     - final, sign-off FAIL (setup -2.5 ps on cfg_mode[7], two pins at 140 ps slew, port skew 46.4 ps, record); clock pins 45.3 ps at SS; first ECO stopped on DRT-1231, second ECO 0 violations
     - -2.5
     - -0.0
     - +4.2
     - 0
     - 0
     - 11,918 (global routing)
     - 149.0 x 166.6
     - p20_t23_drain_orphan_clock_ss.rst
   * - T23
     - dispur_pcs
     - orphan AHB request RTL, leaf clock nets split in 30 um groups; two ECOs (11,202 s and 9,819 s), resize, clock and threshold stages, final; sign-off without DRC and mutants FAIL (port skew 47.6 ps, one pin at 163 ps slew), 25 checks pass, DRC alone passes; clock pins 51.7 ps at SS
     - +5.9
     - 0.0
     - +5.7
     - 247
     - 0
     - 4,364
     - 1,223.9 x 180.1
     - p20_t23_drain_orphan_clock_ss.rst, p21_t23_post_eco.rst
   * - P21
     - pcs_partition
     - P20's ECO database through the resize, clock and threshold stages; sign-off PASS
     - +22.4
     - 0.0
     - +5.0
     - 0 (P20)
     - 0
     - 11,943
     - 149.0 x 166.6
     - p21_t23_post_eco.rst
   * - P22
     - pcs_partition
     - B0 ECO of P21 (85 threshold swaps, nothing moved); sign-off PASS on the B0 limits
     - +22.7
     - 0.0
     - +0.5
     - 0 (P20)
     - 0
     - 11,943
     - 149.0 x 166.6
     - p21_t23_post_eco.rst
   * - T24
     - dispur_pcs
     - T23's resize database, AHB port buffer moved to its route's bend, clock stage walking up the tree; sign-off OPEN (mutants only)
     - +5.9
     - 0.0
     - +5.4
     - 0 (T23)
     - 0
     - 4,364
     - 1,223.9 x 180.1
     - t24_t27_port_buffer_b0_top.rst
   * - T25
     - dispur_pcs
     - B0 ECO of T24; sign-off FAIL on electrical (the AHB split buffer at 102.8 ps, two loads of net14617), stopped before DRC
     - n/r
     - n/r
     - n/r
     - 0 (T23)
     - 0
     - n/r
     - 1,223.9 x 180.1
     - t24_t27_port_buffer_b0_top.rst
   * - T26
     - dispur_pcs
     - as T24, with the AHB split buffer moved toward its driver; sign-off OPEN (mutants only); flat timing fails one shift path (-10.6 ps)
     - +5.9
     - 0.0
     - +5.4
     - 0 (T23)
     - 0
     - 4,364
     - 1,223.9 x 180.1
     - t24_t27_port_buffer_b0_top.rst
   * - T27
     - dispur_pcs
     - B0 ECO of T26 with long nets split; sign-off OPEN (mutants only) on the B0 limits; flat timing fails one shift path (-37.2 ps)
     - +6.3
     - 0.0
     - +2.1 (10 ps uncertainty)
     - 0 (T23)
     - 0
     - 4,367
     - 1,223.9 x 180.1
     - t24_t27_port_buffer_b0_top.rst
   * - H1 to H3
     - dispur_pcs
     - trials of the hold cell stage on T26's clock-stage database (hold cells shortened to 10.79% and 11.29%); H1's sign-off failed hold (-2.05 ps), H2 and H3 did not route clean; not in the chain
     - n/r
     - n/r
     - -3.8 (H1)
     - 0 (T23)
     - 1 to 96
     - 4,238 to 4,262
     - 1,223.9 x 180.1
     - t28_t29_hold_cells_reset_budget.rst
   * - T28
     - dispur_pcs
     - T26's clock-stage database through the threshold stage with the partitions' reset budget; sign-off OPEN (mutants only); flat timing passes; hold-cell share 13.32% (open)
     - +5.9
     - 0.0
     - +5.4
     - 0 (T23)
     - 0
     - 4,364
     - 1,223.9 x 180.1
     - t28_t29_hold_cells_reset_budget.rst
   * - T29
     - dispur_pcs
     - B0 ECO of T28 with long-net splits judged on the reset paths in shift; sign-off OPEN (mutants only) on the B0 limits; flat timing passes; hold-cell share 13.32% (open)
     - +6.3
     - 0.0
     - +2.1 (10 ps uncertainty)
     - 0 (T23)
     - 0
     - 4,367
     - 1,223.9 x 180.1
     - t28_t29_hold_cells_reset_budget.rst

Run P2 followed a change that registered the arbitration's mode decode in the wrong place: the new
worst family ran from the 100G mode register through a combinational ``vl_active`` and
``lane_active`` decode into the arbitration (45 levels, arrival 1,571 ps against 833 ps required).
Both are now straight register outputs.
