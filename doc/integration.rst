============================
Dispur-PCS integration notes
============================

Dispur-PCS is delivered as the hard block ``dispur_pcs``, one per SerDes edge, with eight placements
of the hard partition ``pcs_partition`` inside it. The ports, registers and the outcomes at them are
in the interface specification. These notes give what the chip needs to place, connect, clock, power
and test the block.

Hand-off views
==============

Both revisions ship. A0 closes on the base figures, and B0 is an ECO of the routed A0 databases with
the clock tree, macros, pins and power grid frozen. The abstracts and the pin order are therefore the
same in A0 and B0.

``make handoff`` writes the views of both revisions, ``make handoff-a0`` and ``make handoff-b0`` one
of them. Each level has a folder of its own, ``build/handoff/A0/pcs_partition/`` and
``build/handoff/A0/dispur_pcs/``, and the same under ``build/handoff/B0/``. A folder is written afresh
each time, so nothing of an earlier hand-off stays in it, and ``md5sums.txt`` beside the two folders
lists the checksum of every file. In the table, ``LEVEL`` stands for ``pcs_partition`` or
``dispur_pcs``.

.. list-table:: Views per level and revision
   :header-rows: 1
   :widths: 18 26 56

   * - View
     - File
     - Content and use
   * - GDS
     - ``LEVEL.gds``
     - Full layout. The top's includes the partition's. For chip assembly, DRC and LVS.
   * - LEF
     - ``LEVEL.lef``
     - Abstract with outline, pins, supply pins and obstructions. For the chip floorplan and routing.
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing model of the level at each corner. For chip timing.
   * - netlist
     - ``LEVEL.v``
     - Verilog netlist without supplies, scan stitched. For chip simulation, equivalence and scan.
   * - netlist with supplies
     - ``LEVEL_pg.v``
     - The same netlist with ``VDD`` and ``VSS`` connected to every cell. For LVS and power-aware
       simulation.
   * - SPEF
     - ``LEVEL.spef``
     - Parasitics of the level's own wires, extracted from the final layout. For chip timing with
       the block's wires.
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The level's constraints in each mode, the same files that its sign-off reads.
   * - pin order
     - ``LEVEL_pin_order.csv``
     - Edge, order, layer and place of every pin (section Pin order).
   * - clock latency
     - ``dispur_pcs_clocks.txt``
     - Clock arrival at the top's own registers at each corner, the reference of the port budgets
       (section Clock latencies and port references).

The B0 folders hold the B0 constraints, which raise the hold uncertainty to 10 ps and lower the
signal transition limit to 85 ps. Their file names are the same as in A0.

How each view is made
---------------------

Every view is taken from the level's final database, after the last ECO and the filler. The
finishing stage writes the netlists, extracts the SPEF and writes the GDS. The partition's LEF and
Liberty come from its view stage on the routed partition (``make final-views-partition``), the same
files that the top's last stages and its sign-off read. The top's LEF and Liberty come from the
hand-off's own view stage, which reads the top's final database with the partition's routed views as
the libraries of its eight partitions. B0 makes its views by the same stages from the B0 databases.
The pin order is written from the final database of each level by ``scripts/pin_order.tcl``.

The Liberty views of both levels are made in the same way. Each corner is timed in a session of its
own, on the extracted wires with the clocks propagated, because with several corners loaded the fast
view would get the slow clock to output and hide hold misses. The constraints are read without their
input drivers and derates, since the timing model would otherwise count the driver of the clock port
into every arc. Each model is written once with the clocks propagated and once with ideal clocks, and
the two give the internal clock latency and the data path of every setup and hold check, which are
then derated by 5% early and late, as the specification's section Clock distribution describes. The
arcs from a clock to an output carry no derate. The chip therefore applies its own driver, load and
derates at the block's ports, and derates those arcs as cell delays.

