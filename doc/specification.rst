========================
Dispur-PCS specification
========================

Design
======

Dispur-PCS is the transmit PCS and gearbox of one SerDes edge. It takes scrambled 64b/66b blocks
from the encoder cluster on 32 valid/credit slots, distributes them over virtual lanes (VL), inserts
alignment markers with their BIP in the 50G and 100G modes, converts each VL from 66-bit blocks to
64-bit words, bit-interleaves the VLs of each physical lane and hands 32-bit words to 64 SerDes
transmitters at 25.78125 Gb/s. RS-FEC ports bypass the block.

.. list-table:: Levels
   :header-rows: 1
   :widths: 12 16 22 50

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``dispur_pcs``
     - 1
     - ingress retiming registers, AHB-Lite slave, register bus with one register station per
       partition, reset synchronizers, test control
   * - partition
     - ``pcs_partition``
     - 8, ``u_part0`` to ``u_part7`` from west to east
     - ingress steering and credits, marker insertion, four slices, eight lane FIFOs, eight
       ``fakeregfile_64x64`` macros

The partition is hardened once and placed eight times without mirroring. One GDS, one abstract and
one B0 ECO script serve all eight placements. Partition ``p`` owns ingress slots ``4p`` to ``4p+3``,
credit lines ``8p`` to ``8p+7`` and physical lanes ``8p`` to ``8p+7``. Inside a partition, slice
``s`` (0 to 3) owns slot ``s``, credit lines ``2s`` and ``2s+1``, lanes ``2s`` and ``2s+1`` (local
lane ``m`` = 0 and 1 of the slice), local VLs 0 to 9 and two residue macros. Numbers below are local
to a partition unless the text says otherwise.

A block passes through five units. The ingress register of its slot samples it, the steering stage
accepts it against a credit and assigns it a VL, the marker stage passes it on or replaces a marker
token by a marker block, the merge unit of the VL's slice shifts it onto the VL's partial word, and
the complete 64-bit words go to the slice's residue memory. For each physical lane a packer reads
one word from each of the lane's VLs, interleaves their bits into FIFO entries, and the lane FIFO
crosses them into the ``serdes_clk`` domain, where they leave as 32-bit words on ``ser_data``.

Bit order
---------

Bit 0 of a 66-bit block is transmitted first. The sync header is in bits 1:0. A data block has
``data[1:0] = 2'b10`` (first bit 0, second bit 1, written "01" in IEEE 802.3 Clause 49) and a control
block ``data[1:0] = 2'b01``. Blocks arrive scrambled and pass through unchanged. Markers are not
scrambled.

A VL stream is its blocks back to back, bit 0 first. Residue word ``w`` of a VL holds stream bits
``64w`` to ``64w+63``, with word bit 0 the earliest. On ``ser_data``, bit ``32l`` of lane ``l`` is
the first on the line.

Modes, ports and virtual lanes
==============================

Each slice has a mode in ``cfg_mode[2s+1:2s]``. The 100G mode needs both slices of a pair (slices 0
and 1, or 2 and 3) set to 2. Any other setting that contains a 2, and the value 3, is reserved, and
the ports of a slice in a reserved setting are never active.

.. list-table:: Ports per mode
   :header-rows: 1
   :widths: 10 10 18 14 14 10 14 10

   * - Mode
     - ``cfg_mode``
     - Ports
     - VLs per port
     - Lanes per port
     - VLs per lane (K)
     - Credit lines, enable bit
     - Markers
   * - 25G
     - 0
     - two per slice, port ``q`` selected by ``ing_port[s]``
     - 1 (local VL ``q``)
     - 1 (lane ``m = q``)
     - 1
     - line ``2s+q``, ``cfg_enable[2s+q]``
     - none
   * - 50G
     - 1
     - one per slice
     - 4 (local VLs 0 to 3)
     - 2
     - 2
     - line ``2s``, ``cfg_enable[2s]``
     - IEEE 802.3 Table 82-3, lanes 0 to 3
   * - 100G
     - 2 on slices ``2k`` and ``2k+1``
     - one per pair ``k``
     - 20 (global VL ``g``)
     - 4
     - 5
     - lines ``4k`` and ``4k+2``, ``cfg_enable[4k]``
     - IEEE 802.3 Table 82-2, lanes 0 to 19

In 50G, ``ing_port`` is ignored and ``cfg_enable[2s+1]`` has no effect. The 50G markers are those of
the 40GBASE-R lanes 0 to 3, which Clause 133 reuses for 50GBASE-R. In 100G, slice ``2k`` holds the
even global VLs at local index ``g/2`` and slice ``2k+1`` the odd ones at local index ``(g-1)/2``. A
100G port uses port 0 of both slots of its pair. Slot ``2k`` carries line ``4k`` and slot ``2k+1``
carries line ``4k+2``. The enable bits of port 1 and of slice ``2k+1`` have no effect.

Distribution
------------

A port keeps a round-robin VL pointer running from 0 to N-1 (N = 1, 4 or 20). Every accepted block
takes the pointer's VL, and the pointer advances. When both slots of a 100G pair deliver an accepted
block in one cycle, the lower slot's block is the earlier in the stream and takes VL ``g``, and the
upper slot's block takes ``g+1``. A single accepted block on either slot takes ``g``. The blocks then
go to the slice given by the parity of their VL through a 2x2 crossbar, so each slice receives at
most one block per cycle.

Lane map
--------

The lane map gives, for each physical lane, the local VLs of its slice that it interleaves, in
positions 0 to K-1. Lane ``l`` of a partition takes position ``k`` from
``cfg_lane_map[20l+4k+3:20l+4k]``.
The reset value puts VL ``m+2k`` at position ``k`` of local lane ``m``, which is valid in all three
modes. Lane ``m`` then carries VL ``m`` in 25G, VLs {0, 2} and {1, 3} in 50G, and {0, 2, 4, 6, 8} and
{1, 3, 5, 7, 9} in 100G. In 25G the map is ignored. In 50G and 100G software must program a
permutation of the port's VLs of the slice over the positions that the mode uses (two per lane in
50G, five per lane in 100G). Any other map gives undefined data on the slice's lanes. A lane takes
VLs of its own slice only.

Configuration timing
--------------------

The partition registers most of its configuration inputs before use. The ingress registers
``cfg_mode`` once and ``cfg_marker_period`` twice. Each slice registers its mode, the group size
that follows from it and its lane map, which it decodes into a one-hot VL select per lane position.
A new mode or lane map therefore takes effect one core cycle after it reaches the partition, and a
new marker period two cycles after. ``cfg_enable`` is used as it arrives. A register station changes
its outputs at most once per register access, and an access lasts much longer than these delays, so
every write has taken effect by the time the AHB access that made it completes.

Pipeline
========

.. list-table:: Core clock edges
   :header-rows: 1
   :widths: 8 12 24 56

   * - Edge
     - Level
     - Register
     - Work done before the edge
   * - 1
     - top
     - ingress retiming
     - none, the ports ``ing_valid``, ``ing_port`` and ``ing_data`` feed the register directly
   * - 2
     - partition
     - steering
     - acceptance (active port and a credit on the line), VL assignment, 100G crossbar, marker
       tokens
   * - 3
     - partition
     - marker
     - marker block in place of a token, BIP update of the VL
   * - 4
     - partition
     - merge
     - shift and merge, one or two complete words, per-VL partial word and count
   * - 5
     - partition
     - residue write
     - macro write edge, ``wen_in`` from the merge register, ``wdata_in`` from the merge register ORed
       with the VL's partial word
   * - 6
     - partition
     - residue read
     - macro read edge, ``raddr_in`` chosen in the cycle between edges 5 and 6
   * - 7
     - partition
     - packer group register
     - captures ``rdata_out``
   * - 8
     - partition
     - FIFO entry
     - first entry of the complete group, written when the FIFO has room
   * - 9
     - none
     - spare
     - kept for a timing fix found in layout

The partition's input ports feed logic that ends at the steering register. The path from the top's
retiming register therefore crosses the partition boundary within one cycle.

The latency is counted from edge 1 to the edge that writes the first FIFO entry of the packer group
that holds the block's first bit. It is 7 core cycles (edge 1 to edge 8) for a block whose merge
completes the last missing word of that group, when three conditions hold:

* the block's VL holds no older residue word,
* the lane's previous group has been written into the FIFO, so that its group register is free when
  the last word is captured at edge 7,
* the FIFO has room at edge 8.

In the numbering that counts the sampling cycle as cycle 1, this is cycle 8, one below the limit of
9 cycles. The latency does not depend on traffic on other lanes, because a read of a word written at
the previous edge has priority at its bank (see Residue memory). Note that a FIFO with room does not
meet the second condition by itself. A 100G group is five entries, and a group that completes soon
after its predecessor waits for the predecessor's last entries even when the FIFO never fills. A
block that does not complete its group waits for the group's other VLs (see Group-formation wait).

Shift-merge
===========

Each slice has one merge unit. It keeps per-VL state in flip-flops: ``partial[61:0]`` and an even
bit count ``c`` (0 to 62, stored as ``c/2`` in 5 bits). For a block ``B`` of VL ``v`` with count
``c`` and partial word ``P``::

    merged[127:0] = (B << c) | P
    word0         = merged[63:0]                  always complete
    word1         = merged[127:64]                complete when c = 62
    new partial   = merged[127:64], count c + 2   when c < 62
    new partial   = 0, count 0                    when c = 62

Markers are merged like any other block. A merge with ``c = 62`` writes two words.

The merge register holds the shifted block (both 64-bit halves), the count ``c`` and the next count.
A VL's state registers are written from the merge register one edge later. The loop that must close
in one core cycle runs from the count through the 128-bit shifter into the merge register. It closes
for four reasons.

* The new partial word depends only on ``B`` and ``c``, and the count only on ``c``. ``P`` has fewer
  than 64 bits and enters only ``word0``.
* ``P`` is ORed into ``word0`` after the merge register, outside the loop, from the VL's state
  register. When the same VL is merged in consecutive cycles, the first merge's remainder reaches
  the state register at the edge that loads the second merge and is there in the cycle in which the
  second merge leaves the merge register. No bypass of the partial word is needed. The state
  register's partial word is never cleared. Its bits at and above the count are masked instead.
* Only the count has a bypass. The second of two consecutive merges of one VL takes ``c + 2`` from
  the merge register, where it was computed a cycle ahead, through one 2:1 multiplexer whose select
  compares two registered VL numbers.
* Because ``c`` is even and below 64, the shifter's levels for shifts by 1 and by 64 have constant
  selects, and five of its seven levels remain. The count is held in two copies per VL and in the
  merge register, and each copy drives the selects of 64 of the 128 shifter bits, which keeps buffer
  trees off the select nets.

The OR moves a 10-way select of the state registers, the count mask and one OR level onto the path
from the merge register to the macros' ``wdata_in``, which also loses the 40 ps of the macros'
early clock (see Clock distribution).

An estimate from the SS Liberty tables, made before the OR left the loop and with four count copies,
assumed 100 ps of wire, scan flip-flops with 70 to 85 ps clock-to-Q and 27 ps uncertainty. It gave
about +50 ps of slack in LVT and a miss of about 170 ps in RVT. The merge unit is therefore built in
LVT, with SLVT only where a path still needs it, and the merge unit of a slice is placed as one
compact group. The measured slack is given under Implementation results.

Residue memory
==============

Each slice keeps the residue of its ten VLs in two ``fakeregfile_64x64`` macros (bank 0 and bank 1),
each behind a ``residue_ram`` wrapper. ``wclk`` and ``rclk`` both run on ``core_clk`` and
``wmask_in`` is tied high. A VL owns a ring of twelve words with index ``i`` (0 to 11). Word ``i``
of VL ``v`` is in bank ``(i + v) mod 2`` at address ``6v + i/2`` (integer division). Addresses 60 to
63 are unused. Each VL has a write pointer, a read pointer and a word count.

The two words of a ``c = 62`` merge go to ring slots ``i`` and ``i+1``, which are in different banks,
and are written at the same edge. A word written at edge ``n`` can be read at edge ``n+1`` at the
earliest. A read and a write of one address at the same edge are undefined in the macro (the model
returns X). They do not occur while the count plus the words written at an edge stays at or below 12
(see Credit sizing), because the word count of a VL includes a slot that is read at an edge until
after that edge, and a write never goes to a counted slot. The RTL carries an immediate assertion that fires when
a VL's count plus the words written at an edge exceeds 12.

