==================================
Dispur-PCS interface specification
==================================

Both levels are hard blocks. The top ``dispur_pcs`` is what the chip instantiates, and the partition
``pcs_partition`` is placed eight times inside it. Slot ``t = 4p + s``, credit line ``8p + 2s + q``
and lane ``l = 8p + m`` of the top belong to partition ``p``. The stream formats behind the ports
(VLs, markers, interleave) are in the specification, sections Modes, ports and virtual lanes, Packer
and Alignment markers.

Top ports
=========

.. list-table:: ``dispur_pcs``
   :header-rows: 1
   :widths: 20 6 8 10 16 14 26

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Budget (``func``)
     - Content
   * - ``core_clk``
     - in
     - 1
     -
     - north, middle
     -
     - 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - none
     - north, middle
     - asynchronous
     - core domain reset, active low
   * - ``serdes_clk``
     - in
     - 1
     -
     - south, middle
     -
     - 805.664 MHz, SerDes word clock of the edge
   * - ``serdes_rst_n``
     - in
     - 1
     - none
     - south, middle
     - asynchronous
     - SerDes domain reset, active low
   * - ``ahb_hclk``
     - in
     - 1
     -
     - west
     -
     - 500 MHz
   * - ``ahb_hresetn``
     - in
     - 1
     - ``ahb_hclk``
     - west
     - input 1.0 ns
     - AHB reset, active low, synchronous as the fabric delivers it
   * - ``ing_valid``
     - in
     - 32
     - ``core_clk``
     - north, above the slot's slice
     - input 400 ps
     - bit ``t``: slot ``t`` carries a block
   * - ``ing_port``
     - in
     - 32
     - ``core_clk``
     - north
     - input 400 ps
     - bit ``t``: port ``q`` of slot ``t`` (25G only)
   * - ``ing_data``
     - in
     - 2112
     - ``core_clk``
     - north
     - input 400 ps
     - slot ``t`` at ``[66t+65:66t]``, sync header in bits 1:0
   * - ``ing_credit``
     - out
     - 64
     - ``core_clk``
     - north
     - output 490 ps
     - bit ``2t+q``: one credit for port ``q`` of slot ``t`` per cycle high
   * - ``ser_data``
     - out
     - 2048
     - ``serdes_clk``
     - south, below the lane
     - output 435 ps
     - lane ``l`` at ``[32l+31:32l]``, bit ``32l`` first on the line
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 56
     - ``ahb_hclk``
     - west
     - input 1.0 ns
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - 34
     - ``ahb_hclk``
     - west
     - output 1.0 ns
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 2
     - static
     - west
     - 3.0 ns in ``shift``
     - both 0 in ``func``, both 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 52 each
     - per chain
     - west
     - 3.0 ns in ``shift``
     - chain ``6p + c`` is partition ``p`` chain ``c``, 48 to 50 top ``core_clk``, 51 top
       ``ahb_hclk``

