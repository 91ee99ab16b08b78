========================
Dispur-PCS design review
========================

The plan was reviewed against the requirements alone by working concrete cases through it: area and
pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each row below is a fault that was shown with a failing case.
The fix is the one now in the specification, and the last column names the check that exists for it.

The checks are the testbench runs, named by their plusarg (``+test=workload`` is the bench run of
the design description, and the other runs use the same testbench with another ``+test``), the lane
FIFO unit bench (``make test-unit``, depths 3, 4 and 5), the Murphi models (``make model``), the
partition placement (``make place-partition``) and ``scripts/check_floorplan.tcl``, which checks a
placed database against the floorplan and scan targets. A row without a check says so.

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
     - ``+test=workload`` (every lane at line rate in 100G, 50G and 25G partitions, no underflow, at
       least 2.77 blocks per core cycle in each partition), ``make model`` (pipeline model: bank
       conflicts and the fresh word first)
   * - R2
     - serious
     - 100G, bit count 56, map position 4: the block's first bit is line bit 284 of its group, in the
       fifth of five entries. The entries go in on consecutive edges and wait for room, so that entry
       is written near edge 15, beyond the limit of 9 cycles.
     - Latency ends at the write of the group's first entry. The first bit's offset in the group
       (``c``, ``2c+k``, ``5c+k``) is a fixed figure for PTP.
     - ``+test=latency`` (place of the first bit in its group checked on ``ser_data`` for at least
       1,000 blocks), ``make model`` (pipeline model: latency of a block that completes its group)
   * - R3
     - serious
     - 100G at two blocks per cycle, default map: global VL 0 shares its group with VL 16, which
       arrives eight cycles later, so VL 0's first entry is written at edge 16. No pipeline can bound a
       block whose bits are interleaved with bits not yet received.
     - The bound applies to the block that completes its group. The group-formation wait is given per
       mode and lane map.
     - ``+test=latency`` (reports the latency and the group-formation wait per mode)
   * - R4
     - serious
     - Credits are earned on every 66 bits read, markers included, but markers never used a credit.
       Each marker period gives the encoder 4 credits too many in 50G (20 in 100G), and the residue
       of a 50G port (46 blocks) overflows after a few periods.
     - One credit is withheld for every marker inserted, and outstanding credits are counted per line.
     - ``make model`` (credit model: conservation), ``+test=markers`` (periods of 0 to 3, the encoder
       holds its initial credits again after every stop)
   * - R5
     - serious
     - A 50G port on slice 2 is disabled and the marker period rewritten while a 100G port runs on
       slices 0 and 1. Per-VL counters at 1201 and 1200 then place markers one round apart, the far
       end deskews wrongly, and the credit issuer and the inserter disagree about the marker round.
     - One round counter per port, shared by the issuer and the inserter, and the period latched per
       port at activation.
     - ``+test=period`` (periods, a lane map and a neighbour's mode changed beside running ports, whose
       periods and markers are checked against the reference model), ``+test=markers``
   * - R6
     - serious
     - SerDes reset alone with write pointer 6 and read pointer 4: the read pointer clears, the write
       side sees 6 entries in a 4-entry FIFO and overwrites unread entries. Core reset alone: the write
       pointer jumps from Gray 101 to 000, two bits at once, and the reader can catch a false value.
     - Each side's reset reaches the other side as a four-phase request and acknowledge. Both sides
       hold while either reset is seen, each pointer is zeroed while the other side is seen to hold,
       and the lane restarts from the start threshold.
     - ``+test=core_reset`` and ``+test=serdes_reset`` (resets in mid-traffic and SerDes resets of one
       to four cycles, no stale or repeated words, restart of every lane), ``make test-unit`` (resets
       of each side)
   * - R7
     - serious
     - A running 50G port is disabled for a lane-map change with unused credits at the encoder and
       blocks in flight. Granting the initial credits again on enable leaves the encoder with too many
       and overwrites residue words. Granting none deadlocks.
     - Outstanding credits are tracked. Blocks for a disabled port or without a credit are discarded
       and flagged. Activation grants the initial credits less those outstanding. The encoder resets
       with ``core_rst_n``.
     - ``make model`` (credit model: disable and enable with blocks and credits in flight),
       ``+test=reconfig`` (mode changes with and without blocks in flight, credits settle at the end)
   * - R8
     - serious
     - Core reset held for 10 us while the AHB runs: a status read waits 5,000 cycles with
       ``ahb_hreadyout`` low, or forever if ``core_clk`` stops. After ``ahb_hresetn`` rises, the master's
       first NONSEQ is lost in the slave's own reset synchronizer.
     - ``ahb_hresetn`` is used as the fabric delivers it and timed as an AHB input. An access that
       needs a core domain in reset, or that waits when its reset asserts, ends with a two-cycle ERROR.
     - ``+test=core_reset`` (an access in flight when the reset asserts, accesses during the reset,
       an access in the first cycle after it), ``+test=ahb_reset`` (reads of partition 7 abandoned
       after 0 to 13 wait cycles, an access in the cycle the reset ends), ``+test=registers``
   * - R9
     - serious
     - Depth 3 counts modulo 6 in binary-reflected Gray code, whose wrap from 111 to 000 changes three
       bits. A synchronizer can then report 4 entries in a 3-entry FIFO. Depth 5 has the same fault.
     - Pointers use a cyclic Gray code of length twice the depth and are compared in binary.
     - ``make test-unit`` at depths 3, 4 and 5 (every synchronized pointer value, with any mix of
       the bits that change near the capture edge, is one that the other side held)
   * - R10
     - serious
     - B0 may add or resize 4% of the instances, 1,120 in a partition and 560 in the top at the planned
       counts. The 2,176 ingress paths from the top's retiming registers into the partitions have
       nearly equal hold slack. If A0 leaves them within 5 ps, B0 must change about 2,176 instances.
     - These paths get at least 10 ps of hold slack at FF in A0. A0's margins keep B0's forecast
       under half of each cap, and the A0 run record states the forecast.
     - ``scripts/design_metrics.tcl`` (``make check-metrics-partition``, ``check-metrics-top``: the
       B0 forecast of each level, endpoints under 5 ps of hold slack at FF and nets over 85 ps at SS,
       against the 4% cap), and ``flow/top_clock.tcl``, which sets the top's column registers 30 ps
       after the partitions' registers at SS. On the routed partition the forecast is 137 changes,
       0.17% of the cells, in run P5, 94 changes, 0.12%, in run P7 and 28 changes, 0.04%, in run
       P11. The top's is 85 changes, 0.27% of its cells (47 hold endpoints, 38 nets), after its
       second ECO in run T13b, 131 changes, 0.42% (98 hold endpoints, 33 nets), after its
       threshold-swap stage in run T15, and 130 changes, 0.42% (98 hold endpoints, 32 nets), after
       the resize stage in run T16. The partition's B0 ECO itself (run P14, ``make b0-partition``
       and ``signoff/pcs_partition_b0.toml``, whose goals hold the change counts to the caps) made
       124 threshold swaps, 0.16%, and moved nothing, and signs off. The top's forecast on run T21 is
       39 changes (1 hold endpoint, 38 nets); its B0 ECO (run T22, ``make b0-top`` and
       ``signoff/dispur_pcs_b0.toml``) added 5 cells, resized 29 and swapped 180 of 31,185 (0.69%),
       moved 12 (0.04%), and passes every check of its sign-off but the mutant score, which is
       pending as at A0.
   * - R11
     - serious
     - The floorplan stacks 2.5 + 124 + 5.5 = 132 um on a 130 um die, and 28,000 cells at depth 5 need
       14,100 um2 per partition, not 13,600.
     - The die height counts both strips, and the partition outline follows from the cell area at 56%.
     - ``scripts/check_floorplan.tcl`` (die aspect, outline, utilization, strips and channels)
   * - R12
     - minor
     - The merge loop budget assumed 45 ps clock-to-Q. ASAP7 scan flip-flops give 70 to 85 ps at SS,
       and the shifter's select fan-out needs two buffer stages. Timed from the tables, the loop has
       about +50 ps in LVT and misses by about 170 ps in RVT.
     - Loop built in LVT, count registers duplicated, the partial word ORed in after the merge
       register, budget restated.
     - ``make place-partition`` (setup summary of the placed partition at SS). No check isolates the
       merge loop.
   * - R13
     - minor
     - Both stages of a reset synchronizer need an asynchronous clear, which no ASAP7 scan flip-flop
       has.
     - Both stages are non-scan, and ``test_mode`` forces the synchronizer's output.
     - ``scripts/check_floorplan.tcl`` (plain flip-flops only in synchronizers, every chain traced from
       ``scan_in`` to ``scan_out``). No check covers ``test_mode``.
   * - R14
     - minor
     - ``serdes_clk`` and ``serdes_rst_n`` were listed on both the north and the south edge of the
       partition.
     - South edge only.
     - ``scripts/check_floorplan.tcl`` (pin edges and layers)
   * - R15
     - serious
     - The 5.5 um north strip is the top's only east-west route, since the partitions block M2 to
       M6, and it also takes the ingress slots, the stations' configuration and status nets and the
       clock trunk. Global routing of the top overflowed by 157,322 segments there (run T5).
     - North strip of 11 um, die 1,223.856 x 180.090 um (6.80:1).
     - Global routing of the top (``make global-route-top``), run T5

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
     - Fixed. ``credit_port`` activates a port only at an edge at which each of its lines is at or
       below the new mode's initial credits and, with markers, the port's total is at or below
       ``P * N``. Until then the encoder spends every credit it holds for the port on blocks that are
       discarded.
     - ``make model`` (credit model: mode changes, and a variant without the wait overflows),
       ``+test=reconfig`` (100G to 4x25G, the 108 surplus credits are spent on discarded blocks before
       the 25G ports activate)
   * - S2
     - serious
     - A 100G group is five FIFO writes on consecutive edges, which no accepted depth takes behind a
       running reader. The group waits for room, the lane reads no new group meanwhile, and the line
       runs dry.
     - Fixed. ``lane_packer`` has two group registers used as a ping-pong pair. One fills from the
       residue while the other writes one entry per cycle whenever the FIFO has room.
     - ``+test=workload`` (100G at line rate, no underflow), ``+test=latency``, ``make model``
       (pipeline model: a complete group waits for the other register)
   * - S3
     - serious
     - BIP as first defined left out the previous alignment marker. A marker's own parity is 0x08, so
       every marker after the first carried BIP3 bit 3 and BIP7 bit 3 wrong, and the far end counts a
       bit error on every VL in every period.
     - Fixed. ``marker_insert`` restarts a VL's accumulator from 0x08 after each marker and from zero
       at activation. BIP then covers the VL from and including the previous marker.
     - ``+test=markers`` and ``+test=period`` (markers checked against the reference model)
   * - S4
     - serious
     - After an AHB reset the core side can still finish the access that was abandoned and return its
       response. The first access after the reset takes that response as its own and is itself never
       performed.
     - Fixed. An AHB reset never drops a raised request. ``ahb_slave`` keeps it up as an orphan until
       it sees the acknowledge and discards that response, and raises a new request only when it sees
       the acknowledge low, so every acknowledge answers its own request. A withdrawal of the AHB
       reset inside ``reg_bus_master`` was tried first. With crossing delays a response one core edge
       ahead of the synchronized reset still raised a one-cycle acknowledge that the next read took.
     - ``+test=ahb_reset`` (reads of partition 7 abandoned after 0 to 13 wait cycles, each followed
       by a write and a read of partition 0 that must return the new value), ``make
       test-ahb-crossing`` (one-cycle resets swept over clock phase, reset cycle, bus latency and
       crossing delays up to their bound)
   * - S5
     - serious
     - During a SerDes reset the read pointer is held at zero, so the FIFO looks empty to the write
       side. The packer keeps draining the residue into entries that are lost, and credits keep
       flowing.
     - Fixed. The write side of ``lane_fifo`` reports full while it holds for either reset, and the
       read pointer is zeroed only while the write side holds. The residue keeps its words and the
       credits stop.
     - ``+test=core_reset`` (no credit pulse while the SerDes side is held in reset),
       ``+test=serdes_reset``, ``make test-unit`` (resets of each side)
   * - S6
     - serious
     - A lane that underflowed keeps one later entry below the start level. When its port is
       disabled the entry stays, and the next activation's first entry lifts the level to two, so the
       old entry leads the new stream.
     - Fixed. A lane whose port goes inactive drains: the write side holds and toggles a request, the
       read side sends every entry, underflows once if it ran and answers once idle and empty.
     - ``+test=drain_short``, ``+test=drain_long`` (25G entry below the start level, 100G group cut
       after its first entry), ``make test-unit`` (lane inactive for 2 and for 300 cycles)

Faults found by model checking
==============================

The Murphi models found three more faults after the second review. The specification's section Model
checking gives the traces and the decisions that followed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - serious
     - A marker round falls due in the cycle in which the port is disabled and still emits its tokens.
       After a one-cycle disable the old markers are merged into the re-enabled port.
     - Fixed. ``ingress_steer`` emits tokens only while the port is active and enabled, and drops a
       round that falls due as the port closes.
     - ``make model`` (credit model). No testbench run disables a port for one cycle.
   * - M2
     - serious
     - The issuer restarts its period count at zero at activation although the encoder still holds
       credits. The encoder sends ``P * N + 1`` blocks in the first period, and one arrives in the
       marker round.
     - Fixed. ``credit_port`` starts the period count at the port's total outstanding count, and a
       50G or 100G port activates only when that total is at or below ``P * N``.
     - ``make model`` (credit model), ``+test=period`` (a running 50G port disabled and enabled again
       with period 1, markers checked against the reference model)
   * - M3
     - minor
     - The latency of 7 cycles with the residue empty and the FIFO not full fails when an earlier
       lack of FIFO room leaves the lane's previous group in the other group register.
     - The latency condition now requires the lane's previous group to be written into the FIFO.
     - ``make model`` (pipeline model)
