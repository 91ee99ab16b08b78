========================
Dispur-PCS design review
========================

The plan was reviewed against the requirements alone by working concrete cases through it: area and
pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each row below is a fault that was shown with a failing case.
The fix is the one now in the specification, and the last column names the test or run that fails
on the fault.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - In 100G the five VLs of a lane group advance in step. With the bank chosen by the word index
       alone, all ten group words of a slice sit in one bank, and ten reads through one read port
       take 10 of the 14 core cycles that a group lasts on the line. The FIFO (11 cycles of line at 4
       entries) runs dry and the lane underflows. 2x25G fails the same way when the next words of
       both lanes have the same parity.
     - Bank ``(i + v) mod 2`` with the address unchanged, and a read of a word written at the previous
       edge goes first.
     - test=workload (100G and 2x25G at line rate, no underflow), ``make model`` with
       ``model/pipeline.m``
   * - R2
     - serious
     - 100G, bit count 56, map position 4: the block's first bit is line bit 284 of its group, in the
       fifth of five entries. The entries go in on consecutive edges and wait for room, so that entry
       is written near edge 15, beyond the limit of 9 cycles.
     - Latency ends at the write of the group's first entry. The first bit's offset in the group
       (``c``, ``2c+k``, ``5c+k``) is a fixed figure for PTP.
     - test=latency, ``make model`` with ``model/pipeline.m`` (offsets)
   * - R3
     - serious
     - 100G at two blocks per cycle, default map: global VL 0 shares its group with VL 16, which
       arrives eight cycles later, so VL 0's first entry is written at edge 16. No pipeline can bound a
       block whose bits are interleaved with bits not yet received.
     - The bound applies to the block that completes its group. The group-formation wait is given per
       mode and lane map.
     - test=latency (reports both figures per mode)
   * - R4
     - serious
     - Credits are earned on every 66 bits read, markers included, but markers never used a credit.
       Each marker period gives the encoder 4 credits too many in 50G (20 in 100G), and the residue
       of a 50G port (46 blocks) overflows after a few periods.
     - One credit is withheld for every marker inserted, and outstanding credits are counted per line.
     - ``make model`` with ``model/credit.m`` (conservation), test=markers (many short periods, the
       outstanding count returns to the initial credits)
   * - R5
     - serious
     - A 50G port on slice 2 is disabled and the marker period rewritten while a 100G port runs on
       slices 0 and 1. Per-VL counters at 1201 and 1200 then place markers one round apart, the far
       end deskews wrongly, and the credit issuer and the inserter disagree about the marker round.
     - One round counter per port, shared by the issuer and the inserter, and the period latched per
       port at activation.
     - test=markers and test=reconfig (period and another port changed mid-traffic, the running
       port's markers checked against the reference model)
   * - R6
     - serious
     - SerDes reset alone with write pointer 6 and read pointer 4: the read pointer clears, the write
       side sees 6 entries in a 4-entry FIFO and overwrites unread entries. Core reset alone: the write
       pointer jumps from Gray 101 to 000, two bits at once, and the reader can catch a false value.
     - Each side's reset reaches the other side. Both pointers are held at zero while either side is
       in reset, and the lane restarts from the start threshold.
     - test=core_reset and test=serdes_reset (reset in mid-traffic, no stale or repeated words),
       ``make test-unit``
   * - R7
     - serious
     - A running 50G port is disabled for a lane-map change with unused credits at the encoder and
       blocks in flight. Granting the initial credits again on enable leaves the encoder with too many
       and overwrites residue words. Granting none deadlocks.
     - Outstanding credits are tracked. Blocks for a disabled port or without a credit are discarded
       and flagged. Activation grants the initial credits less those outstanding. The encoder resets
       with ``core_rst_n``.
     - ``make model`` with ``model/credit.m`` (disable and enable), test=reconfig
   * - R8
     - serious
     - Core reset held for 10 us while the AHB runs: a status read waits 5,000 cycles with
       ``ahb_hreadyout`` low, or forever if ``core_clk`` stops. After ``ahb_hresetn`` rises, the master's
       first NONSEQ is lost in the slave's own reset synchronizer.
     - ``ahb_hresetn`` is used as the fabric delivers it and timed as an AHB input. An access that
       needs a core domain in reset, or that waits when its reset asserts, ends with a two-cycle ERROR.
     - test=core_reset (AHB traffic during the reset), test=ahb_reset (access in the first cycle after
       each reset), test=registers
   * - R9
     - serious
     - Depth 3 counts modulo 6 in binary-reflected Gray code, whose wrap from 111 to 000 changes three
       bits. A synchronizer can then report 4 entries in a 3-entry FIFO. Depth 5 has the same fault.
     - Pointers use a cyclic Gray code of length twice the depth and are compared in binary.
     - ``make test-unit`` at depths 3, 4 and 5 (each synchronized pointer value is one that the writer
       held)
   * - R10
     - serious
     - B0 may add or resize 4% of the instances, 1,120 in a partition and 560 in the top at the planned
       counts. The 2,176 ingress paths from the top's retiming registers into the partitions have
       nearly equal hold slack. If A0 leaves them within 5 ps, B0 must change about 2,176 instances.
     - These paths get at least 10 ps of hold slack at FF in A0. A0's margins keep B0's forecast
       under half of each cap, and the A0 run record states the forecast.
     - the A0 placement and routing run record in runs/ (B0 forecast per level), the B0 run's change
       counts
   * - R11
     - serious
     - The floorplan stacks 2.5 + 124 + 5.5 = 132 um on a 130 um die, and 28,000 cells at depth 5 need
       14,100 um2 per partition, not 13,600.
     - The die height counts both strips, and the partition outline follows from the cell area at 56%.
     - ``scripts/check_floorplan.tcl`` (outline, utilization, strips, channels)
   * - R12
     - minor
     - The merge loop budget assumed 45 ps clock-to-Q. ASAP7 scan flip-flops give 70 to 85 ps at SS,
       and the shifter's select fan-out needs two buffer stages. Timed from the tables, the loop has
       about +50 ps in LVT and misses by about 170 ps in RVT.
     - Loop built in LVT, count registers duplicated, budget restated.
     - placement run record in runs/ (loop slack at SS)
   * - R13
     - minor
     - Both stages of a reset synchronizer need an asynchronous clear, which no ASAP7 scan flip-flop
       has.
     - Both stages are non-scan, and ``test_mode`` forces the synchronizer's output.
     - scan shift simulation through every chain, ``scripts/check_floorplan.tcl`` (chains)
   * - R14
     - minor
     - ``serdes_clk`` and ``serdes_rst_n`` were listed on both the north and the south edge of the
       partition.
     - South edge only.
     - ``scripts/check_floorplan.tcl`` (pin sides)

Review of later changes
=======================

The micro-architecture that followed the plan was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A port changes from 100G to 25G. The encoder may still hold up to 64 credits on the line, where
       the 25G residue takes 10 blocks, and granting the initial credits less those outstanding cannot
       take any back. The VL overflows.
     - Fixed. Activation waits until each line's outstanding credits fit the new mode's initial
       credits (and, with markers, the port's total fits one marker period). The encoder spends the
       surplus on blocks that are discarded.
     - ``make model`` with ``model/credit.m`` (mode change), test=reconfig
   * - S2
     - serious
     - A 100G group is five FIFO writes on consecutive edges, which no accepted depth takes behind a
       running reader. The group waits for room, the lane reads no new group meanwhile, and the line
       runs dry.
     - Fixed. Two group registers per lane in ping-pong, each entry written when the FIFO has room.
     - test=workload (100G at line rate), test=latency, ``make model`` with ``model/pipeline.m``
   * - S3
     - serious
     - BIP as first defined left out the previous alignment marker. A marker's own parity is 0x08, so
       every marker after the first carried BIP3 bit 3 and BIP7 bit 3 wrong, and the far end counts a
       bit error on every VL in every period.
     - Fixed. BIP covers the VL from and including the previous marker.
     - test=markers (markers checked against the reference model)
   * - S4
     - serious
     - After an AHB reset the core side can still finish the access that was abandoned and return its
       response. The first access after the reset takes that response as its own and is itself never
       performed.
     - Fixed. The AHB reset is synchronized into the core side, which drops the abandoned response.
       The first access waits until the abandoned transaction has drained.
     - test=ahb_reset
   * - S5
     - serious
     - During a SerDes reset the read pointer is held at zero, so the FIFO looks empty to the write
       side. The packer keeps draining the residue into entries that are lost, and credits keep
       flowing.
     - Fixed. The FIFO reports full to the packer while either reset is seen, so the residue keeps its
       words and the credits stop.
     - test=serdes_reset, ``make test-unit``
