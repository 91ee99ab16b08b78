P20 and T23: the lane FIFO drain, the orphan AHB request and clock pins at SS
============================================================================

The RTL changed in two places, so both levels are laid out again from an empty build folder on a
fresh machine (runs P20 and T23, eight threads for the partition up to global routing and seven
from detailed routing on, eight for the top).

- ``lane_fifo`` drains a lane whose port goes inactive, and takes the next activation's entries
  only after the read side has answered (specification, section Lane FIFO). Synthesis gives
  63,740 cells, 205 more than the previous RTL.
- ``ahb_slave`` keeps a request raised through an AHB reset as an orphan, and ``reg_bus_master``
  no longer takes the AHB reset (specification, section Register block). The AHB reset
  synchronizer into the core domain is gone.
- Clock pins are judged at SS (``scripts/clock_slew.tcl``), and the top's clock slew stage repairs
  at SS.

Partition, run P20
------------------

Stage times: synthesis 68 s, floorplan 9 s, grid 56 s, global placement 266 s, placement 54 s,
clock tree 381 s, global routing 806 s, detailed routing 5,233 s on seven threads. The tree
stage is unchanged, and its tree reads as before (``core_clk`` 289.7 / 359.5 / 387.8 ps at the
registers). Global routing ends at setup -1.2 ps (one endpoint) and hold +6.0 ps, 79,860 cells.
Detailed routing ends with 0 violations.

The clock pins at SS, first on the tree stage's placement estimate and then on the routed
database's extraction (``5_2_route.spef``)::

    placement estimate: 14,815 clock pins, worst 47.8 ps at g_slice[0].u_slice.capture[2]/CLK
    clock_slew pcs_partition: pass, 14815 clock pins, worst 45.3 ps at
      g_slice[3].u_slice.u_residue.g_read[1].u_ram.u_macro/wclk ... limit 60.0 ps at SS,
      parasitics extracted (build/pcs_partition/5_2_route.spef)

The partition's tree therefore needed no change for the 60 ps limit at SS. The register files'
clock pins are the worst, behind their delay buffers.

The first attempt at the routed ECO stopped inside the router after about 25 minutes::

    [ERROR DRT-1231] Pin g_slice\[1\].u_slice.g_lane\[0\].u_packer.g_register\[1\].
      g_position\[4\].word\[48\]/SI does not have access point

The ECO had placed 257 new or resized cells (222 hold buffers, 24 slew buffers, 11 resized) in the
legalization that moves only those cells, and one of them was placed against the flip-flop. The
partition's ECO now keeps a site clear on each side of every new or resized cell in that
legalization (``flow/eco.tcl``). The second attempt took 3,590 s and ended with
``eco: 0 routing violations left``. Finishing reports core_clk setup -5.5 ps at SS on one endpoint
and hold +17.6 ps at SS, 176,557 cells with fill; sign-off's hold slack at FF is +4.2 ps.

Sign-off of P20 (``make signoff-partition``, seven threads, 1,332 s)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst place17993/A 0.1403 ns (at most 0.11),
              hold27236/Y 0.14 ns (at most 0.11)
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.002514 ns (at least 0), cfg_mode[7] to
              g_slice[3].u_slice.lane_owner[45]/D; 1 of 29763 endpoints miss
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.04638 ns (at most 0.044444),
              g_slice[2].u_slice.u_merge.g_state[2].partial[27]/CLK at 0.2735, mean 0.3198
    FAIL  record       32 of 33 items passed
            fail excepted_endpoints: 1464, recorded as 1400 (within 0.02)
    SIGNOFF FAIL pcs_partition (not signed off): 25 passed; failed: slack, clocks, electrical, record

Every other check passed, DRC, LVS, equivalence, IR drop, gate-level simulation, bench, coverage
and mutants among them. The clock pin check at SS on sign-off's own SS extraction passes
(``make check-clock-slew-partition``: 14,815 pins, worst 45.3 ps). The four misses are open:

- The setup miss is the ``cfg_mode[7]`` input path that the specification names as the tightest,
  2.5 ps short after the ECO's routing moved its wires.
