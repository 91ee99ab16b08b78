P5: partition clock tree, repair and routing
=============================================

Commit bd36db6 onward, RTL md5 bb7b7b84, from the placement of run P4. Stages ``make
cts-partition``, ``global-route-partition``, ``route-partition`` and ``final-partition``, eight
threads.

Clock tree
----------

The first attempt left ``scan_en`` and ``test_mode`` free in the flow, as planned for shift hold
repair. Setup repair then started from::

    0* | ... | -663.149 | -9336.4 | -7812.7 | 84 | ing_credit[1]

With ``test_mode`` free, the reset synchronizers' bypass joins ``core_rst_n`` through the whole
reset tree to the ``ing_credit`` gate, a path that exists in no mode. The run was stopped, and the
flow now frees only ``scan_en``.

The second run (``flow/cts.tcl``, LVT buffers, root BUFx16f, sink clusters of 16 within 20 um, clock
wires estimated on M5) built trees for both clocks in 811 s, repair included.

.. list-table:: Register clock arrival at SS after the tree (flow estimate)
   :header-rows: 1

   * - Clock
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Spread (ps)
   * - core_clk
     - 14,076
     - 300.9
     - 361.9
     - 395.3
     - 94.4
   * - serdes_clk
     - 439
     - 121.9
     - 129.0
     - 138.8
     - 16.9

The builder gave the residue macros' ``rclk`` and ``wclk`` a tree of their own that arrives about
78 ps ahead of the flip-flops (308.7 ps against 386.6 ps on the worst read-address path after global
routing). That is the early tap that the specification plans for the macros' hold, from the builder
rather than from a script.

Repair after the tree, with the margins chosen for B0 (hold 6 ps beyond the 5 ps uncertainty at FF,
slew to 85 ps):

- ``repair_design -slew_margin 23``: 2,789 buffers in 179 nets, most of them on ``scan_en``, which
  the placement had left unbuffered under its case analysis.
- ``repair_timing -setup``: from -73.8 ps (75 endpoints, the macros' ``ren_in`` and ``raddr_in``) to
  +0.26 ps, with 291 cells swapped to a faster Vt, 5 sized up and 16 buffers.
- ``repair_timing -hold``: from -73.4 ps on 4,225 endpoints to +6.0 ps with 4,509 hold buffers (3.4%
  more area). The worst misses were scan shift paths (``merge_select_q[3]/SI``), where a register's
  output feeds the next scan input directly across 90 ps of clock spread.

After detailed placement: core_clk setup +1.6 ps and hold +1.6 ps, serdes_clk setup +494.8 ps and
hold +6.6 ps (SS setup, FF hold). Cells 77,571 (LVT 29,459, RVT 47,437, SLVT 675), cell area
11,709 um2.

Global routing
--------------

M2 to M6 with a quarter of each layer held back. No overflow::

    M2   545934   227855   41.74%   0 / 0 / 0
    M3   790676   357328   45.19%   0 / 0 / 0
    M4   607604    66105   10.88%   0 / 0 / 0
    M5   605106    47072    7.78%   0 / 0 / 0
    M6   402376     1073    0.27%   0 / 0 / 0

Repair on global-route parasitics found 191 slew misses (158 buffers) and setup at -83.9 ps on 393
endpoints, again the macros' read addresses, repaired to -0.0 ps on one endpoint; hold at -10.4 ps
(983 endpoints, led by ``steer_data[3]/D``) took 907 more hold buffers. The stage took 2,201 s,
most of it in setup repair. Register arrival at SS: core_clk 322.5 to 417.4 ps (mean 381.5),
serdes_clk 126.7 to 157.8 ps. Cells 78,671 (SLVT 997), cell area 11,813 um2.

The worst setup path after global routing runs from ``u_residue.nonempty[2]`` through 20 levels of
the read arbitration to ``u_macro/raddr_in[0]``, with the macro's 50 ps setup and its clock 78 ps
ahead of the launching register.

Detailed routing
----------------

``detailed_route`` on M2 to M6 took 3 h 28 min on eight threads (26 CPU hours, 25.7 GB at its
peak). Violations after each iteration: 24,568, 3,695, 2,680, 91, 9, 9 and 0. Wire length
407,702 um (M2 104,486, M3 205,029, M4 67,940, M5 29,250, M6 995 um), 794,131 vias. The first
iteration alone took 55 minutes.

Finishing
---------

``make final-partition``: filler and decap cells, netlist, extraction with the platform's OpenRCX
rules and the GDS. Filler placement first stopped with ``[ERROR DPL-0050] No fillers found for
LVTN``, since each gap needs fillers of its neighbours' Vt; the filler list now has all three Vt.
Timing at SS on the extracted wires (flow report, the sign-off run times every corner itself):

.. list-table:: pcs_partition after routing (SS, extracted, clocks propagated)
   :header-rows: 1

   * - Clock
     - Register arrival (ps)
     - Setup WNS (ps)
     - Hold WNS at SS (ps)
   * - core_clk
     - 194.1 to 277.6, mean 246.1
     - +98.6
     - -8.6 (10 endpoints)
   * - serdes_clk
     - 79.8 to 83.3
     - +576.9
     - +35.5

The clock wires estimated on M5 during the flow put core_clk's registers about 135 ps later than
extraction does, so the repair after the tree and after global routing worked against a slower
tree than was built. Hold was repaired at FF with the estimate; ten endpoints miss hold at SS on the
extracted layout.

.. image:: img/pcs_partition_route.png

Sign-off
--------

``signoff run signoff/pcs_partition.toml`` on the routed partition (commit 94fdbef's flow and the
configuration of that commit), started 02:18 and still in its timing audit at the time of this
record. Passed: lock, design, bench, coverage, mutants, size, structure, equiv, rtl, placement,
macros, grid, routing (0 router violations), drc, lvs and corners; antenna is N/A (the kit has no
antenna rules). Timing on signoff's own extraction: func setup +92.8 ps at SS, hold +1.8 ps at FF
and +14.2 ps at SS, so A0 holds with its 5 ps uncertainty but 1.8 ps is under B0's extra 5 ps.

Failed, each listed in ``signoff/pending``:

- crossings: 32 crossings unlisted, because the final netlist names the write pointer's and the
  underflow toggle's registers after their synchronizer's input
  (``u_write_pointer_sync.data_in[2]``). The entry now names them.
- parasitics, power and ir: "271 of 79673 loaded nets have no or partial parasitics (unrouted or
  open?): ser_data[0], sts_underflow[6], ser_data[255] ..." and "the parasitics do not fit the
  layout (pin ser_data[162]:8 not found)". Yosys names each output register after its port, so the
  register ``ser_data[162]`` and the net ``ser_data[162]`` share a name and the SPEF node
  ``ser_data[162]:8`` is ambiguous.