The partition's abstract has one obstruction over the whole outline on each layer from M1 to M6, the
layers of its routing and grid, so that every set of its views gives the top the same obstructions.
The top's abstract is the tool's own. Its obstructions cover the extent
of the top's layout on every layer up to M9, and its ``VDD`` and ``VSS`` pins hold the whole supply
grid of the top, of which the chip reaches the M9 straps (section Power).

During the flow the partition's views are also built from its placed database, for the top's
floorplan and placement, and from its globally routed one, which lets the top's clock tree and
routing start while the partition is routed. Neither set ships.

Runs behind the views
---------------------

Earlier, ``make handoff`` had written views of the previous layout, of the RTL before the
lane FIFO drain and the AHB orphan request: the partition's A0 views from run P16
and its B0 views from run P19 (byte for byte run P17), the top's A0 views from run T21 and its B0
views from run T22 (run record ``runs/t21_t22_clock_slew_b0_top.rst``). They no longer match the
RTL. On the present RTL the partition signs off in A0 (run P21) and B0 (run P22), and the top
ends SIGNOFF OPEN, the mutant draw only, in A0 (run T28) and B0 (run T29). ``make handoff-a0`` and ``handoff-b0`` wrote
the A0 folders from P21 and T28 and the B0 folders from P22 and T29 (run record ``runs/t28_t29_hold_cells_reset_budget.rst``), with the
final databases kept by ``-o``. The top's Liberty views are timed with the partitions as views,
which carry no arc for the reset ports in shift; the top's stages hold each partition's reset pin to
a budget for that path (specification, section Repair and the B0 margins), and flat timing of T28
and T29 passes in every mode and corner. The pin order of each level is the same in B0 as in A0, row for
row, which the hand-off rule checks with ``cmp`` before it writes the B0 folders.

Pin order
=========

The pin-order file of each level is a table of comma-separated values with one row for each pin
shape.

.. list-table:: Columns of ``LEVEL_pin_order.csv``
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Content
   * - ``pin``
     - port name, with the bit index in brackets
   * - ``direction``
     - ``input``, ``output`` or ``inout``
   * - ``edge``
     - ``N``, ``S``, ``E`` or ``W``, the edge of the die that the pin box touches, or ``area`` for a
       supply pin
   * - ``order``
     - place along the edge from 1, west to east on the north and south edges and south to north on
       the east and west edges
   * - ``layer``
     - metal layer of the pin
   * - ``x_um``, ``y_um``
     - centre of the pin box in um, from the south-west corner of the die
   * - ``width_um``, ``height_um``
     - size of the pin box in um

The table is written from the level's database. The script stops without writing it when a signal
pin has no shape or its box does not touch exactly one edge of the die. The partition's supply pins
are its M6 straps and follow the edge pins as ``area`` rows, from south to north. The top's supply
has no pin of its own in its database, so its table holds the signal pins alone, and its supply pins
are in its LEF.

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Level
     - North
     - South
     - East
     - West
     - Supply rows
   * - ``pcs_partition``
     - 526
     - 258
     - 0
     - 0
     - 62 (31 straps of each supply)
   * - ``dispur_pcs``
     - 2,242
     - 2,050
     - 0
     - 201
     - none

Pins are placed in ascending index from west to east along the north and south edges. On the north
edge each slot's group of pins stands above its slice, in the order ``ing_valid[t]``, ``ing_port[t]``,
``ing_credit[2t]``, ``ing_credit[2t+1]``, ``ing_data[66t]`` to ``ing_data[66t+65]``. On the south edge
``ser_data[32l]`` to ``ser_data[32l+31]`` stand below lane ``l``. ``core_clk`` and ``core_rst_n`` are at
the middle of the north edge, and ``serdes_clk`` and ``serdes_rst_n`` at the middle of the south edge.

In the partition the data, clock and reset pins are on M5. The configuration, status and scan pins
are on M3 in one row at the middle of the north edge, bus by bus in the order ``scan_en``,
``test_mode``, ``scan_in``, ``cfg_mode``, ``cfg_enable``, ``cfg_marker_period``, ``cfg_lane_map``,
``cfg_clear_discard``, ``cfg_clear_underflow``, ``sts_discard``, ``sts_underflow``, ``sts_active``,
``scan_out``.