Each bank has one read port and serves the two lanes of the slice. In every cycle each bank serves
at most one read and each lane takes at most one. A word written at the previous edge that is the
oldest word of its VL (fresh) is read first, in its bank and for its lane. There is at most one
fresh word per slice and edge, because a merge writes into one VL and only its first word can be the
oldest. Otherwise the lanes take turns. The lane in turn reads first, and when it has words in both
banks it takes the bank that leaves the other lane a bank it can use. The other lane then reads from
the remaining bank if it has a word there. The turn passes only in a cycle in which both lanes have a
word to read and no word is fresh. Within a lane and bank the lowest map position goes first. The
fresh-word priority keeps a group that waits for its last word from being delayed by other traffic,
which makes the latency independent of other lanes.

The bank depends on ``v`` as well as ``i`` because the VLs of a port advance in step. The ten VLs of
a slice are five even and five odd, and for any word index each bank holds five of the ten words,
whatever the lane map. A 100G slice then needs five reads per bank in the 14 core cycles that a
group lasts on the line. A bank chosen by ``i`` alone would put all ten in one bank. In 2x25G the two
VLs are independent, and the consecutive words of each alternate between the banks.

The macro timing views are typical only and are derated by 10% in the SDC. Clock to ``rdata_out`` is
218 ps, and setup and hold at the inputs are 50 ps.

Packer
======

Each lane has a packer with two group registers of 320 bits (five 64-bit word slots), used as a
ping-pong pair. A group is the next word of each of the lane's K VLs, in map positions 0 to K-1.

* The filling register requests every position that it has not yet been granted, and the residue
  grants a request when the position's VL has a complete word. A lane is granted at most one word per
  cycle, and the words can arrive in any order. A register may request again while its last entry is
  written, because words are captured one edge after their grant. Every word read counts as a drain
  event for its port.
* A register whose K words have all been captured is complete. It writes its K entries into the FIFO
  in order, one per cycle whenever the FIFO has room, while the other register fills. It is free
  again after its last entry.
* The first entry of a complete group is written at the edge after its last word is captured (edge 8
  of the pipeline), unless the FIFO is full or the other register still has entries to write.

A group of K words makes K FIFO entries (64K line bits). Line bit ``j`` (0 first) of a group is bit
``floor(j/K)`` of the word at map position ``j mod K``, and FIFO entry ``e`` of the group holds line
bits ``64e`` to ``64e+63``. With K = 1 the entry is the word itself.

Two registers are needed because a 100G group is five entries, which no FIFO depth from 3 to 5 can
take at once behind a running reader. With one register the lane would stop reading while the last
entries wait for room, and the line would run dry.

For an inactive lane the packer makes no new reads and clears its state. The ``drain`` outputs count
the words read per port per cycle, registered. In 25G, VL 0 drains to port 0 and VL 1 to port 1. In
50G and 100G all VLs drain to port 0, and the 100G port collects the drains of both slices.

Lane FIFO
=========

``lane_fifo #(DEPTH)`` holds ``FIFO_DEPTH`` entries of 64 bits, written on ``core_clk`` by the packer
and read on ``serdes_clk``. ``FIFO_DEPTH`` is a parameter of ``pcs_partition``, accepted from 3 to 5,
default 4 (see FIFO depth).

The pointers count modulo ``2 * DEPTH`` in a cyclic Gray code of that length, in which exactly one bit
changes per step, the wrap included (depth 3: 000, 001, 011, 010, 110, 100). Each pointer crosses to
the other side through a two-stage ``sync_cell`` and is compared in binary after decoding. The write
side registers its ready signal from the synchronized read pointer, and the packer writes at the
next edge. Each entry is a 64-bit register with its own clock gate, which the write of that entry
enables.

The read side starts once the FIFO holds ``START_LEVEL = 2`` entries as seen through its
synchronizer. It then sends one 32-bit word per ``serdes_clk`` cycle, bits ``[31:0]`` of an entry in
one cycle and ``[63:32]`` in the next, and advances its read pointer with the upper half. If an entry
is due and the FIFO is empty, the lane underflows. The word is zero, ``underflow_toggle`` changes, and
the read side waits for ``START_LEVEL`` again. While stopped or waiting it sends zeros. Underflow
events are spaced by at least the restart threshold, which lets the core side see each change of the
toggle. The write side synchronizes the toggle, passes it through one more register and turns each
change into a one-cycle underflow event in the core domain. The slice sets the sticky bit
``sts_underflow[l]`` on each event. A ``cfg_clear_underflow[l]`` pulse clears it, and an event in the
same cycle wins. The event is suppressed while the write side holds for a reset (see below). A SerDes
reset clears the toggle, which after an odd number of underflows would read as one more event. The
toggle's crossing is one register longer than that of the reset request. This change therefore
arrives while the write side already holds, and it is dropped. A reset of either domain alone therefore never
sets the bit.

When a lane's port becomes inactive, the lane drains. The write side stops taking entries and,
once none has been taken for two core edges, changes a drain toggle that crosses to the read side
through a ``sync_cell``, so that the write pointer always crosses ahead of it. The read side, seeing
the toggle changed, starts even below ``START_LEVEL`` if the FIFO holds an entry, sends every entry,
underflows once if it ran (setting ``sts_underflow``) and then copies the toggle into its answer,
once it is stopped with the FIFO empty. The answer crosses back, and the write side takes the next
activation's entries only after it has seen it. A stopped lane with an empty FIFO answers at once
and does not underflow again. The next activation's first word on the lane is therefore the first
word of its own first group, whatever the length of the disable, and an entry left below the start
level can never lead another activation's stream.

Each side's reset becomes a request that the side keeps raised until the other side has
acknowledged it, in four phases, so that a reset of any length reaches both sides:

#. The side in reset raises its request.
#. The other side, seeing the request, raises its acknowledge and clears its own pointer.
#. The requesting side clears its pointer while it sees the acknowledge, and drops its request once
   its own reset has ended and its pointer is zero.
#. The other side drops its acknowledge when it no longer sees the request.

Requests and acknowledges cross through two-stage ``sync_cell`` instances like the pointers. A side
holds while its reset, its request or its acknowledge is set, and while it sees the other side's
request or acknowledge. A side clears its pointer only while it sees the other side holding, because
the jump to zero changes several bits at once. The pointers are therefore zeroed a few cycles after
the reset rather than by it. While the write side holds it reports full to the packer. The residue
then keeps its words, no drain happens and credits stop. While the read side holds it sends
zeros. The entries in the FIFO are lost, and so is an entry that the packer writes at the edge at
which the write side starts to hold, since the ready signal that allowed it was registered a cycle
earlier. When both sides have left the hold, the lane restarts from the start threshold. The line
then resumes with the next entry that the packer writes, which need not start a group.

Credits
=======

Each credit line (0 to 7) carries credits for one port, as ``ing_credit[2s+q]``, one pulse per
credit. The outstanding count of a line is the number of credits issued on it less the blocks that
used one. A block uses a credit when it arrives on its line while the line's outstanding count is
above zero, whether it is accepted or not.

A block arriving on slot ``s`` belongs to line ``2s + ing_port[s]`` in 25G and to line ``2s`` in all
other settings, reserved ones included, since ``ing_port`` is used only in 25G. A block is accepted
when its port is active and the line's outstanding count is above zero. Otherwise it is discarded and sets the sticky bit ``sts_discard[line]``, which a
``cfg_clear_discard[line]`` pulse clears (an event in the same cycle wins).

.. list-table:: Initial credits
   :header-rows: 1
   :widths: 20 25 25 30

   * - Mode
     - Per line
     - Per port (C)
     - VLs per port (N)
   * - 25G
     - 10
     - 10
     - 1
   * - 50G
     - 36
     - 36
     - 4
   * - 100G
     - 64 on lines ``4k`` and ``4k+2``
     - 128
     - 20

Activation
----------

Setting a port's enable bit makes the port active at the first core edge at which the outstanding
counts left by the previous edge are at or below the initial credits on each of its lines and, in
50G and 100G, their sum is at or below ``P * N`` (see Alignment markers). P is the marker period as
the ingress sees it at that edge (see Configuration timing). The encoder spends every
credit that it holds for a port that is not active on blocks, which are discarded, so the counts
fall until the port activates.

At the activation edge the port latches its constants, which are the 100G and marker flags, its
initial credits C and ``P * N``, and its marker period. Its state is cleared (VL pointer, round
counter, BIP, merge state, residue pointers, packer groups and the remainder of earned bits). In
the first active cycle the owed count is set to C less the port's total outstanding count after the
activation edge, which already reflects the blocks discarded at that edge, and the count of the
period's data credits starts at that outstanding total. The credit issuer issues nothing in that
cycle, and the first credit pulse of the port follows the second edge after activation.

Clearing the enable bit makes the port inactive at the next core edge. Until that edge the port
still accepts blocks, and it can issue one more credit, whose pulse appears in the first inactive
cycle and counts as outstanding. From the merge register on, every stage passes a block only while
the block's VL belongs to an active port, and the residue pointers, packer groups and earned bits of
an inactive port are cleared. A block accepted in the last active cycle and every block still in the
pipeline are therefore dropped, provided the enable bit stays clear for at least two core cycles.
After a one-cycle gap a block accepted in the last active cycle reaches the merge register when the
port is active again and joins its new traffic. The register stations always meet this, since each
write of ``ENABLE`` is a separate register access.

The first condition keeps the residue safe when a port changes to a mode with fewer credits (100G to
25G leaves up to 64 credits at the encoder where 10 fit). The second keeps the credits that the
encoder holds inside the first marker period, which matters only for short periods (P below 9 in 50G
or below 7 in 100G) after a reconfiguration. With P = 1 the encoder must spend its surplus down to 4
credits (50G) or 20 (100G).

Earning and withholding
-----------------------

An active port earns one credit per 66 bits that its packers read from the residue (64 bits per
word, with the remainder kept per port), less N credits per marker round (see Alignment markers).
The slice registers the words read at each edge as its drain count at that edge. The port turns the
count into earned credits at the next edge and adds them to the owed count at the edge after, and
the issuer can issue from it in the following cycle. A word read at edge ``n`` can therefore come
back as a credit pulse from edge ``n+3`` on. The owed count is signed and may go negative during a
marker round. Owed credits are issued at most one per line per cycle. A 100G port with one credit to
issue gives it to the line with fewer outstanding as counted after the previous edge, the lower line
on a tie, and with two or more it issues on both lines.

For a port with initial credits C, the following sum is constant while the port is active::

    66 * (owed + outstanding) + held bits + remainder = 66 * C

The held bits are those of the port's blocks in the pipeline, its partial words, its residue and its
words read but not yet credited. The remainder is the part of 66 bits already read that has not yet
made a credit. The Murphi credit model checks this conservation, and the testbench run
``+test=markers`` checks over many short marker periods that the outstanding count returns to C.

Credit sizing
-------------

The ring of a VL holds 12 words. The credits must keep the words of a VL in the residue and in the
merge register at or below 12 at every edge, counting a word that is read at an edge until after that
edge, which is the condition that the residue assertion checks. The owed count reaches ``-N`` at the
lowest, at the end of a marker round, and a port therefore holds at most ``C + N`` blocks. How they divide over
its VLs depends on how evenly its lanes are read. The skew below is the number of words by which a VL
on one lane of the port has been read ahead of a VL on another lane.

The credit model found the largest word count of a VL for its scaled port by lowering the bound until
the check failed. At skews of 0, 1 and 2 words the results fit::

    words <= floor(66 * (C/N + m) / 64) + floor(skew / 2)

where m is 1 with markers and 0 without. A VL holds its share of the credits and its marker, plus
half the skew, because the credits that the leading lane earns are spread over all VLs. Read at full
size, with the 100G share of 6.4 blocks rounded up to 7, this gives the bounds below. The formula is
an extrapolation from three scaled points and is not proved.

.. list-table:: Residue words per VL (extrapolated from the credit model)
   :header-rows: 1
   :widths: 12 18 10 26 34

   * - Mode
     - ``C / N``
     - m
     - Words at skew 0
     - Largest skew within 12 words
   * - 25G
     - 10
     - 0
     - 10
     - none (one VL, one lane)
   * - 50G
     - 9
     - 1
     - 10
     - 5
   * - 100G
     - 6.4, taken as 7
     - 1
     - 8
     - 9

The credit rule alone does not bound the skew. The design keeps it small for the following reasons,
which are an argument and not a proof.

