T8: top with the denser grid, gate chains and shift-mode repair
================================================================

Commit 102743d (flow), RTL md5 3430d0d5 and a38e05bb (the partition's checks changed after the
freeze; both synthesized netlists are byte-identical to the frozen RTL's). The floorplan and
placement read the partition abstract of the views stage as now written (obstructions over the
whole outline, the same for the placed and the routed partition); the clock tree, routing and
ECO stages read run P7's timing views (``TOP_VIEWS``), since the partition's ECO (run P9) was
still routing. Seven threads, beside the partition's ECO on eight.

Run T7's sign-off answered by this run:

- Static drop: M8 and M9 straps at a 6.4 um pitch instead of 11 and 10, a bump checkerboard at
  35 um with 20 um pads instead of 50 um with 16 um pads (170 bumps, 804 source points a rail
  instead of 216), and the rows along the core's south and north edges blocked and cleared of
  tap cells, since the grid leaves their outer rails without a via stack.
- Port skew: each ``core_clk`` column gets a second delay chain from its tap for its clock
  gates, and both chains are tuned to the same target.
- Shift mode: a stage after the tree repairs slew on ``test_mode``, and setup and hold in the
  shift constraints; the shift constraints hold the tied-off enable of the last station's east
  clock gate at 1.

Grid probe
----------

``scripts/grid_probe.tcl`` rebuilds the top's grid on a routed layout and runs OpenROAD's static
drop analysis with the instance powers and layer resistances of a sign-off run of the same layout.
On run T7's finished layout, with the powers of T7's sign-off run (each partition 79.7 mW, taken by
the analysis at the middle of its supply pins):

.. list-table:: Worst drop at the partitions
   :header-rows: 1

   * - Grid
     - Bumps
     - VDD
     - VSS
   * - M8 11 um, M9 10 um (T7)
     - 50 um, 16 um pads
     - 3.30%
     - 
   * - M8 and M9 6.4 um
     - 50 um, 16 um pads
     - 2.33%
     - 
   * - M8 and M9 6.4 um
     - 40 um, 16 um pads
     - 1.83%
     - 2.16%
   * - M8 and M9 6.4 um
     - 35 um, 16 um pads
     - 1.53%
     - 1.86%
   * - M8 and M9 6.4 um
     - 35 um, 20 um pads
     - 1.48%
     - 1.66%

The first row reproduces T7's sign-off figure (3.30% on VDD at u_part0). M8 straps wider than
2 um stop the grid stage (PDN-0107). The VSS column leaves out T7's bottom row, whose rail had no
via stack (12.7% in every probe). In run T8's layout the bump array is 34 x 5, with 804 source
points on the M9 straps of each rail.

Clock tree
----------

.. code-block:: text

    clock core_clk core_clk_column_0: partition registers 751.9 ps, top registers 778.8 ps, target 781.9 ps, 10 chain cells, head BUFx4_ASAP7_75t_L
    clock core_clk core_clk_gates_0: partition registers 751.9 ps, top registers 782.6 ps, target 781.9 ps, 8 chain cells, head BUFx4_ASAP7_75t_L
    ...
    clock core_clk core_clk_gates_7: partition registers 748.7 ps, top registers 782.3 ps, target 778.7 ps, 7 chain cells, head BUFx3_ASAP7_75t_L

Every chain ends within 9 ps of its target (placement estimate). The gate chains came out two or
three cells shorter than the register chains. After the tree the ``core_clk`` registers arrive at
741.0 to 837.0 ps (mean 778.2; T7 715.1 to 914.6).

The shift-mode stage found 8 slew violations (``test_mode`` among them; 42 buffers), one setup
miss (``core_reset_root``, repaired to +30.7 ps) and 4 hold misses, the worst -346 ps at
``u_part0/scan_in[5]``, repaired with 20 hold buffers to +6.3 ps.

Global routing
--------------

102 overflows (T7 141):

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              583798        181915           31.16%             3 /  0 / 34
    M4              566423        170768           30.15%             3 /  0 / 51
    M5              452950         36620            8.08%             0 /  2 /  2
    M6              389262         64140           16.48%             2 /  0 / 15
    Total          2871343        578493           20.15%             8 /  2 / 102

.. list-table:: After global routing (flow estimate)
   :header-rows: 1

   * - Clock
     - Register arrival at SS (ps)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - core_clk
     - 748.6 to 853.0, mean 792.7
     - +4.0
     - +0.7
   * - serdes_clk
     - no register of the top's own
     - +43.8
     - +357.0
   * - ahb_hclk
     - 115.6 to 203.8
     - +373.0
     - +14.3

30,609 cells (LVT 14,098, RVT 15,879, SLVT 632, 2.1%), 4,189 um2 of cells.

Detailed routing
----------------

``make route-top``, seven threads, from 18:42: 3 h 04 min, 0 violations, 339,853 um of wire (M7
1,076 um) and 361,810 vias. Violations after each iteration::

    16036 4350 4165 1161 567 373 314 256 239 225 212 174 129 37 34 34 9 8 6 7 6 5 2 2 2 15 7 6 6 2 ... 1 0

The router's peak was 24.2 GB (T7's record gave 16 GB for its late iterations). Beside it, the
partition's ECO of run P10 (peak 28.9 GB in its own run) was killed by the kernel's out-of-memory
killer 40 minutes into its first routing iteration::

    Out of memory: Killed process 1741 (openroad.bin) total-vm:29886436kB, anon-rss:28907524kB

