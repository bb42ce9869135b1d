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

Detailed route
--------------

The detailed route ran again from the global-route database, since the
first start was stopped in its second iteration (``make route``, one local
worker at 12 threads, 1 h 57 min):

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
   * - 0
     - 47,503
   * - 1, 2
     - 7,489, 5,641
   * - 3, 4
     - 231, 14
   * - 5 to 7
     - 1, 1, 0

It left 843,254 um of signal wire (M2 169,693, M3 296,054, M4 208,948, M5
91,682, M6 69,501, M7 7,374) and 1,518,431 vias, 3% more wire than the
sixth routing, with no antenna violation.

Post-route ECO
--------------

On the extracted routed database the ECO stage (``make gds``) read:

.. code-block:: text

   eco before: slow     setup -26.3 ps, 111 ends, tns -0.9 ns  hold 0.0 ps, 0 ends, tns 0.0 ns  slew/cap 3 pins
   eco before: fast     setup 0.0 ps, 0 ends, tns 0.0 ns  hold -3.5 ps, 3 ends, tns -0.0 ns  slew/cap 0 pins
   eco cells: 9 new, 2 resized, 0 moved, 148 threshold swaps, 209 decap and filler placed again
   eco nets: 22 to reroute, 0 without a guide
   eco repaired: slow     setup -21.4 ps, 74 ends, tns -0.4 ns  hold 0.0 ps, 0 ends, tns 0.0 ns  slew/cap 0 pins

The routed design starts 37 ps better than the sixth routing (-63.6 ps
before its ECO). The resizer's threshold swaps took 63 data cells to a
faster flavour and the register swaps 78 registers to SLVT, which left the
worst path at -21.4 ps (ending at ``u_rep_decoder.items_left[21]_reg/D``).
Five buffers mend the slew misses and four the hold misses at FF, so the
whole die is routed again with the 22 changed nets.

The reroute (``make gds``, 12 threads, 1 h 58 min of detailed routing) ended
with 0 violations after eight iterations (47,504, 7,284, 5,835, 178, 3, 1,
1, 0), 843,705 um of wire and 1,518,275 vias. The finishing stage's own
report on the rerouted database reads -35.37 ps and TNS -0.80 ns at setup
and +0.63 ps at hold, 14 ps worse at setup than the ECO's estimate before
the reroute, which moved the 22 nets' neighbours as well.

Not yet run
-----------

Sign-off of both levels and the own checks on both databases were started
on the finished database and had not ended when this record was written.
