Placement of the committed RTL
==============================

We reran ``make place`` (8 threads, 21 minutes from synthesis) on committed
RTL twice, with both setup repair passes of ``flow/place.tcl``. Timing is at
SS with the flow SDC (5% derates, 28 ps setup uncertainty) and ideal clocks.

Commit 7cb994d
--------------

The level decoders and the value unpacker had been restructured to shorten the
count updates. The repetition and definition level decoders then held the
worst endpoints::

   tns max -12897.60
   worst slack max -61.45
   u_rep_decoder.run_left[7]_reg/D (SDFHx1_ASAP7_75t_L)  875.51  936.96  -61.45 (VIOLATED)

The worst path starts at the byte window's read position, forms the front
bytes, the fit of each group size and the one-hot group choice (570 ps), and
then encodes the choice to a count, adds the run header's share and subtracts
it from ``run_left`` (230 ps more). Of 592 failing endpoints after repair, the
worst of each unit were:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst slack (ps)
   * - repetition level decoder
     - 83
     - -61.5
   * - definition level decoder
     - 84
     - -47.8
   * - value unpacker, index decoder
     - 93
     - -41.1
   * - value unpacker, byte window and counts
     - 275
     - -39.5
   * - page reader
     - 39
     - -31.3

Fix
---

The three decoders are instances of one module. In commit 0d8b129 each count
that a group can leave (``items_left`` and ``run_left`` minus 0 to 7 items,
plus the header's share of a repeat run) is formed from the registers, and the
one-hot choice selects one with an AND-OR. The subtract no longer follows the
choice. The bench passes all 15 items, with the same workload throughput
(95.72%).

Commit 0d8b129
--------------

::

   tns max -312.38
   worst slack max -22.94
   u_rep_decoder.run_left[11]_reg/D (SDFHx1_ASAP7_75t_L)  885.98  908.93  -22.94 (VIOLATED)
   u_rep_decoder.window.draining_reg/D (SDFHx1_ASAP7_75t_L)  884.96  906.16  -21.20 (VIOLATED)
   u_rep_decoder.run_left[12]_reg/D (SDFHx1_ASAP7_75t_L)  885.95  906.39  -20.44 (VIOLATED)
   u_rep_decoder.phase[1]_reg/D (SDFHx1_ASAP7_75t_L)  885.65  905.26  -19.61 (VIOLATED)
   u_def_decoder.phase[1]_reg/D (SDFHx1_ASAP7_75t_L)  884.82  897.70  -12.88 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - 7cb994d
     - 0d8b129
   * - cells after synthesis
     - 115,765
     - 118,218
   * - WNS (ps)
     - -61.5
     - -22.9
   * - TNS (ns)
     - -12.9
     - -0.31
   * - setup repair, second pass, failing endpoints at its end
     - 887
     - 191
   * - design area after placement (um2, macros included)
     - not noted
     - 24,966 (54%)
   * - global route overflow (M2 to M7, congestion check)
     - 0
     - 0

The goal at placement, -47 ps or better, is met with 24 ps to spare. Cell
count rose by 2,453 for the candidate counts. SLVT is 14.7% of cells after
synthesis. Hold was not timed at this stage, since the clocks are ideal.

.. image:: placement_final.png
