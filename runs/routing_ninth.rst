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

Sign-off
--------

The pieces of ``make signoff`` ran side by side at commit f1e6a51:
``make signoff-frozen SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` (57 min),
``make signoff-eco-level ECO_LEVEL_CORES=5 SIGNOFF_FLAGS=--record`` and the
own checks on the frozen database one by one (``ir-margin`` after both
levels, since it reads their results).

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 863 s
   OPEN  slack        35 of 36 items passed, 871 s
   FAIL  clocks       10 of 11 items passed, 2203 s
           fail pending/slew/*: nothing fails under the pending row pdec:clocks:slew/*: remove the row
   OPEN  rtl          5 of 6 items passed, 3303 s
   SIGNOFF FAIL pdec (not signed off): 25 passed; failed: clocks; open: rtl, slack, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - sixth routing with its ECO
     - ninth build with its ECO
   * - setup at SS
     - -54.8 ps, 221 endpoints, TNS -4.19 ns
     - -35.4 ps, 105 endpoints, TNS -0.80 ns
   * - hold at SS, TT, FF
     - +19.4, +13.4, +3.2 ps
     - +19.8, +10.3, +0.6 ps
   * - clock slew at TT
     - 64.7 ps, 9 pins over
     - 53.6 ps
   * - signal slew over 320 ps
     - 74 pins at SS, worst 375.8 ps
     - 15 pins at SS, worst 326.9 ps
   * - port skew at SS
     - 28.2 ps
     - 40.0 ps
   * - power, workload and virus
     - 104.63 and 130.95 mW (stand-in)
     - 105.17 and 131.95 mW
   * - static drop, workload
     - VDD 2.06%, VSS 1.51% (stand-in)
     - VDD 2.06%, VSS 1.55%
   * - static drop, virus
     - VDD 2.29%, VSS 1.83% (stand-in)
     - VDD 2.29%, VSS 1.84%
   * - rtl
     - 179 registers without a partner, 1 different
     - all partnered, 1 different

Power and IR run under the level's own configuration now that the limits
give the register file 0.001 mW, and both pass. The worst setup path runs
from ``u_page_reader.a_word[101]_reg`` to the third stream FIFO's head. The
tree is the same as before the ECO, so its skew stays 66.7 ps at SS (own
clock-skew check), and the port skew of 40.0 ps at SS, within sign-off's
46.9 ps, misses the plan's 30 ps at the same late part (G6). The own checks
so far: Vt mix 13.7% SLVT, shift timing with hold +19.5 ps at SS and
+3.0 ps at FF, reset simulation and the outline check pass, clock skew
fails at SS.

Not yet run
-----------

The virus run (``signoff/pdec_virus.toml --only power,ir``) passed at
131.95 mW with VDD 2.29% and VSS 1.84%, and the virus IR ECO (``make eco``)
laid 11 M7 straps for VDD (52 via arrays) and 24 for VSS (164 arrays) over
its hot spots, 35 supply shapes. The level's first sign-off run was killed
by the kernel's out-of-memory handler eight minutes in, with a sign-off
process of 11 GB beside the frozen level's run and the power check; it was
started again alone at ``-j 8`` once the frozen level had ended. On the ECO
database Vt mix, shift timing (hold +19.7 ps at SS, +3.0 ps at FF), reset
simulation, outline and the scan chains pass (the chains' strip edges now
reach the finished database), and clock skew fails at SS as on the frozen
one (66.7 ps). The scan shift simulation passes on the ECO database (16
chains, 20,230 flops, 1,329 cycles), and the chain check passes on the
frozen database too, so the pending row on the lost strip edges is gone.

The ECO level's sign-off and the remaining own checks (power, input
toggle, dictionary reads, IR margin and scan shift on the frozen database)
had not ended when this record was written.