* Every lane is read at one entry per two ``serdes_clk`` cycles on the one SerDes word clock. Once
  the lanes of a port run, the entries they have sent differ only by the difference of their starts.
* The first groups of all lanes of a port complete in the port's first round, because the VLs of a
  port advance in step. A round at line rate lasts about one group on the line, and the starts
  differ by at most about that.
* A lane reads from the residue ahead of its line by at most its buffering, which is the FIFO and two
  group registers. A lane whose VLs hold words, which is the lane whose VLs are at risk, keeps that
  buffering full except for the group that its filling register collects and the FIFO slots that its
  synchronizer does not yet show as free (fewer than two entries).
* A lane reads one word of each of its VLs per group. The skew therefore stays at about three words
  or less in 50G and 100G, against 5 and 9.
* A lane whose VLs run empty stops reading, and round-robin distribution keeps its VLs within one
  block of the others. The skew then falls back.

The residue assertion is active in every testbench run.

Alignment markers
=================

Markers are inserted in 50G and 100G. After each period of P rounds of data (a round is one block
per VL, and P is the period latched at activation, 1 to 16383, where 0 behaves as 1, reset value
16383) the port inserts one marker on each VL. With the reset value a VL carries one marker per
16384 blocks.

* The credit issuer counts the data credits of the period. In the first period the count starts at
  the port's total outstanding count at activation. The credits that the encoder still holds thus
  count against it. When the count reaches ``P * N`` the issuer stops.
* The steering stage counts the data blocks accepted in the period. When the count reaches
  ``P * N``, it emits N marker tokens in VL pointer order in the following cycles, one per slice per
  cycle, which the marker stage turns into marker blocks. A 50G round takes 4 cycles and a 100G round
  10. Tokens are emitted only while the port is active and its enable bit is set, and a round that
  falls due as the port closes is dropped.
* At the edge that emits the round's last tokens, the round's N credits are withheld from the owed
  count and both counts restart. Issuing resumes in the next cycle, which already sees the withheld
  credits.

No data block waits behind a marker, because all credits of the period have been used when the
round starts, and no new credit is issued until it ends. The BIP accumulator of a VL holds the even
parity of the VL's bits from and including the previous marker (IEEE 802.3 Clause 82.2.8). After a
marker it restarts from the marker's own parity, which is 0x08 because the complemented octets cancel
and leave sync header bit 0 in BIP bit 3. At activation it restarts from zero.

.. list-table:: Marker block
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Value
   * - 1:0
     - sync header
     - ``2'b01`` (control)
   * - 9:2, 17:10, 25:18
     - M0, M1, M2
     - marker encoding of the VL
   * - 33:26
     - BIP3
     - parity of the VL since the previous marker
   * - 41:34, 49:42, 57:50
     - M4, M5, M6
     - ``~M0``, ``~M1``, ``~M2``
   * - 65:58
     - BIP7
     - ``~BIP3``

BIP3 bit ``k`` covers the block bits of IEEE 802.3 Table 82-4: bit 0 takes bits 2, 10, ..., 58, bit
1 takes 3, 11, ..., 59, bit 2 takes 4, ..., 60, bit 3 takes 0 and 5, 13, ..., 61, bit 4 takes 1 and
6, 14, ..., 62, bit 5 takes 7, ..., 63, bit 6 takes 8, ..., 64, and bit 7 takes 9, ..., 65.

.. list-table:: Marker encodings (M0 M1 M2, hexadecimal)
   :header-rows: 1
   :widths: 10 20 10 20 10 20

   * - Lane
     - 100G (Table 82-2)
     - Lane
     - 100G
     - Lane
     - 50G (Table 82-3)
   * - 0
     - C1 68 21
     - 10
     - FD 6C 99
     - 0
     - 90 76 47
   * - 1
     - 9D 71 8E
     - 11
     - B9 91 55
     - 1
     - F0 C4 E6
   * - 2
     - 59 4B E8
     - 12
     - 5C B9 B2
     - 2
     - C5 65 9B
   * - 3
     - 4D 95 7B
     - 13
     - 1A F8 BD
     - 3
     - A2 79 3D
   * - 4
     - F5 07 09
     - 14
     - 83 C7 CA
     -
     -
   * - 5
     - DD 14 C2
     - 15
     - 35 36 CD
     -
     -
   * - 6
     - 9A 4A 26
     - 16
     - C4 31 4C
     -
     -
   * - 7
     - 7B 45 66
     - 17
     - AD D6 B7
     -
     -
   * - 8
     - A0 24 76
     - 18
     - 5F 66 2A
     -
     -
   * - 9
     - 68 C9 FB
     - 19
     - C0 F0 E5
     -
     -

Register block
==============

The register block is an AHB-Lite slave at the west end of the top, a register bus master in the
core domain beside it, and one register station per partition in the top's north strip. The
register map and the AHB behaviour seen at the ports are in the interface specification, sections
Register map and AHB-Lite.

The slave answers ``ID``, ``TOP_STATUS`` and every unmapped address itself, with no wait state, the
unused offsets of the partition blocks included. Only the mapped offsets of a partition block (0x00
to 0x14 and 0x20 to 0x3C) need the core domain.

Handshake
---------

An access that needs the core domain crosses from ``ahb_hclk`` to ``core_clk`` as a request and an
acknowledge, both levels, each through a ``sync_cell``.

* The slave latches the address and the write flag in the address phase and the write data in the
  cycle in which it raises the request. It raises the request in the first data-phase cycle in which
  it sees the acknowledge low, and holds the request high with the payload stable until it sees the
  acknowledge high. It then completes the access and drops the request.
* The master takes a request when it sees it high, its own acknowledge is low and it has no access on
  the bus. It copies the payload, sends the access east, and raises the acknowledge when the
  response returns, together with the read data, which it holds. It drops the acknowledge when it
  sees the request low.
* A request that drops while its access is on the bus, which only the ERROR of a core reset does,
  is withdrawn. The access still drains from the bus, but the master does not raise the acknowledge
  for it. A new request is taken only after the old access has drained.
* An AHB reset never drops a raised request. The request stays high, as an orphan, until the slave
  sees the acknowledge, and the slave then drops it and discards the response. Every request
  therefore completes all four phases, and the next one rises only after the slave has seen the
  acknowledge low, so an acknowledge answers exactly the request that it belongs to, whatever the
  delays of the two crossings. The core domain does not see the AHB reset.

Register bus
------------

The bus runs east through the eight stations. Each station registers the request and passes it on
from that register. A request reaches station ``p`` ``p + 1`` core cycles after the master sends it. The addressed station performs the access in the next cycle and registers its response. Each
station registers a response arriving from the east before merging it with its own, which keeps
logic off the hop between stations and costs one cycle per station passed. A station's own response
never meets one from the east, because only one access is on the bus at a time. From the master's bus
request to its acknowledge, an access to partition ``p`` takes ``3p + 3`` core cycles.

Each station holds its partition's configuration (``MODE``, ``ENABLE``, ``MARKER_PERIOD``,
``LANE_MAP``), drives the ``cfg_`` inputs of its partition from those registers and reads its
``sts_`` outputs directly. A write of 1 to a ``DISCARD`` or ``UNDERFLOW`` bit makes a one-cycle pulse
on the matching ``cfg_clear_`` input.

Access time
-----------

An access to partition ``p`` that does not follow another one closely has this number of wait
states::

    3 + ceil(((3p + 5) * Tcore + d) / Tahb)

Here ``d`` (above 0, at most ``Tcore``) is the time from the ``ahb_hclk`` edge that raises the
request to the next ``core_clk`` edge. The 3 AHB cycles are the first data-phase cycle,
the second stage of the acknowledge synchronizer and the slave's output register. The ``3p + 5`` core
cycles are the second stage of the request synchronizer, the master's bus register, ``3p + 2`` cycles
on the bus and the master's acknowledge register. A synchronizer that resolves late adds one cycle
of its clock. At the nominal clocks this gives:

.. list-table:: AHB wait states of an access to a partition register
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - Partition
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Wait states
     - 6
     - 7
     - 8 or 9
     - 10
     - 11
     - 12 or 13
     - 14
     - 15

Reads and writes take the same time. An access that closely follows another waits longer, until the
slave sees the previous acknowledge low (interface specification, section AHB-Lite).

Resets
------

The handshake survives a reset of either side as follows.

* A flag in the AHB domain (``TOP_STATUS`` bit 0) tells the slave when the core domain is in reset.
  A reset synchronizer in the AHB domain takes ``core_rst_n``, and a register follows it. The flag
  is therefore set at the first ``ahb_hclk`` edge after ``core_rst_n`` asserts and cleared at the third
  edge after it is released. An access that needs the core domain while the flag is set, or that
  waits when it is set, ends with a two-cycle ERROR and drops its request.
* The core reset reaches the master and the stations through the top's reset synchronizer, a root
  register, one register per half of the die and one per unit, within five core edges of its
  release. This is
  before a request raised after the flag clears can reach the master. The master withdraws in its
  first cycle after the reset.
* The AHB reset returns the slave to idle with ``ahb_hreadyout`` high and leaves a raised request up
  as an orphan. The first access after the reset is accepted in its address phase and waits in its
  data phase until the orphan's acknowledge has risen and fallen, and it is then performed once with
  its own response.

Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 14 14 22 18 18

   * - Clock
     - Frequency
     - Period
     - Setup / hold uncertainty (A0)
     - Reset
     - Used in
   * - ``core_clk``
     - 1.125 GHz
     - 888.889 ps
     - 27 / 5 ps
     - ``core_rst_n``
     - top and partition
   * - ``serdes_clk``
     - 805.664 MHz
     - 1241.212 ps
     - 37 / 5 ps
     - ``serdes_rst_n``
     - partition (the top passes it through)
   * - ``ahb_hclk``
     - 500 MHz
     - 2000 ps
     - 60 / 5 ps
     - ``ahb_hresetn``
     - top

The three clocks are asynchronous to each other. B0 raises the hold uncertainty to 10 ps. One SerDes
word clock serves the whole edge, because the SerDes lanes of one edge share a transmit PLL.

``core_rst_n`` and ``serdes_rst_n`` are active low, asserted asynchronously and released through a
two-stage ``reset_sync`` in each level that uses them. The top passes ``serdes_rst_n`` and
``core_rst_n`` to the partitions, and each partition synchronizes its own. Below each synchronizer a
pipelined tree of reset registers (at most three stages, one register per unit) drives the
synchronous ``reset`` input of each unit, because one net cannot reach 9,000 flip-flops in a core
cycle. In the top the tree has one register per half of the die, so that no hop crosses more than
half of it. ``ahb_hresetn`` is used as the AHB fabric delivers it, synchronous to ``ahb_hclk`` and
timed as an AHB input, and the AHB slave resets synchronously on it without a synchronizer. It does
not reach the core domain (see Register block). No register other than the reset synchronizer
stages has an asynchronous reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - What it resets
     - What the rest of the design sees
   * - ``core_rst_n``
     - all core registers: stations (configuration to reset values, all ports disabled), ingress,
       credits (outstanding 0), merge state, residue pointers, packers, FIFO write sides
     - ``ing_credit`` is 0 and ingress blocks are ignored. The encoder resets its credit counters with
       the same reset. FIFO read sides hold and send zeros. AHB accesses to partition registers end
       with ERROR, and ``TOP_STATUS`` bit 0 is set.
   * - ``serdes_rst_n``
     - FIFO read sides, ``ser_data`` registers
     - Read sides send zeros and write sides report full, so the residue and the credits stop. The
       entries in the FIFOs are lost, and each lane restarts from the start threshold. Ingress keeps
       accepting blocks for credits already outstanding, which the residue has room for.
   * - ``ahb_hresetn``
     - the AHB slave, except a raised request, which completes its handshake
     - An access in flight is abandoned (a write may or may not take effect) and its response is
       not used. Configuration and traffic continue.

No port accepts a transfer while the logic behind it is in reset. The reset tree takes up to three
core edges to reach every unit after ``core_rst_n`` asserts. Each partition gates ``ing_credit`` with
the output of its core reset synchronizer, and ``ing_credit`` is 0 from the moment ``core_rst_n``
asserts. This is needed because a credit issued while the reset travels down the tree would be lost
with the encoder's own reset. Ingress blocks
are ignored once the reset has reached the retiming and steering registers. ``core_rst_n`` must stay
asserted for at least four core cycles. After a shorter pulse the register bus master can leave its
reset while it still sees the request of an access that waited at the reset, and a write can then
take effect after the reset. AHB accesses during the AHB reset are not possible, since the fabric's
master is reset with it, and ``ahb_hreadyout`` is high in and after reset.

