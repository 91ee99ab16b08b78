T24 to T27: the top's port buffer and tree buffer stage, and the top's B0
========================================================================

Run T23's final database failed two items of its sign-off (run record P21 and T23): core_clk port
skew 47.6 ps at SS against 44.4, and one pin at 163 ps of slew, ``ahb_hclk_port_buffer/A``,
against 110. This record covers the stage that mends both on T23's routed database, the A0
sign-off of its result (T24), the top's first B0 on it (T25), a second A0 (T26) for what T25's
sign-off found, and its B0 (T27). Every stage ran with eight threads; each sign-off with the
thread count given.

Causes, on T23's final database
-------------------------------

Probes in OpenROAD on T23's ``6_final.odb`` with sign-off's SS extraction (not committed):

- The AHB clock port sits on the west edge at (0.12, 84.78) um, beside ``u_part0``. The tree stage
  creates its buffer there, but T23's tree stage left it at (83.81, 171.99) um, next to the AHB
  tree's BUFx16f root north of ``u_part0``; the west margin at the port has free rows. The port's
  net then runs about 170 um on M4 to M6 (21.1 fF), which the driving cell of the constraints
  takes to 163 ps. On the placement estimate at SS (kit wire values, clock wires on M5), which
  read 179.9 ps for that layout, a buffer at the port moves the long wire to its output: the
  root's input then read 133 to 178 ps for any size from BUFx4 to BUFx16f. At the bend of the
  route, in the channel above ``u_part0``, a BUFx8 at SLVT read 81.0 ps at its input and 52.3 ps
  at the root.
- Port skew: the late registers are column 0's retiming registers on two split leaf buffers
  (``clknet_leaf_13_core_clk_column_0_split_0/1_buffer``), 50.3 and 46.2 ps after the mean of the
  2,178 port registers (671.4 ps). The clock stage had already taken both split buffers to SLVT;
  it only changed a register's own driver. Column 0's port registers spread from -5.0 to +50.3 ps
  about the mean. Swapping the cells above them on sign-off's wires, one at a time, moved the
  worst register to +43.3 (its leaf buffer, BUFx8 LVT to SLVT), then +35.0 (the BUFx4 split buffer
  above it), with no other register of the subtree leaving the window.

Run T24: the port buffer stage and the clock stage's walk up the tree
--------------------------------------------------------------------

A stage after resize, ``5_4_move`` (``flow/port_buffer_eco.tcl``, commit 96ea3da), moves the port
buffer to the bend of its route (the port's x, the root's y for a port on the west or east edge)
as a BUFx8 at SLVT, legalizes it with every other cell locked, and routes its nets again with
the M1 and M2 nets over its new site and the access pin net that the resize stage also routes
(799 s; the router went 29, 1 and 0 violations)::

    port buffer eco: port ahb_hclk at (0.12, 84.78), root clkbuf_0_ahb_hclk_port at (84.40, 171.31), buffer at (83.81, 171.99), bend (0.54, 171.31) um
    port buffer eco: ahb_hclk_port_buffer BUFx8_ASAP7_75t_SL at (0.65, 171.45) um, 0.24 um from the bend
    port buffer eco: 4 nets routed again: ahb_hclk, ahb_hclk_port, scan_in[0], net21820

The first attempt took the bend on the wrong side (the port's centre is 0.12 um inside the die,
so the edge test missed it), and the legalizer put the buffer inside ``u_part0``'s span at
(12.42, 84.78); the stage failed its own check of 10 um from the bend and stopped.

The clock stage (``flow/clock_slew_eco.tcl``) now, with ``PORT_SKEW_ANCESTORS=1`` (set for the
top only), walks up the tree from a port register that its own driver's swaps leave outside the
window, giving each buffer above it a faster threshold where no port register of the clock
leaves the window or goes further outside it and the buffer's clock pins stay within 55 ps. It
stops at a cell that is not a buffer or an inverter and at the tree stage's trunks and chains.
On T24 (22 s)::

    clkbuf_leaf_13_core_clk_column_0 BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL above it: g_column[0].u_retime.slot_data[100]/CLK 721.5 to 714.5 ps
    clknet_1_1_0_core_clk_column_0_split_0_buffer BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL above it: g_column[0].u_retime.slot_data[100]/CLK 714.5 to 706.2 ps
    clkbuf_leaf_1_core_clk_column_0 BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL above it: g_column[0].u_retime.slot_data[10]/CLK 712.1 to 705.6 ps
    clock slew eco: core_clk port registers within 38.3 ps of their mean at SS