- electrical: "slew/func/SS: 624 pins over; worst ...group_mask[0]/D 6.066 ns". 512 of them are
  the macros' ``wmask_in``, the others constant inputs of the reset synchronizers, the packers and
  the credit ports. One tie cell drives each group across the partition, and no stage of the flow
  gives each load its own. "port_buffers: 68 ports meet logic with no buffer or pad".
- slack: "setup/shift/SS: -0.01573 ns, core_rst_n to core_reset_root/D". With ``test_mode`` high
  the port reaches the register through the synchronizer bypass, and the 450 ps bound counted the
  input delay's reference latency as well. The shift constraints now bound it at one core period.
- gatesim: all 18 runs fail within 2.6 ns ("word 90d65971 on a lane with no expected data" at
  1.378 ns). The bench checks ``ser_data`` at every serdes edge while ``serdes_rst_n`` is low; the
  reset reaches the output registers only through its synchronizer, so the RTL shows X there, which
  the bench skips, and the netlists from random states show random words.

After the run
-------------

The bench now lets a lane that expects no data send anything until the fourth serdes edge of a
reset and requires 0 after it (interface, section Resets). ``signoff run --only gatesim`` on the
same netlists then passed all 18 runs (synthesized and final netlist, three random starts each,
582 s).

Own checks on the routed partition (run P5's database, sign-off's extracted parasitics):

- ``make check-scan-partition``: all six chains shift (2,803 to 2,804 flops on core_clk in chains 0
  to 4, 397 on serdes_clk in chain 5), 14,415 scan flops, 92 plain flops in synchronizers.
- ``make check-metrics-partition``: SLVT 997 of 78,671 cells (1.27%), hold buffers 5,531 cells and
  548.9 of 11,812.7 um2 (4.65%), utilization 57.05%. B0 forecast: 79 endpoints under 5 ps of hold
  slack at FF and 58 signal nets over 85 ps at SS, 137 changes or 0.17% of the cells against the
  4% cap.
