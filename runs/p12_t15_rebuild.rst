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