In the first cycle after each reset:

* after ``core_rst_n`` rises, an AHB access to a partition register ends with ERROR (the flag is still
  set) and an ingress block is ignored or discarded (no credit can exist yet),
* after ``serdes_rst_n`` rises, ``ser_data`` is zero until the lane has reached the start threshold,
* after ``ahb_hresetn`` rises, an access is accepted in its address phase, its data phase waits until
  the core side has drained any abandoned transaction, and it is then performed once with its own
  response.

Reset synchronizer stages are non-scan flip-flops with asynchronous clear, because no ASAP7 scan
flip-flop has one. With ``test_mode`` at 1 a synchronizer's output follows its raw reset port, and the
tester controls the resets directly.

Scan and clock gating
=====================

The sign-off modes are ``func`` and ``shift``. In ``shift`` all three clocks run at 100 MHz and
``scan_en`` and ``test_mode`` are 1. In ``func`` both are 0, and capture uses the ``func`` timing.

Every flip-flop is a scan flip-flop except the first stage of each ``sync_cell`` (registers named
``stage1``) and both stages of each ``reset_sync``. Chains do not cross clock domains and hold at most
3,000 flip-flops each. A partition has six chains, 0 to 4 on ``core_clk`` and 5 on ``serdes_clk``. The
top has 52 chains, where chain ``6p + c`` is partition ``p`` chain ``c``, chains 48 to 50 are the
top's own ``core_clk`` chains and chain 51 its ``ahb_hclk`` chain. The RTL ties ``scan_out`` to 0 and
the flow stitches the chains. The residue macros are outside the chains.

Register banks of 16 or more bits that share an enable are clock gated through the ``clock_gate``
wrapper, which holds one ``ICGx1_ASAP7_75t_L``. This covers the per-VL merge state, the BIP
accumulators, the packer word slots, the FIFO entries and the station configuration. The gate's
``test_enable`` (the ICG's ``SE`` pin) is driven by ``scan_en``, which keeps the gated clocks running
during shift.

Floorplan
=========

Outline and strips
------------------

The die is one row of eight partitions along the die edge (south), with a 2.5 um south strip for the
``ser_data`` port buffers, an 11 um north strip and a 14 um west region. The north strip holds the
ingress retiming registers directly above their slices, the register stations above their
partitions, the register bus and the ``core_clk`` trunk. The west region holds the AHB slave, the
core-side master, the top's reset synchronizers and the test control. The channels between
partitions are 2 um wide, and the first partition starts at x = 14 um.

The partition's size follows from its synthesized cell area (see Cells, flip-flops and area). Its
height and width are chosen together so that the die stays near 7:1. With a partition of width ``w``
and height ``h``, the channels, the west region and the two strips, a 7:1 die needs
``8w + 30 = 7(h + 8)``, and ``w h`` is the core that the cells need at 56%. The floorplan script
applies this rule to the synthesized area. From run P3 the partition is 149.040 x 166.590 um (609
rows). The plan's 115 x 124 um partition held about half of the cells that the design has, and a
124 um row of eight would have made an 11:1 die.

The north strip was first 5.5 um, which made the die 1,223.856 x 174.690 um (7.01:1). Global routing
of the top on that strip overflowed by 157,322 track segments, nearly all horizontal and spilled
over the partitions' north ends, near the middle of each partition, where about 250 configuration,
status and scan nets of its register station converge on the partition's row of M3 pins. The
partitions block M2 to M6, so all east-west wiring of the top shares the strip's M2, M4 and M6.
The strip is now 11 um, which doubles that capacity, and the die is 1,223.856 x 180.090 um (6.80:1,
run T5). The partition outline is unchanged, and the outline joins the sign-off limits at RTL
freeze.

No cell row of the top starts or ends within 0.3 um of a partition's south or north edge (a row
halo in the tap-cell step), so the south strip's cells use the rows up to y = 2.16 um and the north
strip's from 169.56 um. With the last south rail at 2.43 um, 70 nm under the partitions, the via
stacks that join the rails to the M7 straps stood right under the ``ser_data`` pins, and a pin above
one had no room to turn aside on M4: 1,163 of run T6's 4,071 routing violations after five
iterations lay on that line. The retiming fences start at the first row above the halo.

The top's global placement aims at 45% density (60% up to run T6). At 60% the register stations
of the first columns packed to 60% over 30 to 40 um of the north strip, whose mean is about 25%, and
that cluster above partition 0 carried most of T6's global-route overflows and 1,559 of its routing
violations after five iterations.

The top's scan ports are at the north end of the west edge, next to the strip that carries the
partitions' chains, and the AHB ports below them. With the scan ports at the south end, two chains
were routed from the north strip straight across a partition to the south strip, where only M7 was
free. These two nets made all 584 vertical overflows of the first global routing in run T5 (86
horizontal ones were in the strip).

Slices and macros
-----------------

Inside a partition the data flows north to south. Each slice is a column of one quarter of the
partition's width. Its ingress, marker and merge logic is in the north part, its two macros are
stacked at mid height with 2 um between them, and its packers and FIFOs are in the south part above
the ``ser_data`` pins of its two lanes. Adjacent slices are mirrored. The macros of slices 0 and 1
(and of 2 and 3) stand back to back at the border of the pair with 2 um between them. Slices 0 and 2
place their macros in R0, with the pin edge (west) facing the slice's own logic, and slices 1 and 3
in MY, with the pin edge facing east. The macro pins are all on M4 along that edge, with
``rdata_out`` at the south end and the clocks and enables at the north end. Each macro keeps a 3 um
halo on its pin edge and 1 um on the other edges.

Pins
----

The partition has ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``,
``ing_*``, ``cfg_*`` and ``sts_*`` on its north edge and ``ser_data``, ``serdes_clk`` and
``serdes_rst_n`` on its south edge. The data pins are on M5. Each slot's ``ing_valid``, ``ing_port``,
``ing_credit`` pair and ``ing_data`` stand above its slice, and each lane's ``ser_data`` below its half
of the slice column. ``core_clk`` and ``core_rst_n`` are at the middle of the north edge, and
``serdes_clk`` and ``serdes_rst_n`` at the middle of the south edge. The configuration, status and
scan pins are on M3 in a row at the middle of the north edge, under the partition's register
station. The integration notes give the pin order of both levels.

Layers and power
----------------

Partitions route on M2 to M6, the top routes up to M7, and M8 and M9 carry only power. The partition
grid has M1 and M2 rails on the cell rows, M5 straps across the rows and over the macros, and M6
straps that are also the partition's supply pins. The macros have their supply on M4 stripes across
the macro, and the M5 straps that pass over a macro land on them. At the grid's 5.4 um pitch only
one or two straps of each supply cross an 8.36 um macro, and run P7's static drop reached 1.18% on
VDD at the slice-2 macros. A macro grid (``flow/macro_straps.tcl``) adds four more M5 straps of
each supply over each macro at a 1.62 um pitch, landed on the macro's M4 stripes and on the M6
straps (run P9: 0.50%). Run P9 added it by ECO on the routed partition, with the signal nets that
the straps met routed again; from run P11 on, the grid stage builds it on its finished grid, with
the same shapes, so that placement and both routers see it. The ECO stage still adds it to a
routed partition that lacks it.

The top drops M7 straps at a 5.4 um pitch onto the partitions' M6 pins and feeds them from an M8 and
M9 mesh of 1.6 um straps, one of each supply every 6.4 um, the closest that their width and spacing
allow. A checkerboard of VDD and VSS bumps at a 35 um pitch, each a 20 um pad, supplies the mesh, and
the points where the pads meet the M9 straps are given to sign-off as the power sources. Sign-off's
drop analysis takes each partition's current at the middle of its supply pins, so the mesh around
that line carries about 120 mA for each partition. With the first grid (M8 and M9 at 11 and 10 um,
bumps at 50 um with 16 um pads) the partitions read 3.30% of drop on VDD (run T7). On that layout a
probe with the denser mesh read 2.33%, and with the denser mesh and the present bumps 1.48% on VDD
and 1.66% on VSS (``scripts/grid_probe.tcl``). The via stacks from the M2 rails to the M7 straps use a
78 nm cut pitch, as the partitions' M6 to M7 connection does: at the default pitch their 32 nm V6
cuts stood 34 nm apart against V6's 45 nm spacing, 60,255 markers in run T10's sign-off DRC.

The grid stage gives the rails on the core's south and north edges no via stack, and the bottom
row's cells read 13.56% of drop on that VSS rail (run T7). The top's floorplan therefore blocks the
rows along both core edges for placement and takes their tap cells out.

The static IR-drop limit of 3% per rail is split between the levels, because the drop from the bumps
to a partition's pins adds to the drop inside the partition. The partition is allowed 1% (6.3 mV at
the SS supply of 0.63 V) and the top 2% (12.6 mV). Each residue macro counts 1.2 mW. The logic's
power comes from the activity of the workload run.

Clock distribution
==================

``core_clk`` enters at the middle of the die's north edge and ``serdes_clk`` at the middle of its
south edge. The top builds both trunks itself (``flow/top_clock.tcl``). Each is a balanced binary
tree of BUFx16f nodes along its strip, with a BUFx16f repeater every 90 um or less, that ends in one
BUFx16f tap buffer over each partition's clock pin. The ``core_clk`` tap of each partition also drives a
chain of BUFx4 delay cells to a column net, which carries the top's own registers placed above that
partition (retiming registers, register station and bus), and column 0 also takes the west region.
The tree builder makes only these column trees, the ``ahb_hclk`` tree and the gated nets below them.
The ``ahb_hclk`` tree starts below a BUFx4 at the port, because the tree's BUFx16f root loads the
port's driving cell to 160 ps at SS. The builder leaves the sinks of the stations' gated nets and of
the column leaves spread along the strip, up to 150 um for eight sinks, which puts a clock pin at
85 ps at SS whatever the driver's size. Before the chains are sized, the sinks of each such net are
therefore split in x into groups of 30 um and at most 16 sinks, and each group gets a BUFx4 (BUFx8
above five sinks) at its centre. A net whose driver is more than 40 um from a sink gets one the same
way. A split adds a buffer level under its sinks, so they arrive later than the other sinks of their
column, whose chain is sized on the column's mean: at FF, 265 of the 2,176 ingress retiming
registers sit on split buffers and arrive 18.7 ps after the others on average (464.9 against
446.2 ps, run T26), which widens their hold window (section Hold buffers and the B0 forecast).