The partition's clock stage, run again with the changed script, wrote a database byte for byte
equal to P21's (``cmp``), so nothing after it in the partition was run again.

Sign-off of T24 (``signoff run signoff/dispur_pcs.toml -j 7 --record``, commit 96ea3da, beside
T25's ECO)::

    PASS  electrical   13 of 13 items passed, 132 s
    PASS  clocks       16 of 16 items passed, 766 s
    OPEN  mutants      1 of 2 items passed, 1991 s
    PASS  drc          3 of 3 items passed, 3991 s
    SIGNOFF OPEN dispur_pcs (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Setup +5.9 ps at SS (``cfg_mode[32]`` to ``u_part3/cfg_mode[0]``), hold +5.4 ps at FF (shift) and
+5.7 ps (func); core_clk port skew 38.4 ps at SS against 44.4 (``g_column[3].u_retime.slot_data[15]``,
early), AHB 60.3 ps against 100; worst signal slew 104.2 ps at SS (``place17640/A``); IR drop
1.67%; 32,217 cells, 4,364.3 um2; 655.2 mW. The only open item is the mutant draw, on its ``tool:``
row as before.

Run T25: the top's first B0 on T24
---------------------------------

``make b0-top`` on T24's final database with P22's B0 views (B0 ECO 2,022 s, resize 1,059 s,
threshold 52 s, then finishing) ended within the change caps (0 added, 35 resized, 172 threshold swaps, 12
moved of 32,217 cells). Its sign-off (``signoff run signoff/dispur_pcs_b0.toml -j 8 --record``)
failed ``electrical`` at every corner and mode; it was stopped after that, before its DRC, and its
figures are not the recorded ones::

    FAIL  electrical   7 of 13 items passed, 123 s
            fail slew/func/SS: 3 pins over; worst clknet_1_1_0_ahb_hclk_port_split_1_buffer/A 0.1028 ns (at most 0.085), _09486_/A 0.08769 ns (at most 0.085)

The third pin was ``_17339_/A`` at 85.6 ps. The first is a clock pin: the AHB tree's east split
buffer, a BUFx4 at x = 162 um beside its three registers, 112 um from its BUFx24 driver at x =
50 um. B0 holds every pin to 85 ps and keeps the tree (``[frozen]`` ``clock_tree``), so only A0 can
move it. The other two are far loads of net14617: a BUFx5 at x = 72 um with five loads up to
69 um away, 91.3 ps on A0's wires. The B0 ECO took it to a BUFx10 (75.8 ps on A0's wires), the
legalizer moved the wider cell three rows, and after its net was routed again the resize stage read
88.0 ps and took it to a BUFx24 (80.7 ps before its own routing); sign-off read 87.7 ps.

Two changes followed (commit 309c079):

- The port buffer stage also moves each tree buffer whose input is over 83 ps at SS on the
  resize stage's extraction (not a trunk, chain or do-not-touch cell) 60% of the way from its
  driver to the centre of its loads, as a BUFx8 at least. On the placement estimate at SS the
  split buffer 70 um from its driver as a BUFx8 at LVT read 33.6 ps at its input and 31.5 ps at
  its registers, against 61.0 and 18.4 ps where it stood (whose routed wires read 102.4 ps).
- The top's B0 ECO (``eco/dispur_pcs_b0.tcl``) first hands the far loads of a long net to a
  buffer: a signal net with a pin over 83 ps at SS whose loads reach more than 50 um from its
  driver puts the loads beyond half that reach on a BUFx4 midway between the driver's pin and
  their centre, where setup at each of them keeps 30 ps and the point lies outside the
  partitions. A first version put the buffer at the far loads themselves; on T24 (a probe, not
  committed) it chose 15 nets, most with one load, where such a buffer shortens nothing.

Run T26: A0 again with the tree buffer move
-------------------------------------------

From T23's resize database (``5_4_resize``), as T24 but with the tree buffer move (810 s; the router
went 131, 5, 3 and 0 violations)::

    port buffer eco: tree buffer clknet_1_1_0_ahb_hclk_port_split_1_buffer (BUFx4_ASAP7_75t_L) at 103.3 ps at SS, driven by clkbuf_1_1_0_ahb_hclk_port, to (117.33, 171.64) um as BUFx8_ASAP7_75t_L
    port buffer eco: ahb_hclk_port_buffer BUFx8_ASAP7_75t_SL at (0.65, 171.45) um, 0.24 um from the bend
    port buffer eco: clknet_1_1_0_ahb_hclk_port_split_1_buffer BUFx8_ASAP7_75t_L at (117.34, 174.56) um, 2.93 um from its target
    port buffer eco: 21 nets routed again

