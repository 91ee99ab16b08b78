P3: partition outline from the synthesized area
===============================================

Runs P1 and P2 showed that the partition needs about 24,000 um2 of core at 56%, against the plan's
115 x 124 um (14,260 um2). Held at 124 um high, eight partitions in a row made a die of 1,476 x
132 um (11.2:1), far from the required 7:1. The outline is therefore derived from the area with the
die aspect fixed: with a partition of width ``w`` and height ``h``, 2 um channels, the 14 um west
region and the 2.5 um and 5.5 um strips, a 7:1 die needs ``8w + 30 = 7(h + 8)``, and ``w h`` is
the core area. The floorplan script applies that rule to the synthesized area (52.6% after
placement, 55.9% at the end with the usual growth from the tree and repair).

RTL md5 32f35185 (after the arbitration and merge-loop changes of run P1), FIFO_DEPTH 4.

- synthesis 116 s: 64,668 cells, 14,499 flops, 8,970 um2 (10,023 um2 with scan flops)
- outline 149.040 x 166.590 um (609 rows), die 1,223.856 x 174.690 um (7.01:1)
- floorplan 15 s, grid 4 s, global placement 561 s (overflow 0.0987), repair and detailed
  placement 95 s (largest move 12.7 um)

.. list-table:: Slow corner after detailed placement (ideal clocks, 5% OCV, scan flops)
   :header-rows: 1

   * - Clock
     - Setup WNS
     - Setup TNS
     - Failing endpoints
     - Hold WNS
   * - core_clk
     - -136.1 ps
     - -56.1 ns
     - 589 of 28,755
     - +2.2 ps
   * - serdes_clk
     - +518.1 ps
     - 0
     - 0
     - +43.8 ps

Cells 71,156 (LVT 19,639, RVT 51,517, SLVT 0), 10,650 um2, core 24,151 um2.

The mode decode is gone from the failing paths. They start at the packer's fill register or the
lane's ``fifo_write_ready`` register (26 to 27 levels) and end in the residue read arbitration
(fresh flags, word counts, read pointers, the macro's ``raddr_in``) and the packer's requested
register. These paths are taken up in run P4.
