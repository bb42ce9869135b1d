First routing
=============

``make route`` (8 threads) on the clock tree of commit 0d8b129
(clock_tree_first.rst), with the routing scripts of commit 841f458. It took
seven attempts to reach detailed routing, and detailed routing was ended by
the kernel's out-of-memory killer in its second iteration, 80 minutes after
the stage started.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what stopped it
     - fix
   * - 1
     - hold repair after global routing ran for 40 minutes: it mended hold TNS
       from -13.1 ns to -0.34 ns in 1,600 iterations and 3,200 buffers, then
       added 2,900 buffers in 2,200 more iterations without any gain, stuck
       on a scan chain head fed from ``scan_in``
     - stopped by hand; port chains first and a bound on the repair
   * - 2 and 3
     - segmentation fault in ``sta::Path::vertex`` in the port hold step,
       first inside the incremental global route and then ahead of it
     - the step lists its endpoints before it edits the netlist, since each
       search and edit frees the path ends that OpenSTA returned
   * - 4
     - ``EST-0104 inconsistent parasitics state`` in ``repair_timing -hold``
       after the port chains had been inserted on placement estimates
     - the port chains go back after the hold repair, inside the incremental
       global route
   * - 5
     - ``repair_timing -hold -max_iterations 800`` went past iteration 1,130
       after 20 minutes
     - a bound on the buffer count in place of the iterations
   * - 6
     - with ``-max_buffer_percent 2.5`` the repair ran at 28 iterations a
       minute, about an hour to its bound
     - stopped by hand; hold repair after global routing dropped, hold is
       repaired at the clock tree stage and left for an ECO on the routed
       database
   * - 7
     - ``DPL-0002`` while placing decaps: a gap of 181 sites that no sum of
       decap widths fits
     - the narrow fillers of every Vt go in with the decaps

Global route
------------

No overflow on M2 to M7 with the layer adjustments of the script (M2 0.4, M3
0.3, M4 to M7 0.2)::

   M2              767405        333862           43.51%             0 /  0 /  0
   M3             1263529        466593           36.93%             0 /  0 /  0
   M4             1070731        273724           25.56%             0 /  0 /  0
   Total          6216049       1281885           20.62%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 995064 um

With global-route parasitics, setup read -152.6 ps and TNS -93.3 ns at SS,
against -118 ps and -22.1 ns on placement estimates after the tree. Hold read
-123 ps, and -65 ps after 340 delay buffers on the 288 port endpoints whose
setup had room. The filler and decap step placed 169,983 cells.

Detailed route
--------------

The first iteration took 36 minutes on 8 threads and ended with 39,175
violations, most of them on M2::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0   2238      0    318      0    128
   Metal Spacing      259      0    754      0   2221      0    311
   Recheck             13      0   7220      0   4464      0    930
   Short                0      1   2648     74    661     27    260
   eolKeepOut           0      0  14079      0   1068      0    554

The router peaked at 46 GB of the machine's 47 GB in that iteration, so the
second placement pipeline (the early-enable RTL, commit 25e1759) was stopped
to give it room. The second iteration reached 21,544 violations at 70%
after 29 minutes, at 47.3 GB, and the process was then killed for lack of
memory. No routed database was written.

Causes and next steps
---------------------

* M2 carries 1.44 million vias down to M1 pins. The 15,415 hold buffers of
  the clock tree stage, mostly on scan inputs, add pins where the rows are
  already full (58% utilisation after the tree).
* Most scan hold misses come from chains that cross clock branches. Ordering
  each chain by clock leaf after the tree should remove most of them, and
  with them most hold buffers.
* A larger global-route adjustment on M2 and M3 would spread the demand
  before detailed routing, at the cost of more M4 to M7 wire.
* The router's memory grows with its thread count and with the design. At
  8 threads this design needs more than the machine's 47 GB, so the next run
  takes fewer threads (the router held 7 GB before its first iteration and
  47 GB at 8 threads) or a design with far fewer hold buffers and pins on
  M2.