- The slew miss is one hold buffer's net: ``hold27236`` (HB4xp67, RVT) at (81.4, 155.0) um drives
  only ``place17993`` (BUFx2) at (102.3, 144.5) um, 31 um away, at 140 ps. Whether the ECO's
  clearance beside new cells moved it there was not checked.
- The port skew miss is one merge register 46.4 ps ahead of the mean of the port registers, 2.0 ps
  over the limit. The tree stage and its settings are those of P16, whose port skew passed, so the
  new placement moved it.
- The record miss is 64 more excepted endpoints than P16's, which come with the RTL change (the
  drain's two ``sync_cell`` crossings per lane); the breakdown was not read. ``runs/signoff.csv``
  keeps P16's figures until the new layout is signed off.

A routed fix for the first three (threshold swaps for setup, a driver for the slow net, a delay at
the early register's leaf) is the next step, ahead of the partition's B0 ECO.

Top, run T23
------------

On the top's first tree, the placement estimate at SS put 159 clock pins over 50 ps, and register
and clock-gate pins up to 111.6 ps. The worst nets all lay along the north strip::

    GEOM 108.8 clknet_1_0_0_core_clk_gates_7 fanout 5 bbox 135x2 drv BUFx12
    GEOM  89.8 clknet_2_1__leaf_g_column[7].u_station.east_clk fanout 8 bbox 152x2 drv BUFx16f
    GEOM  85.1 clknet_leaf_3_core_clk_column_2 fanout 17 bbox 119x5 drv BUFx8
    GEOM  85.6 clknet_1_0_0_ahb_hclk fanout 16, driver 45 um from its sinks, drv BUFx12

The tree builder does not cluster the stations' small gated nets, so their leaves span a whole
column. Four ways were tried on the same placement:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Worst register or gate pin at SS (estimate)
     - Result
   * - as before
     - 111.6 ps (AHB), 89.8 ps (station)
     - 76 pins over 60 ps
   * - drivers stepped up a size per pass
     - 108.4 ps with the driver at BUFx24
     - chains did not settle in 30 rounds
   * - the builder's ``-distance_between_buffers 30``
     - n/r
     - chains did not settle in 30 rounds
   * - sinks split in x into 30 um groups, a buffer per group
     - 85.6 ps (AHB only)
     - 14 pins over 60 ps, all AHB
   * - the same, with a BUFx4 at the AHB port
     - 88.0 ps (AHB only)
     - 13 pins over 60 ps
   * - the same, with a buffer beside sinks more than 40 um from their driver
     - 55.5 ps
     - 0 pins over 60 ps, 266 leaf buffers on 131 nets

The last one is in ``flow/top_clock.tcl``. The tree stage then meets setup (+1.8 ps) and hold
(+5.6 ps) on the estimate, with 30,803 cells and 5,332 hold buffers (T19's tree stage: 4,903), and
``core_clk`` at 643.0 / 690.1 / 812.8 ps at the top's registers at SS.

Global routing took 884 s and detailed routing 4,709 s. Global routing left an overflow of 247, 215 of it on M6, where T19's had none. The
extra leaf nets route on M5 to M7 like every clock net of the top. Detailed routing then ended with
0 violations. On its extraction the top's clock pins read::

    clock_slew dispur_pcs: pass, 4875 clock pins, worst 58.9 ps at
      g_column[3].u_station.u_response_gate.u_cell/CLK driven by
      clknet_1_0__leaf_core_clk_gates_3_split_0_buffer/Y (BUFx4_ASAP7_75t_L), limit 60.0 ps at SS

The routed figure is 3.4 ps above the estimate. The worst pins are station clock gates on BUFx4
leaf buffers, with only 1.1 ps to spare, so the clock slew stage's target went from 59 to 55 ps. Its
threshold swaps then reach those drivers before the B0 ECO freezes the tree. The top's first ECO
was running at this record.

Not run yet
-----------

The routed fix of the partition's four sign-off misses, the top's first ECO (running at this
record, about three hours) and its later stages, both B0 ECOs, the top's sign-off and the
project's checks on the new layout. The figures in the README's
table still come from runs P16, P17, T21 and T22 on the previous RTL.

.. image:: img/dispur_pcs_t23_route.png
   :alt: dispur_pcs after T23's detailed routing

.. image:: img/pcs_partition_p20_route.png
   :alt: pcs_partition after P20's detailed routing