Two routed stages after the tree finish it. The port buffer stage (``5_4_move``,
``flow/port_buffer_eco.tcl``) moves the ``ahb_hclk`` port's buffer to the bend of its route from the
port on the west edge to the tree's root, in the channel above ``u_part0``, as a BUFx8 at SLVT,
since the tree stage leaves it beside the root about 170 um from the port (163 ps at its input at
SS in run T23's sign-off). It also moves each tree buffer whose input is over 83 ps at SS 60% of
the way from its driver to its loads, as a BUFx8 at least, because B0's 85 ps holds for clock pins
too and B0 keeps the tree as A0 leaves it. The clock stage (``5_4_clock``) gives the buffers above
a port register outside its window a faster threshold, nearest first, where no port register
leaves 4.5% of the period of the mean or goes further outside it, and stops at the trunks and
chains, which set the balance with the partitions (section Repair and the B0 margins).
Each column has two chains from its tap: one to the column net, which carries the registers, and
one to a gate net, which carries the column's clock gates. The gated registers sit a gate and a tree
further down, about 90 ps at SS. With one chain for both, the retiming registers arrived 43 ps ahead
of the mean arrival of the top's registers, where the port skew limit is 44.4 ps, and a register-bus
path from a gated to an ungated register lost 91 ps of setup (run T7). Each chain is then sized, one
cell at a time, until its registers arrive 30 ps after the partition's registers at SS, which are
taken at the clock pin's arrival plus the insertion delay of the partition's SS timing view. The
drive strength of the chain's first cell then trims what is left. A column and its partition then share the trunk, and only
the chain and the trees below the tap differ. The 30 ps keeps the hold slack of the ingress paths
from the retiming registers into the partitions at 10 ps or more at FF, because each side's own tree
is derated by 5%. ``ahb_hclk`` serves only the west region.

Clock wires of the top are routed on M5 to M7, so that their east-west runs take M6, and the top
estimates them on M6. Left to the router from M2, the ``serdes_clk`` trunk ran on M2, with 2.4 times
the resistance per micron of the M5 that the trunk was sized for, and reached the partitions after
537 ps instead of 402 ps (run T5). From M4, run T16's ``core_clk`` trunk ran 934 um on M4 and 876 um
on M6, and its ``serdes_clk`` trunk all 1,811 um on M4 (20.3 against 11.9 ohm/um). The ``ser_data``
outputs are timed from the ``serdes_clk`` port, because the top has no ``serdes_clk`` register, so
the whole trunk counts against their 435 ps budget.

The trunk is most of the top's clock latency. On run T16's placement, estimated on M5, the
``core_clk`` trunk reached the partition pins after 263 ps at FF and 412 ps at SS, eight stages
of about 22 ps of BUFx12 delay and 11 ps of wire each at FF. Fewer and larger stages do not help
alone: with repeaters every 150 um the trunk took 246 ps at FF in BUFx16f and 268 ps in BUFx24,
whose input loads the wire more. On M6 the same tree of BUFx16f cells every 90 um takes 213 ps at
FF and 333 ps at SS, with 44 ps of slew at SS. Spacing the repeaters 110 um or more saved under
5 ps and brought the SS slew to 60 ps, the clock limit.

The stock tree builder, which balances the partitions as macros against the top's registers by
their insertion delay, put 3,710 delay buffers into the strips, where they did not fit. Its H-tree
also left the partition pins at the end of long leaf wires, which repair then buffered (run T4).

Inside a partition the tree builder makes one tree for each clock, in LVT buffers (a BUFx16f root
and BUFx4, BUFx8 and BUFx12 below it) with sinks clustered by 16 within 20 um. Clock wires are
estimated on M5 during the flow. The macros' ``wclk`` and ``rclk`` get a tree of their own, which the
builder aligns to the registers by the macro's insertion delay. It arrives about 78 ps ahead of the
flip-flops that launch the macro inputs, which the plan had asked for (about 40 ps) to cover the
macros' 50 ps hold. The read path gains that time and the macro input paths lose it. The
``raddr_in`` path, chosen by the read arbitration in the same cycle, is the partition's worst setup
path (run P5).

The partition's timing views carry the 5% derates in their setup and hold checks. OpenROAD's timing
model leaves the derates out, and the top derates a view's arcs from clock to output as cell delays
but not its input checks, which hold the partition's internal data path and clock latency. The flat
run found ``cfg_mode[55]`` to ``g_slice[3].u_slice.lane_owner[11]`` of ``u_part1`` 15.9 ps short at
SS where the top's sign-off passed it (run T16). Each view is therefore written twice, with the
partition's tree propagated (check S) and with ideal clocks (check Si), and ``flow/view_derates.py``
takes the internal clock latency as Si - S and the data path as Si less the library's check time,
and derates both as flat timing does. The library's own setup or hold time keeps no derate. On the
routed partition at SS, a derated timing run of the partition alone and the derated view agree
within 0.8 ps on the hold checks of six inputs (``cfg_mode[7]``, ``cfg_mode[6]``, ``cfg_mode[3]``,
``ing_data[0]``, ``ing_valid[0]`` and ``ing_valid[2]``) and the view is 1.3 to 2.5 ps pessimistic on
their setup checks, which 5% of the flip-flops' library setup times (up to 56 ps at SS) accounts
for. The view without derates was 41 ps optimistic on the setup check of ``cfg_mode[7]``.

Clock pins are held to 60 ps of transition at SS. The SDC's ``set_max_transition -clock_path`` does
not check this, because OpenSTA's ``report_check_types -max_slew`` ignores the clock-path form, so
clock pins are checked at SS by the project's own clock slew check on the extracted wires
(``make check-clock-slew-partition``, ``check-clock-slew-top`` and their B0 forms), and sign-off
itself judges clock pins at TT. Clock buffers are LVT, logic is RVT and LVT, and
setup repair swaps a cell to SLVT only where a path needs it, on at most 25% of the cells.

Repair and the B0 margins
-------------------------

B0 adds 5 ps of hold uncertainty and lowers the signal transition limit from 110 to 85 ps, and its
ECO may change at most 4% of a level's instances and move 2%. A0 therefore repairs hold at FF to
6 ps beyond its own 5 ps uncertainty and slew to 85 ps (a 23% margin on 110 ps), in every repair
after the clock tree. The flow repairs setup at SS and hold at FF with both corners loaded, and
reads the functional constraints with ``scan_en`` free, so that the scan enable is buffered and the
shift paths get hold repair. ``test_mode`` stays at 0 in the flow: left free, it joins the reset
ports through the reset synchronizers' bypass and the whole reset tree to the credit outputs, a path
that no mode has (run P5). The hold-buffer cells (HB1xp67 to HB4xp67) are allowed only in hold
repair. Allowed through the whole global-route stage, slew repair used them as wire buffers on the
top's worst setup path (run T5).

Some of the top's paths exist only in shift mode: the tester's scan inputs into the partitions,
whose ``serdes_clk`` registers are clocked about 350 ps after the port, and the resets through the
synchronizers' bypass. Run T7 missed hold on the first by 289 ps and setup on the second by 73 ps.
After the top's clock tree a stage of its own (``flow/shift_repair.tcl``) reads the shift
constraints and repairs slew on ``test_mode`` (free for that repair alone), setup with a 30 ps margin
and hold with the B0 margin. The flow's timer takes an integrated clock gate's clock arc as disabled
once its scan enable is a constant 1, so with ``scan_en`` held at 1 on the port every register behind
a gate lost its clock in the flow's shift analysis (3,991 unconstrained endpoints on the placed top of
run T10, among them the AHB chain input where run T8's sign-off found -1.0 ps of shift hold and the
flow found no path). The flow's shift analyses therefore hold the registers' scan enables at 1 and
leave the gates' free (124 endpoints left unconstrained: gate enables and scan inputs without a
launching clock). The shift constraints given to sign-off are unchanged.

Each constant pin has a tie cell of its own next to it, each input port other than a clock
has a buffer, and each output port that logic drives, or whose driver stands more than 20 um away,
has a BUFx4 next to its pin. All three are made at the start of the global-route stage (the ties and
input buffers from run P7, the output buffers from run P11; the ECO stage had buffered 245 output
ports of the routed partition in run P10). Synthesis leaves one
tie cell of each kind driving every constant pin of the block, which gave transitions up to 6 ns in
run P5.

A routed-database ECO stage follows detailed routing at both levels (``flow/eco.tcl``). It reads
the routed wires' extraction, made in a session of its own (``flow/extract.tcl``), adds any tie cell
or input buffer still missing, puts a BUFx4 next to each output port that logic drives or whose
driver stands more than 20 um from the pin (run P9's ``scan_out[0]``, driven by a wire buffer 140 um
away, reached 298 ps), hangs a register whose clock leaf buffer stands more than 60 um away on the
nearest leaf of the same tree (run T8's ``g_column[7].u_station.east_data[14]``, 102 um from its
leaf, reached 73 ps at TT in shift), repairs slew to the 85 ps margin on the extracted wires (with
``test_mode`` free for that repair alone, since the top's ``test_mode`` net to the eight partitions
reached 6.72 ns in run T7), repairs setup at SS by cell changes alone with a 25 ps margin (the ECO's
routing cost run P9's partition 20 ps), repairs hold at FF with the B0 margin on the same wires and,
at the partition, adds the macro straps. At the top it then turns the functional constraints into
the shift mode's on the points where the two differ for the reset paths (``test_mode``, ``scan_en``
and the last station's east gate enable high, the reset ports at the shift mode's 100 ps input
delay), repairs setup there, and turns them back. Run T8 missed shift setup by 26.7 ps from
``core_rst_n`` through the bypass to ``u_ahb_slave.core_in_reset``, which the functional constraints
hide. The scan ports stay false in that pass's setup repair: timed at the functional period,
``scan_out[47]`` read -1.2 ns and drew 210 needless cell changes. Its hold repair then takes the
scan ports in as well, since hold is judged at one edge (run T13: ``scan_in[48]`` missed shift hold
by 32 ps at FF after the first ECO). Only new and
resized cells move in its legalization. The nets whose pins changed or moved, the nets with an M1 or
M2 wire within 0.2 um of a new or resized cell, and the nets that meet a new strap lose their wires
and are routed again; with nothing to change, the database passes on unchanged. With every cell free
in that legalization, the cells moved beside the new ones and the routing kept 455 M1 and 764 M2
spacing violations against unchanged wires through a whole iteration (run P9, first attempt). The
clock nets with the tree's non-default rule are routed again whenever anything is: read back from
the routed database, their wires were judged at the rule's double spacing against the cell rails
at 1,218 places that the router never cleared (run P9, second attempt).

The top routes differently. Its 11 um north strip holds most of its nets, and run T10's ECO touched
5,375 of them (4,655 only because a wire passed over a new or resized cell). The incremental global
route, which allows the top's congestion, had only the capacity that the unchanged nets' detailed
wires left in the strip, sent five nets through ``u_part0``'s M6 obstruction, and the detailed router
stopped at 29 violations. The top's first ECO therefore removes every signal wire and routes the
whole layout again, global and detailed, as its routing stages do (run T13: 0 violations after 21
iterations, 56 minutes on six threads). That moves wires, the clock nets' among them, and the
sign-off of that database missed setup by 17.6 ps on two register paths, shift hold by up to 32 ps on
one scan input and slew on three pins. A second ECO (``5_4_eco``) on the extraction of the first one's
routing makes the same repairs, now few (186 cells in run T13b), gives the nets that it touches new
guides and routes every wire again from the guides. Routing only its touched nets stopped on a pin
without an access point (DRT-1231) at a register that had not changed. Its routing again moves the
wires under the repairs, less: run T13b's sign-off left 3 hold endpoints within 5 ps and 2 pins over
the slew limit.

Both ECOs stop the top's detailed router at its 45th iteration and mend what it leaves in one round
(``flow/drc_mend.tcl``). The spacing that run T18's first ECO held for over 50 iterations, and run
T19's again from its 44th, lies between the M3 pad of a grid via stack (the M7 strap's drop to the
rails, its pad ending 0.5 um off the strap's edge) and the only access to a hold cell's output pin,
15 nm from it. Ripping up wires does not clear a pin that has one access; moving the cell does. The
cells of each violating net within 1.5 um of the violation move 2 um away, are legalized with every
other cell locked, and their nets, the nets with a wire within 1.5 um and the clock nets with a
non-default rule are routed again. One round only: called again in the same session, the router
kept the moved pin's old access in its own state and reported the violation where the written
database had no shape of that net (run T19), so the next stage or sign-off's deck judges the result
from the database.

Both levels end with the same three stages on the extraction of their last routed ECO (the
partition's only ECO, the top's second). A pin left over 105 ps of slew at SS gets a stronger
driver in a resize stage (``5_4_resize``, ``flow/resize_eco.tcl``). The driver takes the weakest
master of its function and threshold that brings its loads to 80 ps on the extracted wires, among
those that keep the hold slack through it at 5 ps and its setup slack at 15 ps (or at what it was).
A hold cell (HB*) has no stronger drive of its own: it takes its own cell at faster thresholds,
then BUFx2 to BUFx4 at its threshold. In run P20 an HB4xp67 at RVT 31 um from its only load gave
140 ps and the partition's only setup miss; at SLVT it still gave 99 ps, and a BUFx2 gave 50 ps
with 35.6 ps of hold left. Only the resized cell moves in legalization, in the partition with a
site clear on each side as in its ECO. Its two nets, the nets with an M1 or M2 wire within 0.2 um
of it, the clock nets with a non-default rule (as in the partition's ECO: without them the
partition's router held 1,257 spacing violations on M1 and M2) and, at the top, the scan-enable
net of ``bus_request_address[15]`` are routed again, from an incremental global route. The router finds no access point on that register's SE pin of the routed top unless its net
is routed with the others (DRT-1231 in run T13's second ECO and in this stage's first attempt of
run T16), although neither the cell nor its neighbours changed. A threshold swap alone did not
reach the limit: run T15's driver of ``place15108/A``, a BUFx2 at the end of an 82 um wire, came to
115.5 ps at SLVT in the flow and in sign-off alike.

The last stage (``5_5_vt``) changes threshold voltages only, on the extraction of the last routed
stage before it (at the top the port buffer stage below, in the partition the resize stage). A cell
at another threshold keeps its footprint and pins, so no wire is routed again and the extraction
stays valid. Hold is mended in the functional mode and then in shift (scan ports timed), each to
5 ps at both corners: the cells of an endpoint's worst path move to a slower threshold (SLVT to LVT
to RVT), launch side first, while the setup slack through the cell stays at least 15 ps. A flop at
another threshold also has other hold times at its own inputs, so a swap stands only where the sum
of what every endpoint lacks of 5 ps falls. The swaps that shift calls for are then checked against
the functional setup and hold and taken back where they cost either. The last station's east clock
gate has its enable tied low, since the station has no east neighbour, and OpenROAD's timer stops
that gate's clock whatever its test enable, and also with the enable held at 1 as the shift
constraints hold it. Its 32 registers are therefore untimed in the flow's other shift analyses
(the tree stage's repair and the ECO's shift pass), and sign-off found a shift hold miss of 2.7 ps
there in run T15. The swap stage takes the enable off its tie for its shift pass and puts it back
before writing the database. The driver of any pin over
105 ps of slew at SS moves to a faster threshold where the hold through it stays at 5 ps. The
timer keeps a net's extracted parasitics across such a swap, where it re-estimates them under
placement parasitics, so the stage reads the extraction (on the top's clock-tree database, a swap
and its reversal moved a leaf's clock arrival by 3 ps under the placement estimate and by none
with the same estimate read back from a SPEF file).

