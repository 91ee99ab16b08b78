P1: first placement of pcs_partition
====================================

The first complete partition RTL (FIFO_DEPTH 4) was synthesized and carried through detailed
placement on the plan's outline height of 124 um, to count cells and find the long paths.

Synthesis
---------

Four mappings of the same RTL were compared.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - Flops
     - Cell area (um2)
     - Time
   * - hierarchy kept, ABC area script
     - 78,306
     - 14,371
     - 10,339
     - 190 s
   * - flat, ABC area script (chosen)
     - 66,893
     - 14,219
     - 9,053
     - 186 s
   * - flat, ABC speed script
     - 69,120
     - 14,219
     - 9,317
     - 295 s
   * - flat, Yosys default ABC
     - 61,806
     - 14,219
     - 8,758
     - 147 s

Keeping the hierarchy through ABC put an inverter behind every QN flop at a module border
(11,400 cells, 14% of the area), so the partition is mapped flat. The plan's 28,000 cells and
10,400 flops were exceeded 2.4 times. The flops alone exceed the plan because of the two 320-bit
group registers of every packer, which the second review of the plan called for.

Placement
---------

The floorplan printed::

    outline: cells 10085 um2, macros 1873 um2, needed core 24053 um2, outline 199.584 x 124.000 um
    outline: the partition needs 199.584 um, beyond the 115.0 um that eight of them in one row allow

.. list-table:: Slow corner after detailed placement (ideal clocks, 5% OCV, scan flops)
   :header-rows: 1

   * - Clock
     - Setup WNS
     - Setup TNS
     - Failing endpoints
     - Hold WNS
   * - core_clk
     - -350.3 ps
     - -157.7 ns
     - 871
     - -4.1 ps
   * - serdes_clk
     - +544.0 ps
     - 0
     - 0
     - +44.2 ps

Cells 74,798 (LVT 18,405, RVT 56,393), 10,889 um2, utilization 53.5%.

Diagnosis and fix
-----------------

Every failing group ended in the residue read arbitration: from the packer's mode register through
the group mask, the request, 10:1 look-ups of the lane map, word count, read pointer and fresh flag
per position, the lane choice, the lowest-one grant and the read-hit compare, 30 logic levels. A
trial of ``repair_timing`` (no SLVT) moved WNS from -350 to -309 ps in 15 minutes, so the depth had
to come out of the RTL. The arbitration was restructured (one-hot VL selects per position, one read
per lane and per bank, a registered group mask and lane map in each slice), and the shift-merge
loop (-105 ps) was reduced to count, shifter, register by ORing the old remainder in after the merge
register. The outline question went to run P3.
