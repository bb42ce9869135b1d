Value unpacker read position loop
=================================

The third routing missed setup at SS by 60.7 ps, and its worst paths end at
``u_value_unpacker.window.read_position[*]_reg`` (runs/routing_third.rst).
They come from the page reader's stream FIFO head through ``in_valid``,
``peek`` and the byte shift, or from ``read_position`` itself through the
same shift, the byte-count decode and ``consume_select``. The second kind is
a loop onto one register, which useful skew cannot help.

The change below is a trial. It is kept as runs/rtl_window_staged_flags.patch
(RTL and plan, against commit 83af40b) and is not applied: at the unit level
the paths into ``read_position`` through the fill stay as long as before, and
its gain in the routed block is not known. The routed design does not contain
it.

Change
------

The unpacker's byte count depends on the front only through bit 7 of its
first ten bytes and on the fill. Its ``pdec_byte_window`` now takes
``STAGED_FLAGS`` and gives both from registers. Bit 7 of each stored byte is
shifted a cycle early, by the read position less the count still being
decided. The count's multiple of four selects a 29-bit flag register at the
end of the cycle, and a 4:1 mux takes the rest of the count in the next
cycle. Flags of the word on offer are selected in their own cycle by a
registered one-hot read position, and the fill is registered with the same
candidates as the read position. The data front keeps its byte shift, driven
by a copy of the read position. The hybrid decoders are unchanged.

Two earlier versions registered the whole front. The first kept a 52-byte
shifted window and selected the front from it by the registered count, so
the word on offer was shifted in its own cycle. That path bound the unit
(+31.5 ps into ``read_position``) and the unit grew by 55%. The second
selected the front into a register at the end of the cycle, as the flags are
now. Its loop had +369 ps, but the unit grew by 6,434 cells and 733 um2, and
the block's synthesized area would have put the fixed core at 55.4%, outside
the floorplan check's 53 +/- 2%.

Unit timing
-----------

``pdec_value_unpacker`` at three lanes was synthesized alone with the flow's
script and settings (flow/synth.tcl, LVT, RVT and SLVT, 700 ps ABC target)
and timed by OpenSTA at SS with an ideal 937 ps clock, 28 ps setup
uncertainty, 5% derate, ``scan_en`` at 0, and 281 ps (30% of the period) at
every other input and output. The netlists carry no wire load.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``read_position`` to ``read_position``
     - +115.6 ps, 23 cells
     - +355.8 ps, 14 cells
   * - ``value_valid`` to ``read_position``
     - -91.7 ps, 23 cells
     - -103.0 ps, 23 cells
   * - worst register to ``read_position``
     - +106.8 ps from ``newest_last``, 24 cells
     - +99.3 ps from ``stored_fill[1]``, 20 cells
   * - worst register to register
     - +105.1 ps, ``read_position[5]`` to ``r_bits[124]``, 26 cells
     - +97.0 ps, ``stored[1]`` to ``lane_offset[7]``, 22 cells
   * - cells, of which flops and clock gates
     - 29,379, 2,731
     - 31,466, 2,776
   * - cell area (um2)
     - 3,424.9
     - 3,643.1

The loop onto ``read_position`` no longer holds the shift. The worst paths
into it now run through the fill: the offered word's byte count is added
and compared ahead of the count decode, as before the change, and from
``in_valid`` the path is as long as it was. Without wires the netlist cannot
show the shift's wire and fanout delay, which made the front the worst route
in the routed block, so the block's gain is not known yet.

We also timed both netlists with a rough wire load of 0.5 fF for each pin of
a net. The loop went from -161.0 ps to +181.1 ps, but the paths through the
fill and the data front read 20 to 90 ps worse than before (worst register
to ``read_position`` -133.6 ps before, -191.4 ps after). The cells were not
sized for that load, so we take these figures as a warning, not a result.

Block synthesis
---------------

``make synth`` (4 threads, 5 to 6 minutes, 1.25 GB peak) on the commit
before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells
     - 122,712
     - 124,715
   * - flops, clock gates
     - 20,080, 111
     - 20,124, 112
   * - cell area, with scan flops (um2)
     - 15,648.3, 17,112.2
     - 15,826.1, 17,293.1
   * - share of the fixed core, macros in
     - 53.8%
     - 54.2%

Checks
------

* A random stream against the old window (own bench, 2,000,000 cycles with
  full words and 2,000,000 with short ones, random stalls, finishes and
  resets) compared front, flags, fill, done, ready and start in every cycle
  and found no difference, at the unpacker's sizes and at the hybrid
  decoders' sizes. With the offered word's flags unmasked it failed at
  cycle 30.
* The unpacker with both windows side by side ran the twelve bench runs and
  found the same outputs and a one-hot count in every active cycle.
* ``signoff run signoff/pdec.toml --only rtl`` needs the final database
  (``build/pdec/final/pdec.odb``) and stopped without it. With a scratch
  configuration that names the synthesized database instead, the check
  proved all 441 outputs, 20,239 register next states and 1,069 macro inputs
  of the new netlist equal to the RTL (6 min 47 s, 3.2 GB peak).
* ``signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants``
  (``-j 4``) before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench runs
     - 12 of 12
     - 12 of 12
   * - ``bench_throughput_pct`` (workload cycles)
     - 95.72 (36,317)
     - 95.72 (36,317)
   * - coverage, lines
     - 97.31% (2,713 of 2,788)
     - 97.36% (2,767 of 2,842)
   * - coverage, branches
     - 96.82% (1,157 of 1,195)
     - 96.88% (1,179 of 1,217)
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

Every bench case took the same number of cycles as before. The mask by
``in_valid`` only clears flags of the word on offer, which lie at or above
the fill when it acts. With it removed, the side-by-side check flagged 18
cycles of the workload run, 5 of ``delta`` and 144 of ``stall_both``, and
those runs still passed in the same number of cycles. We kept the mask,
because nothing proves that the unpacker never reads a flag at or above the
fill. The uncovered
lines and branches are the same list. The survivors are mutants 10, 15 and
17 as before, and no mutant of the draw lies in the new branch of the
window.

Not run
-------

Placement, clock tree and routing were not run on the changed RTL, nor
were gatesim, equiv and the model tests. The fill path is the next one to
shorten, for example by comparing against the stored and the offered fill
apart and choosing by ``peek`` last.

Coverage weakness
-----------------

In this work the zero-group branch of the bit-packed run header in the RLE
decoder (``case_short_packed`` with ``front[6:1]`` zero) was found to be
counted as covered only through evaluations between clock edges. In the
workload, ``stall_meta`` and ``nesting`` runs, instrumented on the RTL without
the change, it never holds at a clock edge. The dictionary case has since had a chunk
added with empty bit-packed runs in its repetition, definition and index
streams (one-byte and two-byte headers). With cover properties sampled at
the clock edge on a scratch copy of the decoder, ``test=dictionary`` now
takes the one-byte form 138 times in the level decoders and 64 times in the
index decoder, against none before in any run, and a planted fault in the
branch (an empty run read as one group) fails ``test=dictionary`` and the
three stall runs. Deleting the branch outright is still not seen by the
bench, since an empty run then costs one cycle more through the multi-byte
path and gives the same output. An RLE repeat run of zero items, which the
interface document also accepts, is in no case yet.
