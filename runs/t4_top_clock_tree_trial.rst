T4: top clock tree on the placed partition views (trial)
=========================================================

Commit bd36db6's flow before ``flow/top_clock.tcl`` existed, then with it, on the top placement of
run T3 and the partition's placed views (``make cts-top TOP_VIEWS=build/pcs_partition/views``, four
threads). The run was a trial of the top's tree ahead of the routed partition.

Stock tree
----------

The tree builder took the eight partitions as macros with the insertion delay of their view and
balanced the top's registers against them::

    [INFO CTS-0036]  inserted 3710 delay buffers
    [INFO DPL-0034] Detailed placement failed on the following 698 instances:
    [INFO DPL-0035]  delaybuf_2123_core_clk

The delay buffers went next to the registers' leaves in the 5.5 um north strip, which has no room
for them.

Split clock
-----------

``flow/top_clock.tcl`` now gives the partition pins a buffer and a tree of their own and builds the
top's register tree without insertion delays (``-no_insertion_delay``). Two faults of the first
version showed in the log and were fixed:

- The tree builder hung the partition buffer on a leaf of the register tree, so its input arrived at
  570.2 ps and a delay cell moved both sides alike ("closed the gap by 0.0 ps"). The script now
  takes the buffer back to the port's net after the tree is built.
- ``serdes_clk`` has no register of the top's own, and the balance loop stopped on an empty list.

With both fixed, the loop put 14 delay cells ahead of the partition buffer and ended with the
partitions' registers at 575.8 ps and the top's at 576.5 ps (SS, flow estimate)::

    clock core_clk: partitions' registers at 218.0 ps, top registers at 581.9 ps, 0 delay cells
    ...
    clock core_clk: partitions' registers at 575.8 ps, top registers at 576.5 ps, 14 delay cells

Hold repair then stopped at its buffer limit::

    0 |   0 |    0 | 0 | +0.0% | -1166.572 | -3899825.500 | u_part0/ing_data[202]
    [ERROR RSZ-0060] Max buffer count reached.

The placed views were written with the partition's clock net unbuffered, whose estimated wire
delay puts its registers' clocks 3.8 to 4.2 ns late, so their input hold arcs are meaningless once
the top has a tree. The top's tree, routing and sign-off therefore read the routed partition's views
(``final_views``), and hold repair that reaches its limit now reports the rest instead of stopping
the stage. The register tree's insertion delay of about 576 ps at SS is carried into run T5.