In the top the data pins are on M5 and the two clocks and two resets on M7. The test, AHB and AHB
clock pins are on M4 on its west edge, from north to south: ``scan_en``, ``test_mode``, ``scan_in[0]``
to ``scan_in[51]``, ``scan_out[0]`` to ``scan_out[51]``, ``ahb_hclk``, ``ahb_hresetn``, the AHB inputs
and the AHB outputs. Since the table counts the west edge from the south, ``ahb_hresp`` is first there
and ``scan_en`` is 201st.

Clocks and resets
=================

.. list-table:: Clocks and resets to supply
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Requirement
   * - ``core_clk``
     - 1.125 GHz. Runs while ``core_rst_n`` is asserted, for at least four cycles, so that the reset
       reaches every register through the reset tree.
   * - ``serdes_clk``
     - 805.664 MHz, the transmit word clock shared by the 64 SerDes lanes of the edge. Runs while
       ``serdes_rst_n`` is asserted, for at least four cycles, before any port is enabled.
   * - ``ahb_hclk``
     - 500 MHz, the AHB fabric's clock.
   * - ``core_rst_n``
     - Active low, asserted for at least four core cycles. Assertion and release may be asynchronous,
       since the block synchronizes them. ``ing_credit`` is 0 from the assertion on. The encoder's
       credit counters must reset with the same signal.
   * - ``serdes_rst_n``
     - Active low. Assertion and release may be asynchronous.
   * - ``ahb_hresetn``
     - Active low, synchronous to ``ahb_hclk`` as the fabric delivers it, within the AHB input budget.

The three clocks are asynchronous to each other, and the block's constraints treat every crossing
between them as asynchronous. A reset of one domain alone is allowed at any time, and its effects are
listed in the interface specification, section Resets at the ports.

Clock latencies and port references
===================================

The Liberty views count every arc from the clock ports and carry the block's clock latency in it, so
chip timing with them needs no figure from this section. The references matter where the chip budgets
a path with the block's constraints, and for the clocking of the encoder cluster and the AHB fabric.

Each budget counts from the mean arrival of its clock at the top's own registers of that clock,
taken at each corner with the eight partitions as timing views (the interface specification, section
Top ports). An encoder register whose clock arrives with that mean has the whole input budget for its
clock to output and its wire to the port. Each picosecond by which its clock leads the mean adds to
that time, and each picosecond by which it lags takes from it. An encoder register that takes
``ing_credit`` on a clock with that mean has the output budget for the wire from the port and its own
setup. The minimum delays are 0, so the data may change no earlier than the reference edge.

.. list-table:: Port references (``func``)
   :header-rows: 1
   :widths: 26 16 22 36

   * - Ports
     - Budget
     - Reference
     - Latest recorded latency
   * - ``ing_valid``, ``ing_port``, ``ing_data``
     - input 400 ps
     - ``core_clk`` mean at the top's registers
     - retiming registers at a mean of 715.7 ps at SS (700.1 to 746.1 ps) and 446.4 ps at FF (436.0
       to 464.2 ps) on the sign-off's extracted wires of run T19 (``scripts/column_latency.tcl``);
       mean 702.3 ps at SS after its tree stage
   * - ``ing_credit``
     - output 490 ps
     - ``core_clk`` mean at the top's registers
     - as above
   * - AHB inputs, ``ahb_hresetn``, AHB outputs
     - 1.0 ns each way
     - ``ahb_hclk`` mean at the top's registers
     - 76 registers at a mean of 117.5 ps at SS (62.4 to 143.0 ps) and 77.4 ps at FF in run T21's
       hand-off clock latency file
   * - ``ser_data``
     - output 435 ps
     - ``serdes_clk`` port
     - none, the top has no ``serdes_clk`` register
   * - ``core_rst_n``, ``serdes_rst_n``
     - at most 888.889 ps to the synchronizers, no hold check
     - their clock ports
     - none, timed from the port