At the top, a port buffer stage (``5_4_move``, ``flow/port_buffer_eco.tcl``) follows the resize
stage: it moves the AHB clock port's buffer to the bend of its route and each tree buffer over 83 ps
at its input at SS toward its driver (section Clock distribution), legalizes only those cells and
routes only their nets again, with the resize stage's M1 and M2 and access-pin rules; the stages
after it read its extraction.

Ahead of the threshold stage, the clock slew stage (``5_4_clock``, ``flow/clock_slew_eco.tcl``)
times the design at SS on the extraction before it, and moves the driver of each clock pin over
55 ps to a faster threshold of the same cell: at the top every pin of a clock net, in the partition
the registers' and macros' clock pins, which the 60 ps limit covers, so that the partition's tree
keeps its buffers as the tree stage built them. The same stage holds the port registers (endpoints
of timed paths from a data input, startpoints of timed paths to an output) within 4.5% of the
period of their mean clock arrival at SS, midway between early and late, against sign-off's 5% at
every corner; SS spreads them most. A register outside moves its clock driver one threshold slower
where it is early, or faster where it is late, where no other sink of that driver leaves the window
or its transition target. In run P20 the last register of scan chain 2, a port register through
``scan_out[2]``, stood 46.4 ps before sign-off's mean; its leaf at RVT brought it 7.3 ps later, and
run P21's sign-off read 39.1 ps. The stage's own set of port registers and mean differ slightly from
sign-off's (942 registers at 327.9 ps against 941 at 319.8 ps), so its figure is only a guide. The
threshold stage then reads the same extraction and sees the changed clock in its hold repair. The
stage changes no cell's footprint and no cluster, so a pin that a threshold cannot bring within its
target is reported and left to the clock slew check and sign-off.

At the top, a hold cell stage (``5_4_hold``, ``flow/hold_recovery_eco.tcl``, ``make hold-top``)
is written to follow the clock stage, and is not yet in the chain: its routing has not come clean
(trials H1 to H3, run record T28 and T29), so the threshold stage reads the clock stage's database.
Hold repair inserts one cell type, HB4xp67 (about 40 ps at FF), as many as a path needs, on
the placement estimate, and on the routed wires most of the top's ingress paths keep 15 to 55 ps
more hold slack than its target (section Hold buffers and the B0 forecast). The kit's shorter hold
cells, HB1xp67 to HB3xp67 (about 15, 23 and 32 ps at FF), keep the height and take less area. Each
hold cell takes the shortest of them that keeps the hold slack through it and through its driver at
8 ps or more and the transition of its loads at 45 ps or under at FF, first in the functional mode
and then in shift as the threshold stage times it; a cell that shift needs longer steps back up. A
shorter cell takes delay away, so setup only gains. The stage judges hold as sign-off does, at FF
alone with the extraction read before the constraints, since the input budgets count from the
register nearest the mean clock arrival, which the constraints choose when they are read: read
before the wires, or with SS and FF loaded together, they chose another register, and the ingress
hold slack of ``g_column[0].u_retime.slot_data[133]`` read +5.4 ps or -3.6 ps where sign-off read
-2.05 ps (trial H1, run record T28 and T29); at FF alone with the wires first the stage reads -2.05 ps too.
Its shift pass keeps the functional constraints' reference, and sign-off's shift constraints, which
choose their own, put that endpoint 1.7 ps lower in the same run, within the target's margin. A
swapped cell stays where it stood, on the left edge of its old site, and its two nets, the nets
with an M1 or M2 wire within 0.2 um of it, every scan-enable net (the router found no access point
on ``cfg_lane_map[636]/SE`` otherwise), the access pins and the clock nets with a non-default rule
are routed again from an incremental global route. Its router stops at the 20th iteration, and a
stage of its own (``flow/route_mend.tcl``) first gives the shortened cells within 3 um of each
violation their old masters back, moves cells as the ECOs' mending round does
(``flow/drc_mend.tcl``) only where there are none, and fails if any violation is left. The 8 ps leave 3 ps once B0 adds its
5 ps of hold uncertainty. The other stages from the clock tree on still read the constraints before the
wires, or with both corners loaded, and so see the ingress hold slack from another reference: their
hold figures are a guide, and sign-off's are the measure.