The clock stage (24 s) made the same walk as on T24 (core_clk port registers within 38.4 ps of
their mean at SS, AHB within 59.4 ps); its worst tree pin was 81.0 ps at SS, the AHB root's input
(``clkbuf_0_ahb_hclk_port/A``), and the other tree pins over 55 ps are the trunk taps (56.6 to
64.3 ps) and two split buffers of column 2 (57.5 and 65.2 ps). The threshold stage made 2 swaps
(50 s). Finishing report at SS: core_clk setup +5.9 ps, hold +20.5 ps; AHB setup +361.3 ps.

Sign-off of T26 (``signoff run signoff/dispur_pcs.toml -j 7 --record``, commit 309c079, beside
T27's ECO and sign-off)::

    PASS  electrical   13 of 13 items passed, 147 s
    PASS  slack        36 of 36 items passed, 149 s
    PASS  clocks       16 of 16 items passed, 1017 s
    OPEN  mutants      1 of 2 items passed, 2071 s
    PASS  drc          3 of 3 items passed, 3827 s
    SIGNOFF OPEN dispur_pcs (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Setup +5.9 ps at SS (``cfg_mode[32]`` to ``u_part3/cfg_mode[0]``), +126.6 ps in ``shift``; hold
+5.67 ps at FF in ``func`` and +5.37 ps in ``shift``; core_clk port skew 38.4 ps at SS against
44.4 (``g_column[3].u_retime.slot_data[15]``, early), AHB 57.3 ps against 100; worst signal slew
104.2 ps at SS (``place17640/A``) against 110; IR drop 1.67%; 32,217 cells, 4,364.4 um2; 341,547 um of
wire; 655.2 mW. The mutant draw is the only open item, on its ``tool:`` row. The run wrote its
figures to ``runs/signoff.csv``.

Own checks on T26, with the sign-off's extraction:

- ``make check-scan-top``: pass, 52 chains shifted (189 s).
- ``make check-clock-slew-top``: pass, 4,875 clock pins, worst 51.7 ps at SS
  (``g_column[3].u_station.g_lane_map[3].u_gate.u_cell/CLK``), limit 60.
- ``make check-metrics-top``: FAIL on the hold-cell share, 13.32% (581.5 of 4,364.4 um2) against
  under 8%, on its pending row; every other item passes (SLVT 3.18%, utilization, aspect,
  channels). B0 forecast: 48 signal nets over 85 ps at SS, 0 hold endpoints under 5 ps at FF.

``make handoff-a0`` wrote the A0 folders (``build/handoff/A0``) from P21 and T26.

.. image:: img/dispur_pcs_t26_final.png

Run T27: the top's B0 on T26
----------------------------

``make b0-top`` on T26's final database with P22's B0 views: B0 ECO 2,002 s, resize 1,300 s,
threshold 47 s, finishing. The ECO split 13 long nets before its slew repair (net29061 was left,
its midpoint inside ``u_part0``)::

    net14617: 87.5 ps, 5 loads to 69.7 um; 3 far loads (setup 430.3 ps) on b0_split_0 at (102.16, 174.55) um
    ...
    b0 eco: 13 long nets split
    b0 eco: 72 drivers of signal pins over 83.0 ps at SS
    b0 eco functional again: setup 5.9 ps, hold 2.1 ps, 0 hold endpoints under 0, 0 signal pins over 85 ps
    b0 eco: 24 new cells or cells on another footprint to place
    b0 eco: 325 nets routed again
    b0 eco: 0 routing violations left

Its router went 2,792, 400, 263, 90, 54, 54, 26, 26, 3, 2, 2, 7, 2 and 0 violations; the resize
stage (13 drivers, 184 nets routed again) 1,086, 111, 49, 21, 20, 20 and 0; the threshold stage made
6 swaps. ``make b0-changes-top``: added 13, resized 40, threshold swaps 161, moved 10 of 32,217 cells
(0.66% against the 4% cap, 0.03% moved against 2%).

Sign-off of T27 (``signoff run signoff/dispur_pcs_b0.toml -j 8 --record``, commit 309c079's flow on
the databases above, beside T26's sign-off)::

    PASS  frozen       4 of 4 items passed, 115 s
    PASS  electrical   13 of 13 items passed, 151 s
    PASS  slack        36 of 36 items passed, 154 s
    PASS  clocks       16 of 16 items passed, 797 s
    OPEN  mutants      1 of 2 items passed, 1741 s
    PASS  drc          3 of 3 items passed, 3272 s
    SIGNOFF OPEN dispur_pcs_b0 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

Setup +6.3 ps at SS in ``func``, +101.1 ps in ``shift``; hold at FF with 10 ps of hold uncertainty
+2.13 ps in ``func`` and +2.10 ps in ``shift``; worst signal slew 83.8 ps at SS (``place16791/A``)
against 85; core_clk port skew 39.0 ps; frozen clock tree, pins, pin order and outline 0 changes;
sign-off's own change figures 13 cells added, 98 resized (``b0_cells_changed`` 111 against 1,247),
10 moved; IR drop 1.67%; 32,230 cells, 4,366.9 um2; 655.2 mW. The mutant draw is the only open
item, on the B0 level's ``tool:`` row. The run wrote its figures to ``runs/signoff.csv``.

Own checks on T27 with its sign-off's extraction: ``make b0-check-scan-top`` passes (52 chains,
154 s); ``b0-check-clock-slew-top`` passes (worst 51.6 ps at SS); ``b0-check-metrics-top`` fails on
the hold-cell share only (13.32%, on its pending row; SLVT 3.31%). ``make handoff-b0`` wrote the B0
folders from P22 and T27 after comparing both levels' pin order with A0's.

Flat timing (``make check-flat-timing``, ``b0-check-flat-timing``)
------------------------------------------------------------------

The first flat timing of the new layout fails one path in ``shift`` at SS, at both revisions;
every other corner and mode passes:

.. list-table:: Flat timing, worst slack in ps (setup / hold)
   :header-rows: 1

   * - Corner and mode
     - T26 (A0)
     - T27 (B0 constraints)
   * - ``func`` SS
     - +12.4 / +19.4
     - +12.8 / +14.6
   * - ``shift`` SS
     - **-10.6** / +22.5
     - **-37.2** / +19.4
   * - ``func`` FF
     - +192.6 / +5.0
     - +192.5 / +1.0
   * - ``shift`` FF
     - +317.4 / +6.1
     - +312.0 / +1.1

The path is the core reset in shift, where the constraints give ``core_rst_n`` 100 ps of input
delay and bound it to every register by one core period::

    core_rst_n (in)                                  109.3
    ... 18 buffers of the top's reset net along the north strip
    wire5702/Y (BUFx6f_ASAP7_75t_L)                  712.3
    u_part0/input26144/Y (BUFx4_ASAP7_75t_R)         765.9
    u_part0/place15087/Y (BUFx5_ASAP7_75t_L)         865.7
    u_part0/core_reset_root/D                        869.3   required 858.7   slack -10.6

Sign-off passes the same mode (+126.6 ps at A0), since it times the partitions as views, and
they carry no arc for the reset in shift; the top's stages time them the same way and never see
the path. On the previous layout (run T21) the flat path had +66.5 ps. In B0 the ECO's long-net
split put ``b0_split_5`` on this net (net19938, whose far load read 97.7 ps at SS): it checked
setup at the far loads in the functional mode, where the path has 100 ps more, and the buffer
adds 26.6 ps to the shift path. Both misses are open, on the ``check-flat-timing`` pending row.
The B0 hold figures at FF include B0's 10 ps of hold uncertainty (2,011 s for A0's four sessions
on three threads, 1,904 s for B0's).

A probe on T26's final database (not committed; OpenROAD with the shift constraints, the
partition's SS view and sign-off's SS extraction) puts ``core_rst_n`` at ``u_part0/core_rst_n``
717.2 ps after the clock (falling). The path's 18 buffers at SLVT in place of LVT and RVT, a
threshold swap that keeps every wire, bring it to 593.5 ps, 124 ps earlier, which would leave the
flat path about +113 ps at A0. No stage has been changed for it, since any change to the A0
top means its A0 and B0 sign-offs again.
