T1: first placements of dispur_pcs
==================================

The top was synthesized with the partition as a black box (12,991 cells of its own against the
plan's 14,000) and placed with the eight partitions as blocks from their placed timing views. Top
figures rest on those views and are estimates until the partition is routed.

First run
---------

Die 1,476 x 132 um (11.2:1) around partitions of 180.6 x 124 um.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - core_clk
     - -2,881.2 ps
     - -868.2 ns
     - -4.7 ps
   * - serdes_clk
     - -1,000.8 ps
     - -5.1 ns
     - +120.1 ps
   * - ahb_hclk
     - +494.3 ps
     - 0
     - +29.3 ps

Three causes were found in the paths:

- ``g_column[0].u_retime.reset -> cfg_lane_map[1167]`` passed 25 buffers. Yosys had merged the
  eight column reset registers into one ("Removed top 7 bits (of 8) from FF cell ...
  $driver$column_reset"), so one flop fed every station across the die. Synthesis now keeps equal
  registers apart (``opt -keepdc``, no register width reduction), and the RTL adds a reset stage
  for each half of the die.
- Scan ports crossed the die in functional mode. They are idle there, so the functional SDC
  gives them a false path with that reason.
- ``ahb_hresetn -> u_ahb_reset_sync`` could not meet the one-period crossing bound with the 1.0 ns
  AHB budget counted in. An ``ahb_hclk`` register of the reset now feeds the core-side
  synchronizer.

Run on the revised outline
--------------------------

Die 1,223.9 x 174.7 um (7.01:1), partitions from run P3's outline. The first attempt diverged in
global placement ("GPL-0324 Divergence detected", bins of 1.181 x 0.674 um on strips 2.2 and 5.1 um
high); with 256 bins across the die it converged (overflow 0.0996). The retiming registers are
fenced into six rows above their slot's slice after global placement.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - core_clk
     - +24.8 ps
     - 0
     - -3.3 ps (2,127 ingress input ports)
   * - serdes_clk
     - +547.9 ps
     - 0
     - +120.2 ps
   * - ahb_hclk
     - +586.9 ps
     - 0
     - -3.2 ps (20 ``ahb_hwdata`` inputs)

Cells 20,473 (LVT 5,384, RVT 15,089), 3,074 um2. The worst setup path is
``half_reset[1] -> g_column[7].u_retime.reset`` (+24.8 ps). The hold misses are port-to-register
paths with ideal clocks, left to hold repair after the clock tree. The floorplan check passed
(aspect 6.99:1, channels 2.16 um, 2,176 retiming registers above their slices).
