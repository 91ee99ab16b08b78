P4: placed timing of both levels within the target
===================================================

RTL md5 bb7b7b84 (partition) and 4f0475fd (top), FIFO_DEPTH 4, outline of run P3. The md5 is taken
over the md5sum lines of the files that ``designs/*.json`` lists.

Cause
-----

Run P3 left -136 ps in the residue read arbitration. Two changes followed.

- ``residue_ctrl`` wrote ``lane_read`` and ``lane_bank`` through the computed first and second lane
  in one process. Yosys elaborated that as a chain of bit-wise multiplexers through ``lane_read``
  itself ("found logic loop in module dispur_pcs ... cell $7980 ($bwmux) source:
  rtl/residue_ctrl.sv:212"), which also stopped the mutant prover ("Network contains a
  combinational loop"). Written as two explicit 2:1 selects per lane, the loop is gone and the same
  placement left -34.8 ps before any setup repair.
- Placement now ends with ``repair_timing -setup`` that may swap cells to SLVT. A trial on P3's
  database took -151.7 ps to +0.5 ps with 705 SLVT cells. On the new RTL it needed far fewer:
  "Found 1 endpoints with setup violations", "Resized 1 instances: ... 1 VT".

Results
-------

Partition: floorplan 19 s, grid 3 s, global placement 397 s (timing-driven), repair, setup repair and
detailed placement 91 s, views at SS, TT and FF 32, 29 and 33 s.

.. list-table:: pcs_partition after detailed placement (SS, ideal clocks, 5% OCV, scan flops)
   :header-rows: 1

   * - Clock
     - Setup WNS
     - Setup TNS
     - Failing endpoints
     - Hold WNS
   * - core_clk
     - -1.6 ps
     - -1.6 ps
     - 1 of 28,771
     - +4.1 ps
   * - serdes_clk
     - +507.1 ps
     - 0
     - 0
     - +44.0 ps

Cells 68,272 (LVT 25,214, RVT 43,034, SLVT 24), 14,719 sequential, 10,353 um2 in a core of
24,151 um2 (51.0% with taps and macros). The ten worst core paths (-1.6 to +12.1 ps, 22 to 25 levels)
run from the registered lane-map decode, the packer's fill register or the per-VL nonempty flags
through the arbitration to the macro's ``raddr_in`` and the read pointers.

Top, on the partition's placed SS view: floorplan 57 s, grid 3 s (24 x 3 bumps at 50 um, 216 VDD and
216 VSS source points), global placement 79 s, repair and detailed placement 83 s.

.. list-table:: dispur_pcs after detailed placement (SS, ideal clocks)
   :header-rows: 1

   * - Clock
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - core_clk
     - +85.2 ps
     - 0
     - -3.3 ps (2,105 ingress input ports)
   * - serdes_clk
     - +576.3 ps
     - 0
     - +119.4 ps
   * - ahb_hclk
     - +609.3 ps
     - 0
     - -2.4 ps (20 AHB inputs)

Cells 20,539 (LVT 11,856, RVT 8,601, SLVT 82), 3,063 um2. The worst core path is the register
station decode and hop (``bus_request_address`` to ``bus_response_data``). Top timing rests on the
partition's placed view with ideal clocks and is an estimate.

Both placed databases meet every target of ``scripts/check_floorplan.tcl``.

Not done
--------

No clock tree, routing or extraction has been run, so hold, transition, overflow, DRC and IR drop are
not measured. The top's hold misses are port-to-register paths with ideal clocks, left to hold repair
after the tree, where the ingress paths get the 10 ps that the B0 forecast needs. The B0 forecast
itself needs the routed databases.

.. image:: img/pcs_partition_place.png
.. image:: img/dispur_pcs_place.png