The top's registers on the ``core_clk`` ports stand within 55.2 ps of the mean (port skew in run
T19's sign-off), and the columns' means spread from 707.8 to 728.8 ps at SS and from 442.0 to
452.7 ps at FF (run T19, column table in its run record).
``ser_data`` leaves the partitions' registers without a top register between, so the trunk, the
partitions' own tree and the output path all count against its 435 ps budget, and the Liberty's arcs
from ``serdes_clk`` to ``ser_data`` hold that whole path. In ``shift`` every port is timed against the
tester with a 3.0 ns budget from the same references, and the resets from their clock ports with
100 ps of input delay.

The hand-off clock latency file of run T21 gives core_clk at the top's 4,662 core-clock registers
(retiming registers, register stations and the register block's core side) from 635.4 to 691.7 ps
at SS (mean 658.5 ps), 485.6 to 529.4 ps at TT (mean 503.3 ps) and 398.3 to 436.8 ps at FF (mean
413.2 ps); B0 (run T22) keeps the tree and reads the same means to 0.1 ps, with the latest register
0.7 ps later at SS and 1.1 ps later at FF. The retiming registers alone, the ``ing_*`` ports'
registers, sit later than that mean (the table above). The latencies move with the clock tree of
each build. Run T17's tree stage, the first with the
present trunk of BUFx16f cells on M6, brought the partitions' registers 76 ps earlier at SS (run T18
repeated it from an empty build folder), and the
top's column chains place its own registers 30 ps after the partitions' registers at SS (the
specification, section Clock distribution). The clock latency file of each hand-off gives the
arrivals of its own database at SS, TT and FF, with the count of registers and their earliest and
latest arrival, and those are the figures to assume for that revision.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``.

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 18 82

   * - Level
     - Pins
   * - ``pcs_partition``
     - M6 straps across the partition from x = 1.08 to 147.96 um, 0.288 um wide, one of each supply
       every 5.4 um (31 of each), the lowest a ``VSS`` strap at y = 1.593 um. The top lands its M7
       straps on them.
   * - ``dispur_pcs``
     - The LEF pins ``VDD`` and ``VSS`` hold the top's whole supply grid. The chip connects to its M9
       straps, 1.6 um wide and running north to south, one of each supply every 6.4 um, under an M8
       mesh of the same pitch.

The chip's bumps feed the M9 straps. The top's grid stage lays a checkerboard of bumps over the block,
and sign-off takes the points where each pad meets the M9 straps of its net as the power sources. The
block's drop figures hold for that array or a denser one.

.. list-table:: Bump array assumed by sign-off
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - array
     - 34 columns by 5 rows at a 35 um pitch, 170 bumps, centred on the die
   * - pad
     - 20 um square on the M9 straps
   * - centres
     - x = 34.428 + 35i um (i = 0 to 33), y = 20.045 + 35j um (j = 0 to 4)
   * - supply
     - ``VDD`` where i + j is even, ``VSS`` where it is odd, 85 bumps each, the south-west bump ``VDD``
   * - source points
     - 804 for each supply, three along each M9 strap under its pad