The top's stages time the partitions as their views, and the views carry no arc for the reset
ports in shift, where ``test_mode`` takes each reset through the partition's synchronizer bypass
straight to its reset registers and the shift constraints bound the whole path from the port by one
core period. A stage at the top would therefore see the reset net end at the partition's pin with
nothing to meet, and flat timing is the first to see the whole path. Each partition's own part is
measured on its final database at SS in shift (``flow/partition_reset_path.tcl``, from the pin to
its worst reset register, with that register's setup and the clock's uncertainty: 179.7 ps for
``core_rst_n`` and 128.5 ps for ``serdes_rst_n`` on run P21's partition and on P22's), and the top's
stages that change cells on the reset nets hold each partition pin to the rest of the period less
20 ps (``flow/reset_budget.tcl``): 689.2 ps for ``core_rst_n`` with the shift mode's 100 ps of input
delay, or 589.2 ps counted from the port in the functional mode. The margin covers the difference
between the partition timed alone and in the flat top (149.5 against 157.0 ps on ``core_rst_n`` of
runs P21 and T26). The budget is an arrival time and not a max delay constraint, since the pin is an
endpoint of the view's functional check and a max delay to it would add that check's setup time
(-266 ps at SS). The threshold stage mends a pin over its budget by moving the cells of its path to
a faster threshold, port side first, where the arrival falls and hold through the cell keeps its
target, in the functional pass and again in shift. The B0 ECO reads the B0 partition's reset paths,
takes back a long-net split whose far loads lose setup in shift or whose fan-out takes a reset pin
over its budget, holds its shift hold swaps to shift's own setup floor, and stops if the shift pass
leaves the budget or shift's setup under the A0 figures. The stages before the port buffer stage
(the tree stage's repairs, the routed ECOs and the resize stage) do not carry the budget yet.

Sizes and margins
=================

Throughput and the credit loop
------------------------------

One lane at 25.78125 Gb/s carries 22.917 bits per core cycle, which is 0.3472 blocks of 66 bits. A
partition's eight lanes carry 2.778 blocks per core cycle (exactly 25/9), data and markers together.
The peak is 4 blocks per core cycle, one per slot, and the partition accepts it.

The credit issuer can issue one credit per line per cycle, well above the line rate of a 25G port
(0.347), a 50G port (0.694 on one line) and a 100G port (1.389 on two lines). The credit loop runs from
a residue read, through the registered drain count, the earned and owed counts and the credit
register (3 cycles, see Earning and withholding), through the encoder (E cycles from a credit pulse to the edge-1 sample of the block it pays
for) and through the pipeline to the next readable word (5 cycles). The loop lasts ``8 + E`` core
cycles. A port keeps its line rate when its credits cover the blocks in that loop plus one round that
lets each lane's group complete, which gives an estimate of the encoder's allowed response time.

.. list-table:: Encoder response that keeps the line rate (estimate)
   :header-rows: 1
   :widths: 16 16 16 22 30

   * - Mode
     - C
     - N
     - Blocks per cycle
     - Largest E, core cycles
   * - 25G
     - 10
     - 1
     - 0.347
     - 17
   * - 50G
     - 36
     - 4
     - 0.694
     - 38
   * - 100G
     - 128
     - 20
     - 1.389
     - 69

The bench figure ``bench_blocks_per_cycle`` is the smallest, over the partitions, of the 66-bit blocks
(data and markers) per core cycle carried by the words at ``ser_data`` that match the expected
stream, over at least 4,000 core cycles of the sustained workload with all lanes at line rate. The
bench's rounding of the two clock periods can move it by 0.002. ``bench_peak_blocks_per_cycle`` is the
most blocks that one partition accepts in one core cycle. The limits are 2.77 and 4. Both figures come
from the workload run (``+test=workload``) and are given under Implementation results.

Latency and first-bit offset
----------------------------

The pipeline latency is 7 core cycles from edge 1 to edge 8 (see Pipeline). For PTP the place of the
block's first bit within its group on the line is fixed. A block merged with count ``c`` starts at
bit ``c`` of the word that its merge completes, and that word is at map position ``k`` of its lane.
Line bit ``j`` of a group carries bit ``floor(j/K)`` of the word at position ``j mod K``. The first
bit is therefore line bit ``j = K * c + k`` of the group.

.. list-table:: First-bit offset within the group
   :header-rows: 1
   :widths: 14 10 26 20 30

   * - Mode
     - K
     - Offset ``j`` (line bits)
     - Range
     - FIFO entry
   * - 25G
     - 1
     - ``c``
     - 0 to 62
     - 0
   * - 50G
     - 2
     - ``2c + k``
     - 0 to 125
     - ``floor(j/64)``, 0 or 1
   * - 100G
     - 5
     - ``5c + k``
     - 0 to 314
     - ``floor(j/64)``, 0 to 4

``c`` is ``(2 * n) mod 64`` for the n-th block (markers included) merged into the VL since its port's
activation, counting from 0. The offset follows from the VL's block count and the lane map. The
block's first bit leaves the line ``j`` bit times after the group's first bit. The time from the FIFO
write to the line depends on the FIFO level and the clock phases and is not part of this figure.

Group-formation wait
--------------------

A block that does not complete its group waits for the group's other VLs, because its bits are
interleaved with theirs on the line. The VLs of a port advance in step, one block per round, and a
word index completes on all of them in the same round. The group is therefore complete when the lane's
VL that comes last in the round receives its block. In 50G a local VL ``v`` is at round position
``v``, and in 100G a local VL ``v`` of slice ``2k+h`` is at position ``2v + h``. The wait of a block is
set by the distance ``d`` in round positions to the last VL of its lane. The group's first entry is
written 7 cycles after edge 1 of that last block, and the waiting block adds the time between its own
arrival and that block's. In 25G each block completes its group and ``d`` is 0.

.. list-table:: Group-formation wait (d in blocks, times in core cycles)
   :header-rows: 1
   :widths: 12 28 12 16 16 16

   * - Mode
     - Lane map
     - Largest d
     - At line rate
     - At peak rate
     - Cycles per block at line rate
   * - 25G
     - any
     - 0
     - 0
     - 0
     - 2.88
   * - 50G
     - default ({m, m+2})
     - 2
     - 2.9
     - 2
     - 1.44
   * - 50G
     - worst ({0, 3})
     - 3
     - 4.3
     - 3
     - 1.44
   * - 100G
     - default ({m, m+2, ..., m+8})
     - 16
     - 11.5
     - 8
     - 0.72
   * - 100G
     - worst (local VLs 0 and 9 in one lane)
     - 18
     - 13.0
     - 9
     - 0.72

With the default 100G map, VL 0 waits for VL 16, which is 16 blocks later in the port's order. At line
rate the wait in whole cycles lies between the floor and the ceiling of the figure, depending on the
encoder's pattern. At the peak rate the encoder sends one block per cycle in 50G and two in 100G.
Any gap that the encoder leaves adds to the wait. A marker round has the same structure, with one
marker per slice per cycle.

Cells, flip-flops and area
--------------------------

The flip-flop count follows from the registers of each unit. The other cells were first estimated
with an uncertainty of about 25%. The table keeps that estimate because it shows where the cells are.
The synthesized counts that replace it follow the two area tables.

.. list-table:: Partition estimate (FIFO_DEPTH = D, pointer width w = ceil(log2(2D)))
   :header-rows: 1
   :widths: 40 30 15 15

   * - Unit
     - Flip-flops
     - At D = 4
     - Other cells
   * - ingress: slot and mode registers, steering register, credit lines and ports, VL sequencers
     - 1,050
     - 1,050
     - 2,000
   * - marker registers and BIP accumulators (4 slices)
     - 4 x 151
     - 604
     - 1,000
   * - merge units: partial words, four count copies, merge registers (4 slices)
     - 4 x 984
     - 3,936
     - 4,400
   * - residue control: pointers, counts, capture and drain (4 slices)
     - 4 x 156
     - 624
     - 2,400
   * - packers: two 320-bit group registers and state (8 lanes)
     - 8 x 668
     - 5,344
     - 11,200
   * - lane FIFOs: entries, pointers, synchronizers, read side (8 lanes)
     - 512 D + 64 w + 384
     - 2,624
     - 2,000
   * - status, reset synchronizers and reset tree
     - 80
     - 80
     - 200
   * - total
     - 12,022 + 512 D + 64 w
     - 14,262
     - 23,200

At D = 4 the partition has about 37,500 cells. Its area, with the 15% that the clock tree and repair
add and the macros counted at their LEF size (8.36 x 28.0 um), is:

.. list-table:: Partition area (estimate)
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Basis
     - um2
   * - flip-flops
     - 14,262 x 0.3645 (``SDFHx1``)
     - 5,199
   * - other cells
     - 23,200 x 0.09
     - 2,088
   * - clock tree and repair
     - +15%
     - 1,093
   * - eight macros
     - 8 x 234.08
     - 1,873
   * - total at 100%
     -
     - 10,253
   * - outline at 56%
     -
     - 18,309

The packers' second group register adds 2,560 flip-flops and about 1,900 um2 of outline, and the
utilization counts cells and macros together against the partition's core area. The top's own cells
are estimated at about 12,000 (4,600 flip-flops, of which 2,176 are ingress retiming registers and
about 2,160 are in the stations, and about 4,300 port buffers), which need about 4,700 um2 at 56%.
The north strip alone offers about 5,800 um2.

The first synthesis (run P1) gave 2.4 times the plan's 28,000 cells, and the RTL that closed timing
(md5 bb7b7b84, FIFO_DEPTH 4) gives 63,535 cells, 14,507 flip-flops and 8,840 um2 after mapping,
within the 1.5 times 56,000 cells that the sign-off limits allow. The other cells are where the
estimate was low: the ASAP7 library has no 2:1 multiplexer, so every select in the group registers,
the shifter and the read arbitration maps to two or three cells. The planned size of the partition
is therefore about 64,000 cells and 14,500 flip-flops. Nothing was removed or padded to approach the
plan. After placement with scan flip-flops and repair the partition has 68,272 cells and 10,353 um2
(run P4). The top has 13,387 cells of its own after synthesis.

FIFO depth
----------

The depth must cover the round trip of one FIFO slot at the worst phase of the two clocks. The read
side frees a slot with the upper half of its entry, one ``serdes_clk`` cycle after taking the lower
half. The write side sees the freed slot after at most four core cycles (two synchronizer stages, up
to one cycle of phase, the registered ready) and writes it. The read side sees the new entry after at
most three ``serdes_clk`` cycles and takes it. Because a lane sends one entry per two ``serdes_clk``
cycles (2.482 ns), a depth D keeps the line rate when::

    D * 2 * Tserdes >= Tserdes + 4 * Tcore + 3 * Tserdes = 8.520 ns

.. list-table:: FIFO depth
   :header-rows: 1
   :widths: 12 10 20 20 20 18

   * - Depth
     - w
     - FIFO flip-flops per partition
     - Partition flip-flops
     - Margin at worst phase
     - Cells from synthesis
   * - 3
     - 3
     - 2,112
     - 13,750
     - -1.07 ns
     - 62,574 (13,995 flip-flops)
   * - 4
     - 3
     - 2,624
     - 14,262
     - +1.41 ns
     - 63,535 (14,507 flip-flops)
   * - 5
     - 4
     - 3,200
     - 14,838
     - +3.89 ns
     - 65,826 (15,083 flip-flops)

Depth 3 gives correct data but cannot keep the line rate, even at the average phase (7.455 ns against
7.447 ns), and a lane would underflow. It would need a read side that takes a whole entry at once and
an unregistered ready. Depth 4 is the smallest that holds, and depth 5 adds 2.5 ns of margin for 576
flip-flops (about 430 um2 of outline). The cell counts come from one RTL (md5 bb7b7b84) mapped by
the flow's synthesis. Depth 3 is the nearest to the plan's 28,000 cells, but every depth is more than
twice the plan and a step of depth moves the count by only about 1,100 to 2,300 cells, so the size
does not decide the depth. ``FIFO_DEPTH`` is 4, the smallest depth that keeps the line rate at the
worst clock phase. The unit bench passes at depths 3, 4 and 5 only because simulated synchronizers
never resolve late. The workload run shows no underflow at depth 4.

Hold buffers and the B0 forecast
--------------------------------

Hold buffers stay under 8% of the cell area of each level, which is about 955 um2 in the partition
and 340 um2 in the top at their present cell areas. B0 raises the hold uncertainty from 5 to 10 ps and
lowers the maximum signal transition from 110 to 85 ps, by an ECO on the routed A0 databases with the
clock tree, macros, pins and power grid frozen. Each level may add or resize 4% of its instances and
move 2% (about 1,500 and 750 in the partition and 480 and 240 in the top at the estimated counts),
and the binding budget is the instance count, not free area.

The 2,176 ingress paths from the top's retiming registers into the partitions look alike and would
need fixing together, which is 272 endpoints per partition and more than the top's cap. A0 therefore
repairs their hold with the B0 margin of 10 ps at FF, which costs little hold-buffer area.

The top's own cell area is small (about 4,240 um2), and its 2,112 ingress data inputs each need a
hold delay that one hold cell does not give:

* the inputs are timed from the mean clock arrival of the top's registers with a minimum input delay
  of 0 (the port budget of the encoder cluster), and the retiming registers' clock arrives about
  450 ps after the port at FF (the partitions' own insertion delay plus the trunk to their tap),
* the external clock and the register's clock share only the clock port, so the 5% early and late
  derates open a window of about 0.1 of that latency, some 45 ps at FF, before any skew within the
  column,
* with the 5 ps hold uncertainty, the library hold time and the B0 margin, one input needs 50 to
  80 ps, and the largest hold cell (HB4xp67, 0.102 um2) gives 36 to 42 ps at FF, so repair puts two
  on every data input, and three where the register arrives late.

Repair inserts HB4xp67 only, on the placement estimate, and the routed wires leave most ingress
paths well over the target: on run T26, 1,882 of the 1,911 retiming registers on unsplit leaves had
two HB4xp67 and a median hold slack of 28.9 ps at FF, and 213 of the 265 registers on split leaves,
which arrive 18.7 ps later (section Clock distribution), had three and a median of 42.8 ps. The
hold cell stage (section Repair and the B0 margins) shortens each hold cell to the shortest of
HB1xp67 to HB4xp67 that keeps 8 ps of hold slack through it at FF in both modes: on T26's
clock-stage database it shortened 3,259 cells and brought the share from 13.33% to 11.29% (trial
H2), but its routing has not come clean and it is not in the chain, so the top's share stays at
13.32% (runs T26 and T28). Over the whole edge, the top's cells and its eight partitions' together,
the share is 5.02% (581.5 + 8 x 554.4 um2 of 4,364.2 + 8 x 11,943.4 um2, runs T23 and P21). The
top would meet the bar with one hold cell on each ingress input, which needs the window under about
35 ps: a clock latency under about 330 ps at FF at the retiming registers, which the partitions'
own insertion delay (about 210 ps at FF) leaves only 120 ps of trunk for. A shorter trunk (the
BUFx16f trunk on M6, runs T17 to T19) and a shorter partition tree (trials P18 and T20) each took
only a tenth of the latency they saved off the window, and left two cells on each input.

The port reference is the mean clock arrival over the top's own registers (interface
specification, section Top ports), which is what sign-off measures with the partitions as timing
views. The mean over every register of the edge lies earlier, because the partitions' registers
arrive 30 ps ahead of the columns' by design and outnumber them, and the top's constraints can't
name it, since the partitions' registers are not in the top's netlist. The flat check takes the
same registers as the constraints. On run T16's files it read the ingress hold at FF as +2.3 ps
(sign-off +0.5 ps), where the edge's mean, 411.9 ps at FF, had given -15.7 ps on 555 endpoints.

The B0 forecast is counted on each A0 database:

* endpoints with hold slack below 5 ps at FF, since these fail when the uncertainty grows by 5 ps,
* nets with a transition above 85 ps at SS,
* one added or resized instance for each of them, and one moved instance for each added buffer.

A0's repair margins are chosen so that the forecast stays under half of each cap (2% added or resized
and 1% moved), and the A0 run record states the forecast of each level.

The B0 ECO of each level starts from the final A0 database and its extraction, read with the B0
constraints. It first swaps the threshold voltage of cells, to a faster flavour for the drivers of
nets over 83 ps at SS and to a slower one on paths under 1 ps of hold slack at FF, keeping setup
at SS at the A0 figure. A hold swap also weakens the cell's drive, so it stands only where the
worst transition on the cell's output net stays at 83 ps or under what it was: in run P22's first
attempt a flip-flop taken to RVT for hold drove its five loads at 90.9 ps at SS in sign-off. A swap
keeps each cell's footprint and pins, so no wire moves and the A0 extraction stays valid. At the top a stronger driver is tried where a swap is not enough. Only
endpoints that swaps can't mend get hold cells, and then only the
nets that the ECO touches are routed again. The clock tree's cells, the clock gates, the ties and
the macros keep their masters. In the partition (run P14) swaps alone mended the eight slow nets and
every hold endpoint: 124 cells changed flavour, none was added, resized or moved, and the caps are
counted against the 79,837 logic cells of the A0 database rather than its 179,290 instances.

At the top (run T22) the B0 database differs from the A0 one in 5 added cells, 29 resized, 180
threshold swaps and 12 moved cells (0.69% and 0.04% of 31,185 cells, ``make b0-changes-top``). The
ECO's 18 new and resized cells moved the wires near them, and 198 nets were routed again, with the A0 ECOs' cap
of 45 router iterations and one mending round (section Repair and the B0 margins); the router
cleared them at its tenth iteration. A net routed again beside a new cell can come out longer than
the A0 wire that the ECO's slew repair read: net16959 took ``place16958/A`` from 71.5 to 90.7 ps at
SS in T22's first sign-off. The B0 top therefore ends with the A0 top's last stages under the B0
constraints, on its own extraction: the resize stage for pins over 83 ps (four drivers in T22, 71
nets routed again) and the threshold stage for slew over 83 ps and hold under 2 ps at FF (two
swaps). The caps are counted against the A0 top's 31,185 logic cells.

Model checking
==============

The credit and marker protocol and the slice pipeline are checked with two Murphi models, which
``make model`` builds and runs with Rumur on four threads. Both take one core clock edge per rule,
at the smallest sizes at which requests collide. A block is 3 units and a residue word 2 (for 66 and
64 bits), and a merge gives one or two words, as with ``c = 62``.

Credit model
------------

The credit model (``model/credit.m``) holds one port and its encoder with the stage timing of the
pipeline table: the credit register, the encoder, the retiming and steering registers (acceptance,
discard, VL pointer, 100G crossbar, period count and marker tokens), the marker and merge registers,
the residue write, the lane reads and the registered drain count. The port has two modes:

* a 100G port cut to two VLs (one per slice and lane), with two credit lines of 3 credits each and
  markers with a period P of 1 or 2,
* a 25G port on line 0 (VL 0 of slice 0, lane 0) with 2 credits and no markers.

One credit is earned per 3 units read, with the remainder kept. The register station writes at most
once per cycle and up to five times in a run (enable, disable, enable, disable, enable), which reaches
every mode change and both periods while blocks and credits are in flight. The encoder sends whenever
it holds a credit and thereby also spends any surplus, and each lane reads whenever its VL has a word,
with one lane at most two words ahead of the other.

