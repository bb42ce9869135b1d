Ninth build: the repaired RTL
=============================

The first layout of the RTL with its three mends (commit d897f81): the
decoders end a page that the record assembler has finished, and the page
reader discards the pages of a chunk already in error; i32 header fields
keep bit 32 of their varint; a delta block's header is taken while the block
before it closes. The flow is the sixth routing's with the tree-stage changes
that the seventh and eighth builds tried (runs/routing_seventh.rst), whose
branches were not kept and were written again: a fanout limit of 80 ahead of
slew repair and register swaps to SLVT on paths under 10 ps (commit
35748c3), with the placement estimate made again after the port hold chains
(commit 9a2449a). The one-slot staged decoder windows of the eighth build are
not in it. ``make grt THREADS=8`` then ``make route`` from an empty build
folder.

Tree-stage swaps on the earlier RTL
-----------------------------------

The first tree repair with the swaps stopped after the port hold chains:

.. code-block:: text

   tree register swaps: round 3: 134 endpoints under 10.0 ps, worst -24.8 ps, 4 registers to SLVT, 0 undone
   port hold: 1731 delay buffers on 592 endpoints
   [ERROR EST-0104] inconsistent parasitics state

With the estimate moved behind the chains, the same tree database (RTL of
commit 3f69384, 4 threads in a scratch folder) ended at -25.70 ps and
-0.64 ns with hold at +14.31 ps, as the seventh build's -25.68 ps and
-0.64 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 128,926 cells, 16,242.2 um2 (16,007.2 um2 before the mends)
   * - floorplan
     - 55.06% of the core with scan flops, 0.06 points above the band
       (listed miss own:utilisation)
   * - placement
     - -31.05 ps, TNS -0.83 ns
   * - tree
     - skew 66.5 ps at SS (latency 404.1 to 470.7 ps), 38.8 ps at FF
   * - tree repair
     - 625, 13 and 7 registers to SLVT, 1,757 port hold buffers and 3,096
       hold buffers; -17.77 ps, TNS -0.28 ns, hold +14.49 ps
   * - global route
     - -27.48 ps, TNS -2.19 ns, hold +1.05 ps, no overflow, 139,473 cells,
       27,531 um2 with macros

Global route reads 8 ps better than the eighth build's -35.30 ps and 39 ps
better than the sixth routing's -66.07 ps. The tree's skew is the design
review's G6: the latest part is clkpart_88, a part of the second stream FIFO
head's split gate (75 registers at 462.6 to 470.7 ps at SS, no delay buffer),
against a mean of 423.9 ps. A gate cloned for each part is still the open
fix.

Not yet run
-----------

Detailed routing was started at 10:01 from the global-route database.
The post-route ECO, the finishing stage, sign-off of both levels and the own
checks on both databases have not run on this build.