The static IR-drop budget of 3% per rail is split into 2% for the top and 1% for each partition, so
the chip's own grid up to the bumps is outside the block's budget. Run T19's sign-off read 1.665% at
the top with this array (1.48% on ``VDD`` and 1.67% on ``VSS`` in run T16's). Each residue macro counts 1.2 mW.

Encoder obligations
===================

The encoder cluster drives the ingress slots and takes the credits. It must:

* reset its credit counters with ``core_rst_n``, so that both sides start from zero outstanding
  credits,
* send a block on a line only with a credit for that line, using line ``2s + q`` for a 25G port and
  port 0 (line ``2s``) for a 50G slice and for both slots of a 100G pair,
* in 100G, when it sends two blocks of a port in one cycle, put the earlier block of the stream on
  the lower slot of the pair,
* spend every credit that it holds for a port that is not active (disabled, or enabled and waiting
  to activate), for example on idle blocks, which are then discarded, because a port that is
  re-enabled in a mode with fewer credits (or with a short marker period) stays inactive until
  enough of them are spent,
* return a block soon enough after each credit to keep the line rate (the specification's section
  Throughput and the credit loop gives the allowed response per mode),
* expect no credits during a marker round, since the markers take those gaps,
* count every credit pulse on a line, including one that can appear in the cycle after a port's
  enable bit has been cleared, because the block counts it as outstanding.

Software obligations
====================

Software must:

* change ``MODE`` and ``LANE_MAP`` only while the ports of the slice (and of its 100G pair) are
  disabled, and check that ``ACTIVE`` is clear before writing them,
* program a lane map that is a permutation of the port's VLs over the positions that the mode uses
  (the specification, section Lane map),
* set both slices of a pair to 2 for 100G and enable the port with bit ``4k``,
* write ``MARKER_PERIOD`` before enabling a port, because the port latches it at activation,
* after setting an enable bit, wait for ``ACTIVE`` before counting on traffic, because activation can
  wait for the encoder to spend surplus credits,
* clear ``DISCARD`` and ``UNDERFLOW`` bits by writing 1, and expect an ``UNDERFLOW`` bit on each lane
  of a port that was disabled while it ran,
* allow for 6 (partition 0) to 15 (partition 7) AHB wait states on an access to a partition register
  (the specification, section Register block),
* reprogram the configuration after a core reset, during which accesses to the partition registers
  end with ERROR and ``TOP_STATUS[0]`` is set.

Scan
====

The block has 52 scan chains on ``scan_in[51:0]`` and ``scan_out[51:0]``. Chain ``6p + c`` is chain
``c`` of partition ``p``, where chains 0 to 4 are on ``core_clk`` and chain 5 on ``serdes_clk``.
Chains 48 to 50 are the top's ``core_clk`` chains and chain 51 its ``ahb_hclk`` chain. No chain crosses
a clock domain, and each holds at most 3,000 flip-flops. The chain lengths are given with the
netlist.

Shift runs at 100 MHz on all three clocks with ``scan_en`` and ``test_mode`` at 1. In functional
operation both are 0. With ``test_mode`` at 1 the reset synchronizers pass the reset ports through,
so the tester controls the resets, and the reset ports must be held inactive during shift. The first
stages of the data synchronizers, both stages of the reset synchronizers and the residue macros are
outside the chains. Clock gates are enabled by ``scan_en`` during shift.

Estimates from the residue macro model
======================================

The residue macro ``fakeregfile_64x64`` has Liberty only at typical. The flow and sign-off time it
with that view at SS, TT and FF, derated by 10%. The view gives 218 ps from clock to ``rdata_out`` and
50 ps of setup and hold at the inputs (the specification, section Residue memory). Every figure that depends on the
macro's own timing or power is therefore an estimate:

* the setup and hold slack of every path into or out of a macro, at every corner and in both levels'
  sign-off, among them the partition's worst setup path, from the read arbitration to ``raddr_in``
  (run P5),
* the clock tree to the macros' ``wclk`` and ``rclk``, which the tree builder aligns by the macro's
  insertion delay from the same view and which arrives about 78 ps ahead of the flip-flops that
  launch the macro inputs (run P5),
* the macros' power, a fixed 1.2 mW each, so 76.8 mW of run T19's 653.2 mW on the workload at TT, and
  the static IR drop at the macros, which rests on it.

No data port of either level reaches a macro without a register between, so the data arcs of the
Liberty views and the port budgets do not rest on the macro model. The kit has no layout of the
macro either, and the GDS of each level holds an empty ``fakeregfile_64x64`` cell at each of its
places, 8 in the partition and 64 in the top, which the chip's DRC and LVS must take as a black box.