The model checks that the outstanding count of each line equals the encoder's credits plus the pulses
and blocks in flight, so that no block arrives without a credit, and that credits are conserved while
the port is active. It checks that no block, marker or drain count from before a disable reaches the
re-enabled port, that no data block arrives in a marker round or past the end of a period, and that
each VL stays within its word budget. It finds no deadlock, and a block can always again reach an
open port. Cover points confirm that a 25G port waits for the encoder to spend a 100G port's surplus, that
a 100G port waits for held credits to fit its first period, and that marker rounds occur.

It leaves out BIP and marker contents, lane maps, bank conflicts and FIFO levels, the core and SerDes
resets, an encoder that sends without a credit, the partition's other ports, and the 50G mode, which
combines the 100G marker logic with the 25G line handling. It adds a drain count to the owed count at
the edge after the read and issues from it at the next, one edge earlier than the RTL, which
registers the earned count once more (see Earning and withholding). A later return can only lower
the credits that the encoder holds. It lets one lane run at most two words ahead, which the section
Credit sizing extends to full size.

Pipeline model
--------------

The pipeline model (``model/pipeline.m``) holds one slice with four VLs and a ring of four words per
VL. Word ``i`` of VL ``v`` is in bank ``(i + v) mod 2`` at address ``2v + i/2``, the scaled form of
the residue layout. It has per-VL write and read pointers, counts and partial counts, the merge
register, the residue write at the next edge, one read per bank and edge with the fresh word first,
capture into the group register at the edge after the read, and two group registers per lane, which
write one entry per edge when the FIFO has room. Three lane maps are checked in one run:

* lanes {0, 2} and {1, 3}, the default map, in which a group's words share a bank, as in 100G,
* lanes {0, 1} and {2, 3}, in which a group's words are in both banks,
* two 25G ports, VL 0 on lane 0 and VL 1 on lane 1, with blocks for either in any order.

In the first two maps the blocks arrive in round-robin VL order with any gaps. A block enters only
when its VL has room for its words, which is the budget that the credit rule must guarantee (see
Credit sizing).

The model checks that a slot is never written while occupied, nor at the edge that reads it, and
that every read finds the word it expects in the bank and at the address it computes. Words leave
each VL in order, and each goes into its own lane's group. Pointers and counts agree, no deadlock
is found, and both lanes can always complete groups again. For the latency it checks that a block
whose first word is its group's last missing word, and finds its VL's residue empty, has the group's
first FIFO entry written three edges after its residue write (edge 8), when the lane's previous group
has been written into the FIFO and the FIFO has room at edge 8. Cover points confirm two lanes
contesting a bank, a fresh word taking a bank that the other lane waits on, a complete group waiting
for the other register, two-word merges and timed groups.

It leaves out block contents and markers, the ingress and credit issuer, FIFO levels and the read
side (FIFO room is chosen freely at every edge), resets and inactive lanes. Between reads that are not
fresh it chooses the winning lane freely per bank and edge, it serves every bank that has a waiting
word, and it can give one lane both banks at one edge. The RTL gives a lane at most one read per cycle
and can leave a bank idle for a cycle, which the model does not contain. The fresh word takes its
bank at once in both, which is what the latency result rests on, but the RTL's arbitration itself is
not model checked. The ``+test=workload`` run checks its read rate. A first version of the model also
kept FIFO levels and a lap bit per word and did not finish within the time limit. Both were cut, because a word from the wrong lap cannot be read without an earlier write over
an occupied slot, which is checked.

Results
-------

.. list-table:: Model checking results (``make model``)
   :header-rows: 1
   :widths: 16 14 18 22 30

   * - Model
     - Result
     - States
     - Rules fired
     - Run time
   * - credit
     - no error
     - 699,125
     - 2,182,218
     - 20 to 30 s
   * - pipeline
     - no error
     - 1,028,956
     - 7,141,360
     - 170 to 240 s

The run times vary with machine load. About half of the pipeline model's time is Rumur's liveness
pass.

Faults found
------------

The models found three faults, which the design now avoids. Each counterexample is written up with
its trace and a replay on the partition among the repository's test cases. The testbench does not
replay them yet.

.. list-table:: Faults found by model checking
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Fix
   * - Marker round at disable (credit model). A round that fell due in the cycle in which the port
       was disabled still emitted its tokens. After a one-cycle disable the old markers were merged
       into the re-enabled port.
     - Tokens are emitted only while the port is active and enabled, and a round that falls due as
       the port closes is dropped (see Alignment markers).
   * - Credits held at activation (credit model). The issuer restarted its period count at zero
       although the encoder still held credits, so the encoder could send ``P * N + 1`` blocks in the
       first period, and one arrived in the marker round.
     - The period count starts at the port's total outstanding count, and a 50G or 100G port
       activates only when that total is at or below ``P * N`` (see Activation).
   * - Latency condition (pipeline model). Seven cycles with the residue empty and the FIFO not full
       fails when an earlier lack of FIFO room leaves the lane's previous group in the other group
       register, because the complete group then waits for it.
     - The latency needs the lane's previous group already written into the FIFO (see Pipeline). The
       model proves it under that condition.

Decisions
---------

Writing the models required choices that the RTL follows. Variants of the models, which are not part
of ``make model``, showed that two of them are needed.

* The owed count at activation is the initial credits less the outstanding count after the
  activation edge's discards. Taken before the edge, it loses one credit for good when a held block
  is discarded at the activation edge, and conservation fails.
* A marker round's credits are withheld at the edge that emits its tokens, where the period counts
  restart, and issuing resumes at the next edge. Withheld one edge later, at marker insertion, they
  are missing from the owed count from which the issuer resumes. The issuer then over-issues by N per
  round and the residue overflows.

A third variant removed the activation wait of a port that changes from 100G to 25G. The 25G VL then
receives the held 100G credits and its own and exceeds its budget, and with the wait the model
passes. The other choices are these.

* The merge register, the residue write, the lane reads and the drain credit use the port's active
  state of their own cycle, and a port that goes inactive drops what is still in those stages. A
  stage added later, for example in the spare edge 9, must carry the active state with it.
* The model stops acceptance and issuing as soon as the enable bit clears. The RTL stops them one
  edge later, when the port goes inactive, which is safe only while the enable bit stays clear for at
  least two core cycles (see Activation).
* A 100G port issues at most one credit per line per cycle. With one credit to issue it serves the
  line with fewer outstanding, the lower line on a tie.
* At activation the VL pointer, the period counts and the remainder start at zero, and the port is
  active only when each line is at or below its initial credits and, with markers, the total at or
  below ``P * N``.
* The mode changes only while the port is disabled and has seen an edge since.
* The word budget of a VL counts the residue and the merge register at every edge, including an edge
  that both reads and writes the VL, and a slot being read counts until after its read edge.
* A fresh word wins its bank, and any fair choice between lanes is safe otherwise.

Sensitivity checks on further variants found no fault in the design. Without the fresh-word priority
the latency fails at once. A credit rule that allows one word more than the ring gives a write over
an occupied slot. A 25G port with one credit deadlocks, because its block leaves one partial unit in
the merge state and two units of drain remainder, which never make a credit again. At full size a
port can stall in this way only if ``66 * C <= 62 * N + 65``, that is with C at most 1 (25G), 4 (50G)
or 19 (100G), far below 10, 36 and 128.

RTL freeze
==========

The RTL is frozen from commit 254df35 (RTL md5 bb7b7b84 for the partition and 4f0475fd for the top,
taken over the ``md5sum`` lines of the files that ``designs/*.json`` list). The routing and
sign-off runs up to P8 and T6 called for no change to it: their misses lie in the flow, the
constraints and the floorplan. A later change to a file under ``rtl/`` names the report, review row or failing
test that requires it, and reruns the bench, the coverage and the mutants of both levels.

The checks of six partition units (marker insertion, steering, credit issue, credit ports, VL
sequencing and residue control) were changed after the freeze, because the top's gate-level
simulation stopped at time 0 in every run from a random initial state (run T7's sign-off). A
unit's ``reset`` comes through the pipelined reset tree and holds its power-up value for the
first three or four edges, and the checks judged the unit's random state in that time. Each
unit's checks now start at the first edge with its reset high. The checks sit in the unit's
existing check process, behind a branch that synthesis does not read, so that both synthesized
netlists stay byte-identical to those of the frozen RTL (RTL md5 3430d0d5 for the partition and
a38e05bb for the top). The gate-level simulation of the top then passed every run on run T7's
layout, and the partition's coverage was 98.3% of lines and 97.2% of branches.

Implementation results
======================

The figures below come from the named runs, whose records are in the runs table (P runs place the
partition, T runs the top). The bench figures come from the testbench on the RTL of the same md5.

.. list-table:: Results
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Target
     - Result
   * - partition cells, flip-flops, area after synthesis
     - plan 28,000 cells
     - 63,535 cells, 14,507 flip-flops, 8,840 um2 (RTL md5 bb7b7b84)
   * - partition after placement
     - 56% at the end
     - 68,272 cells, 10,353 um2, 51.0% of 149.040 x 166.590 um (run P4)
   * - core_clk setup WNS after placement, partition and top
     - -44 ps or better
     - -1.6 ps and +85.2 ps (runs P4 and T3)
   * - merge loop slack at SS
     - above 0
     - above +12.1 ps, outside the ten worst endpoints (run P4)
   * - SLVT share of cells
     - 25% at most
     - 0.04% partition, 0.4% top (runs P4 and T3)
   * - ``bench_blocks_per_cycle``
     - 2.77 or more
     - 2.7776 (test=workload)
   * - ``bench_peak_blocks_per_cycle``
     - 4
     - 4 (test=workload)
   * - latency, ingress edge to the first ``ser_data`` bit of the group
     - FIFO write at edge 8
     - 9.6 to 11.5 ns at the ports, with the FIFO write at edge 8 in every mode (test=latency)
   * - group-formation wait at line rate
     - as derived above
     - 0, 3 and 9 core cycles in 25G, 50G and 100G (test=latency)
   * - B0 forecast per level
     - under half of each cap
     - partition 28 changes, 0.04% of the cells (28 hold endpoints under 5 ps at FF, no net over
       85 ps at SS; ``make check-metrics-partition`` on run P13); top 130 changes, 0.42% (98 hold
       endpoints, 32 nets; run T16)
   * - partition sign-off, A0
     - SIGNOFF PASS
     - PASS, setup +3.5 ps at SS, hold +3.2 ps at FF, 406,020 um of wire on M2 to M6, IR drop 0.50%
       (run P16, repeating runs P12 and P13 on a new machine)
   * - partition sign-off, B0
     - SIGNOFF PASS within the change caps
     - PASS, 124 threshold swaps (0.16% of 79,837 cells), none moved, no wire routed again, hold
       +0.95 ps at FF with 10 ps of uncertainty, setup +3.5 ps at SS (run P17, repeating run P14)
   * - top sign-off, A0
     - SIGNOFF PASS
     - OPEN on the mutant score alone (pending, ``tool:``), every other check passes; setup
       +17.9 ps at SS, hold +4.6 ps at FF, worst clock pin 58.4 ps at TT, IR drop 1.665% (run T21,
       T19's routed top with the clock slew stage; T19's sign-off failed that pin at 60.8 ps)
   * - top sign-off, B0
     - SIGNOFF PASS within the change caps
     - OPEN on the mutant score alone (the same survivors as A0, pending, ``tool:``), every other
       check passes; setup +17.8 ps at SS, hold +2.1 ps at FF with 10 ps of
       uncertainty, worst signal transition 82.9 ps at SS; 5 added, 29 resized, 180 swapped, 12 moved
       of 31,185 cells (0.69% and 0.04%)
   * - flat timing, top with its partitions
     - met at SS and FF in both modes
     - A0 (run T21): setup +3.5 ps at SS, hold +3.2 ps at FF in ``func``, +66.5 and +6.2 ps in
       ``shift``; B0 (run T22, B0 constraints): setup +3.5 ps, hold +1.0 ps in ``func``, +66.5 and
       +1.2 ps in ``shift``
   * - top hold cells
     - under 8% of the top's cell area
     - 12.42% (runs T19 and T21; 12.43% in B0, run T22; 12.41% in T16); 4,903 hold cells at the
       tree stage of runs T18 and T19 against 4,939 in T16, and 4,884 on a shorter partition tree
       (trials P18 and T20)

The top's open items are listed with their cause in the sign-off pending list and the README.