``ing_credit`` and ``ser_data`` come straight from registers in the partitions, with no top register
between. For sign-off every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with
10 fF. The ``shift`` budget applies to every port in that mode. In ``shift`` the tester holds
``core_rst_n`` and ``serdes_rst_n`` released from before the first shift edge to after the last,
since a reset would clear the chains. The hold check from ``core_rst_n`` through each partition's
reset bypass to ``ing_credit`` is therefore void in ``shift``. That path exists only in flat timing
(the partition's timing view has no arc from its reset input to its credit outputs), so its
exception stands in ``constraints/dispur_pcs.shift.flat.sdc``, which the flat check reads after the
mode's constraints, and not in the constraints that the flow and sign-off read.

Each budget counts from the mean arrival of its clock at the top's own registers of that clock,
taken at each corner with the eight partitions as hardened blocks, so the registers inside the
partitions are not part of that mean. The ingress inputs, the credits and the configuration
side of the encoder cluster therefore meet the retiming registers' and register stations' clock,
which is the clock that captures them. ``ser_data`` counts from the ``serdes_clk`` port, because
the top has no ``serdes_clk`` register, and ``core_rst_n`` and ``serdes_rst_n`` from their clock
ports. The latencies behind these references are given with the hand-off views.

Partition ports
===============

.. list-table:: ``pcs_partition``
   :header-rows: 1
   :widths: 22 6 8 12 10 42

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Content
   * - ``core_clk``, ``serdes_clk``
     - in
     - 1
     -
     - north, south
     - clocks, pin at the middle of the edge
   * - ``core_rst_n``, ``serdes_rst_n``
     - in
     - 1
     - none
     - north, south
     - active low, synchronized inside by ``reset_sync``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - north
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - per chain
     - north
     - chains 0 to 4 on ``core_clk``, 5 on ``serdes_clk``
   * - ``ing_valid``, ``ing_port``
     - in
     - 4
     - ``core_clk``
     - north
     - slot ``s`` at bit ``s``
   * - ``ing_data``
     - in
     - 264
     - ``core_clk``
     - north
     - slot ``s`` at ``[66s+65:66s]``
   * - ``ing_credit``
     - out
     - 8
     - ``core_clk``
     - north
     - line ``2s+q``, one pulse per credit, from the credit register gated by the core reset
       synchronizer and 0 from the moment ``core_rst_n`` asserts
   * - ``cfg_mode``
     - in
     - 8
     - ``core_clk``
     - north
     - ``[2s+1:2s]`` mode of slice ``s``, registered once before use
   * - ``cfg_enable``
     - in
     - 8
     - ``core_clk``
     - north
     - enable per line, used as it arrives, and once cleared kept clear for at least two cycles
   * - ``cfg_marker_period``
     - in
     - 14
     - ``core_clk``
     - north
     - marker period P, registered twice before use
   * - ``cfg_lane_map``
     - in
     - 160
     - ``core_clk``
     - north
     - lane ``l`` position ``k`` at ``[20l+4k+3:20l+4k]``, a local VL of the lane's slice,
       registered once before use
   * - ``cfg_clear_discard``, ``cfg_clear_underflow``
     - in
     - 8
     - ``core_clk``
     - north
     - one-cycle pulses, per line and per lane
   * - ``sts_discard``
     - out
     - 8
     - ``core_clk``
     - north
     - sticky per line
   * - ``sts_underflow``
     - out
     - 8
     - ``core_clk``
     - north
     - sticky per lane
   * - ``sts_active``
     - out
     - 8
     - ``core_clk``
     - north
     - port active, per line (50G: both lines of the slice, 100G: lines ``4k`` and ``4k+2`` only)
   * - ``ser_data``
     - out
     - 256
     - ``serdes_clk``
     - south
     - lane ``l`` at ``[32l+31:32l]``, registered

The parameter ``FIFO_DEPTH`` (3 to 5, default 4) is the only one that the top sets. The partition's
port budgets are the top's less the top's own share of each path, and they are stated in the
partition's sign-off configuration.

Ingress and credits
===================

Each core edge samples every slot. With ``ing_valid`` high the slot carries one block in
``ing_data``. In 25G, ``ing_port`` selects port 0 or 1 of the slot, and in the other modes it is
ignored. A block belongs to one credit line.

.. list-table:: Credit line of a block on slot ``s`` (partition numbering)
   :header-rows: 1
   :widths: 30 70

   * - Setting of slice ``s``
     - Line
   * - 25G
     - ``2s + ing_port[s]``
   * - 50G, 100G, reserved
     - ``2s`` (``4k`` for slot ``2k`` and ``4k+2`` for slot ``2k+1`` in 100G)

Each cycle with ``ing_credit[line]`` high gives one credit on that line. A credit pulse seen after
edge ``n`` can pay for a block sampled at edge ``n+1`` or later. Credits are issued at most one per
line per cycle, and only by an active port. A port's first pulse follows the second edge after its
activation. The cycle in which a port's enable bit is cleared can still issue one credit, whose pulse
appears in the first cycle after the port became inactive, and the encoder counts it like any other.
No credit is issued during a marker round. The encoder's credit counters reset with ``core_rst_n``,
and ``ing_credit`` is 0 while ``core_rst_n`` is asserted.

A block is accepted when its port is active and its line has a credit outstanding (issued and not
yet used). A block that arrives while its line has a credit outstanding uses the credit, whether it
is accepted or not. A block is discarded, and sets ``DISCARD`` for its line, when its port is not
active or its line has no credit outstanding. A discarded block leaves no trace on ``ser_data``. A
port remains active until the core edge after its enable bit is cleared. A block accepted in that
last cycle is dropped later, also without a trace on ``ser_data``, and does not set ``DISCARD``.

An accepted block appears on the lanes of its port, in the order of acceptance per port, with the
markers that the specification's section Alignment markers adds. In 100G the lower slot's block of a
cycle is the earlier in the stream.

SerDes words
============

Each ``serdes_clk`` edge gives one 32-bit word per lane, bit ``32l`` first on the line, from the
registered output of the lane FIFO. A lane sends zeros while its FIFO side is in reset, before it
has started, and from an underflow until it has restarted. A lane starts, and restarts after an
underflow or a reset, when its FIFO holds two entries. A lane of a port that is disabled sends the
entries already in its FIFO, underflows once (setting ``UNDERFLOW``) and then sends zeros.

Register map
============

Registers are 32 bits wide and word addressed. Partition ``p`` (0 to 7) has its block at
``0x100 * (p + 1)``. Bits not listed read 0 and ignore writes.

.. list-table:: Registers
   :header-rows: 1
   :widths: 16 18 10 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50435331
     - ``[31:0]`` the characters "PCS1"
   * - 0x004
     - ``TOP_STATUS``
     - RO
     -
     - ``[0]`` 1 while the core domain is in reset as seen in the AHB domain, sampled in the address
       phase
   * - block + 0x00
     - ``MODE``
     - RW
     - 0x00
     - ``[2s+1:2s]`` mode of slice ``s``: 0 25G, 1 50G, 2 100G (both slices of the pair), 3 reserved.
       A slice set to 2 whose partner is not 2 is reserved alone, and the partner keeps its own mode.
   * - block + 0x04
     - ``ENABLE``
     - RW
     - 0x00
     - ``[l]`` enable of the port on line ``l`` (25G bit ``2s+q``, 50G bit ``2s``, 100G bit ``4k``;
       the other bits of a 50G slice or 100G pair have no effect)
   * - block + 0x08
     - ``MARKER_PERIOD``
     - RW
     - 0x3FFF
     - ``[13:0]`` P, rounds of data per marker, 0 behaves as 1, latched at activation
   * - block + 0x0C
     - ``ACTIVE``
     - RO
     - 0x00
     - ``[l]`` port on line ``l`` active (25G bit ``2s+q``, 50G bits ``2s`` and ``2s+1``, 100G bits ``4k``
       and ``4k+2``, 0 otherwise)
   * - block + 0x10
     - ``DISCARD``
     - RW1C
     - 0x00
     - ``[l]`` a block on line ``l`` was discarded
   * - block + 0x14
     - ``UNDERFLOW``
     - RW1C
     - 0x00
     - ``[l]`` lane ``l`` of the partition underflowed
   * - block + 0x20 + 4m
     - ``LANE_MAP`` m (m = 0 to 7)
     - RW
     - 0x86420 (m even), 0x97531 (m odd)
     - ``[4k+3:4k]`` local VL at position ``k`` (0 to 4) of lane ``m`` of the partition

All other addresses read 0 and ignore writes, with an OKAY response, including the unused offsets of
the partition blocks (block + 0x18, + 0x1C and + 0x40 to + 0xFC). Writes to read-only registers
are ignored with OKAY. A write of 1 to a ``DISCARD`` or ``UNDERFLOW`` bit clears it, and a write of 0
has no effect. ``MODE`` and ``LANE_MAP`` may only be changed while the ports of the slice (and of its
pair in 100G) are disabled, and the lane map must be a permutation as the specification's section
Lane map requires.

AHB-Lite
========

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
``ahb_hburst`` and ``ahb_hprot`` are ignored, so a burst is handled as single accesses, and
``ahb_haddr[1:0]`` is ignored. ``ahb_hwdata`` is taken in the data phase and must stay stable
through its wait states, as AHB-Lite requires. ``ahb_hrdata`` is valid only in the cycle in which an
OKAY read completes. ``ahb_hreadyout`` is high in and after the AHB reset. An ERROR response takes
two cycles, the first with ``ahb_hreadyout`` low and ``ahb_hresp`` high, the second with both high.

Only the mapped registers of the partition blocks (block + 0x00 to + 0x14 and + 0x20 to + 0x3C)
need the core domain. All other addresses, the unused offsets of the partition blocks included, are
answered in the AHB domain, also while the core domain is in reset.

An access that needs the core domain has a number of wait states that grows with the partition,
from 6 for partition 0 to 15 for partition 7 at the nominal clocks, and can be one more when a
synchronizer resolves late. An access whose address phase ends at the edge that completes another
such access waits one or two cycles more, one whose address phase ends one cycle later waits none or
one more, and later ones wait exactly that count. The specification's section Register block gives
the count per partition.

.. list-table:: Responses
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Response
   * - IDLE or BUSY
     - OKAY, no wait state
   * - ``ahb_hsize`` other than 2 (word)
     - ERROR with no wait state before it, no effect
   * - address answered in the AHB domain
     - OKAY, no wait state
   * - address that needs the core domain, core domain out of reset
     - OKAY after 6 (partition 0) to 15 (partition 7) wait states, depending on the partition and the
       clock phases
   * - address that needs the core domain, ``TOP_STATUS[0]`` set
     - ERROR, no effect
   * - address that needs the core domain, core reset asserted while the access waits
     - ERROR (the registers hold their reset values after the reset, whether a write took effect or
       not)

Where requests meet
===================

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two blocks of a 100G pair in one cycle, both with credits
     - Both are accepted. The lower slot's block takes the port's VL pointer ``g`` and the upper
       slot's ``g+1``, and each goes to the slice of its VL's parity.
   * - two blocks of a 100G pair in one cycle, one of them without a credit
     - The other is accepted alone and takes ``g``. The one without a credit is discarded and sets
       ``DISCARD``.
   * - one block on either slot of a 100G pair
     - It takes ``g``.
   * - a marker due in a two-block cycle
     - Cannot happen. The period's last data credit is used by the block that completes the period,
       and no credit is issued until the marker round has ended, so no data block can arrive in a
       cycle of the round. When the period ends with two blocks in one cycle, both belong to it
       (``P * 20`` is even and the issuer stops at exactly that count), and the markers follow in the
       next cycles, one per slice per cycle.
   * - a block during a marker round
     - Only possible for a block sent without a credit. It is discarded and sets ``DISCARD``.
   * - a block for a disabled port, or for a slice in a reserved setting
     - Discarded, ``DISCARD`` set for its line. If the line has a credit outstanding, the block uses
       it.
   * - a block on a line with no credit outstanding
     - Discarded, ``DISCARD`` set, the outstanding count stays at zero.
   * - a credit pulse and a block on one line in one cycle
     - The pulse pays for the block.
   * - one credit due for a 100G port
     - Issued on the line (``4k`` or ``4k+2``) with fewer credits outstanding as counted after the
       previous edge, on ``4k`` at a tie. Two or more due give one pulse on each line.
   * - a read and a write of one residue word at one edge
     - Never. A word is read no earlier than the edge after its write, and its slot is written again
       only after it has been read, since a VL holds at most eleven complete words.
   * - two lanes of a slice reading one bank in one cycle
     - A word written at the previous edge is read first. Otherwise the lanes take turns. The choice
       affects only timing, never the data on ``ser_data``.
   * - a complete packer group while the FIFO is full
     - Its entries wait in the group register and are written as room appears. Nothing is lost.
   * - a FIFO write and read of one entry
     - Never. The write side sees the read pointer and the read side the write pointer, and each keeps
       to its own entries.
   * - ``ENABLE`` set while a line of the port has more credits outstanding than its initial credits,
       or (50G, 100G) the port more than ``P * N``
     - The port stays inactive (``ACTIVE`` clear) until the encoder has spent the surplus on discarded
       blocks, then becomes active.
   * - ``ENABLE`` cleared while the port runs
     - The port is inactive from the next core edge. A block accepted before that edge, its blocks in
       the pipeline and its residue are dropped, and its lanes send what their FIFOs hold and then
       underflow once. A credit issued in the last active cycle counts as outstanding.
   * - a marker round due as ``ENABLE`` is cleared
     - The round is dropped. No marker token is emitted for a port whose enable bit is clear.
   * - ``MARKER_PERIOD`` written while a port runs
     - No effect on the running port, which latched its period at activation. A port that activates
       later latches the value that the partition registered two core cycles before its activation
       edge, which includes every write completed before the write of ``ENABLE``.
   * - ``MODE`` or ``LANE_MAP`` written while a port of that slice (or pair) runs
     - Not allowed. The register takes the value. The data, credits and status of that slice (and its
       100G pair) are undefined until the next core reset. Other slices are not affected. A
       ``LANE_MAP`` write for a 25G slice has no effect, since 25G ignores the map.
   * - a write of 1 to a ``DISCARD`` or ``UNDERFLOW`` bit in the cycle of a new event for that bit
     - The bit stays set. A later write of 1 clears it.
   * - an underflow and a reset of either domain
     - A reset alone never sets ``UNDERFLOW``. An underflow before the reset leaves the bit set (a core
       reset clears it).
   * - two AHB accesses
     - Handled one after the other. The second's address phase waits while ``ahb_hreadyout`` is low.
       If both need the core domain and the second follows closely, it waits longer (section
       AHB-Lite).
   * - an access to an unused offset of a partition block
     - Answered in the AHB domain with 0 and OKAY without a wait state, also during a core reset.

Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - First cycle after
   * - ``core_rst_n``
     - ``ing_credit`` is 0 from the moment of assertion. Ingress blocks are ignored from the third core
       edge after assertion at the latest. ``ser_data`` is 0 from the third ``serdes_clk`` edge after
       the fourth core edge after assertion, and a lane runs on before that. An access to a mapped
       partition register that has not completed by the first ``ahb_hclk`` edge after assertion ends
       with ERROR, as does every such access until after the release. ``ID``, ``TOP_STATUS`` (bit 0
       set) and unmapped addresses answer OKAY. All configuration returns to its reset values. The
       reset must last at least four core cycles.
     - An access to a mapped partition register ends with ERROR, because ``TOP_STATUS[0]`` clears only
       at the third ``ahb_hclk`` edge after the release. An ingress block is ignored or discarded
       (with ``DISCARD`` set), depending on the cycle in which the steering stage leaves reset. Either
       outcome is allowed, and it cannot be accepted since no credit exists. Credits start only after a
       port is enabled.
   * - ``serdes_rst_n``
     - ``ser_data`` is 0 from the fourth ``serdes_clk`` edge after assertion (the reset's
       synchronizer and three register stages). Before that the lane runs on, and an underflow up to
       the second of those edges sets ``UNDERFLOW``; one at the third edge can be lost, depending on
       the phase of ``core_clk``. Ingress accepts the blocks for credits already outstanding, and no new
       credits are issued because no words are read. AHB accesses are answered normally.
     - ``ser_data`` stays 0 until the lane's FIFO holds two entries again. The entries that were in the
       FIFOs are lost, with at most one more entry written as the reset arrived, and the line resumes
       with the next entry written. ``UNDERFLOW`` is not set by the reset.
   * - ``ahb_hresetn``
     - No transfers (the fabric's master is in reset). ``ahb_hreadyout`` is high. Traffic and
       configuration continue. An access in flight is abandoned, and a write may or may not take
       effect.
     - An access is accepted in its address phase. If it needs the core domain, its data phase waits
       until the abandoned access has drained, and it is then performed once with its own response.