A top's detailed routing and a partition's ECO routing do not fit side by side in this machine's
47 GB.

Sign-off before the ECO
-----------------------

As for T7, T8's routed database was finished in a scratch folder without the ECO stage
(``flow/finish.tcl`` and ``flow/gds.py``), and ``signoff run`` judged it with run P9's partition views
and GDS, every check but DRC and mutants (``--only``, 27 minutes). It ended SIGNOFF FAIL with 20
checks passed; the two failures are pending rows that no longer cover a miss (macros and ir), so
every miss left is one of the three open checks:

.. code-block:: text

    PASS  crossings    8 of 8 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  macros       7 of 8 items passed
            fail pending/*: nothing fails under the pending row dispur_pcs:macros: remove the row
    FAIL  ir           2 of 3 items passed
            drop/VDD: 1.483 % (at most 2), 10.4 mV at u_part6 (995.976, 85.477)
            drop/VSS: 1.6649 % (at most 2), 11.7 mV at u_part3 (542.376, 85.093)
    OPEN  slack        33 of 36 items passed
            fail hold/func/FF: -6.5e-05 ns (at least 0), bus_response_data[46]/QN to bus_request_data[3]/SI; 1 of 13333 endpoints miss
            fail setup/shift/SS: -0.026748 ns (at least 0), core_rst_n to u_ahb_slave.core_in_reset/D; 1 of 13475 endpoints miss
            fail hold/shift/FF: -0.001012 ns (at least 0), scan_in[51] to ahb_hrdata[21]/SI; 2 of 13424 endpoints miss
    OPEN  clocks       15 of 16 items passed
            fail slew/shift/TT: 72.951 ps (at most 60), g_column[7].u_station.east_data[14]/CLK; 1 of 4770 pins over
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 20 pins over; worst _13748_/A2 0.1381 ns (at most 0.11), _13758_/A2 0.138 ns (at most 0.11)

.. list-table:: Sign-off before the ECO, runs T7 and T8
   :header-rows: 1

   * - Item
     - T7
     - T8
   * - static drop VDD / VSS
     - 3.30% / 13.56%
     - 1.48% / 1.66%
   * - core_clk port skew at SS
     - 60.9 ps (limit 44.4)
     - passes
   * - setup func at SS
     - -11.8 ps
     - +5.0 ps
   * - hold func at FF
     - passes
     - -0.07 ps (1 endpoint)
   * - setup shift at SS
     - -73.2 ps
     - -26.7 ps (another reset path through the bypass)
   * - hold shift at FF
     - -202.7 ps (scan inputs into the partitions)
     - -1.0 ps (2 endpoints of the AHB chain)
   * - signal pins over 110 ps at SS
     - 46 (test_mode 6.72 ns)
     - 20 (worst 138 ps)
   * - crossings, constrained, macros, gatesim
     - fail
     - pass

The drop matches the grid probe's forecast for this grid and these bumps. The shift-mode stage ran
after the clock tree, on placement estimates, with a 30 ps setup margin; routing took more than that
from the reset path to the AHB slave's ``core_in_reset`` register, and a picosecond of hold from two
AHB chain inputs. The ECO stage repairs slew and hold in the functional constraints only, so these two
items need a shift-mode pass of their own on the routed database. Its ECO stage, on P9's views, found
398 slew violations at the 85 ps margin, 8 setup endpoints inside its 25 ps margin and 23 hold
endpoints, and was routing 4,693 nets again at commit time.

.. image:: img/dispur_pcs_route.png
