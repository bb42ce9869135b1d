Eleventh build: the three-word unpacker window and the window fences
===================================================================

The first layout of the RTL whose value unpacker holds three stored words
(commit 3975344), so that a delta block's header is in view at its closing
group whenever the input keeps up (doc/plan.rst, Lanes), and the first with
a placement fence for each hybrid decoder's window word (commit 5398112).
The flow is otherwise the ninth build's. ``make place`` from an empty build
folder, then ``make grt THREADS=8`` on the fenced placement.

The mend
--------

The window dropped its oldest word in the cycle after the read position had
passed it, so with two stored words a closing group could start 55 bytes
into a view of 96 while the group and the next header need up to 51 bytes.
The paced cases of the mend, played alone by ``test=stream`` on Verilator
builds of the bench:

.. list-table::
   :header-rows: 1

   * - case
     - RTL of commit c7c2242
     - RTL of commit 3975344
   * - ``delta_wide_header_pace`` (three lanes, INT64, last miniblock of 57
       to 63 bits, 26-byte headers)
     - 12 of 64 spans of 513 cycles against 512, 7 pages over budget
     - 64 spans of 512
   * - ``delta_six_lane_wide_header_pace`` (six lanes, INT32, last
       miniblock of 28 to 32 bits, 21-byte headers)
     - 10 of 136 spans of 257 cycles against 256, 5 pages over budget
     - 136 spans of 256
   * - ``delta_int64_block_pace`` with widths of 57 and 58 drawn freely
       (commit 0a41654)
     - 1 of 12 spans of 513 cycles
     - 12 spans of 512

The first form of the mend, the third word alone, read a six-lane INT64
block header from stale flags: there a group of 64-bit values takes more
than a word a cycle, so the read position climbs a word at a time up to
the stored words' end (96 bytes), past the last position (90) whose flags
the window took from the word on offer. The byte window now extends the
read position's range and the offered flags to that climb when a count can
exceed a word. All twelve bench runs pass on the mended RTL.

``signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants
-j 5`` at commit 0a41654: lock, design, bench (15 of 15,
``bench_throughput_pct`` 96.08, 36,180 cycles) and coverage pass, and the
mutants catch 26 of 30 (86.7%, at least 85) with 20 of 20 control mutants.
The draw changed with the window, and the survivors are 0, 7, 10 and 17 as
before, so the pending rows on the mutants went.

``make delta-lanes CHECK_THREADS=4`` at commit d9085be (LANES at 6): the
wide-header case passes, and the INT64 case bound by its input has 4 of 64
spans of 34 cycles against 33, every page within its budget (before: 1 span
over and 5 pages over budget). A probe of the unpacker on that case saw the
input wait only in each page's header steps and first group, never in a
block header's cycle (``own:delta-lanes``).

Placement and the fences
------------------------

Synthesis gave 137,054 cells and 17,199.6 um2 (the tenth build 130,527 and
16,431.3 um2). The third word adds 256 flops and widens the byte shift.

``make place`` (8 threads) on the RTL of commit 3975344 read -99.18 ps and
TNS -16.56 ns, against -55.63 ps and -5.21 ns for the RTL of commit
2bbfe0c. Timed on the placed database at SS with placement parasitics, the
worst endpoints by unit were the index decoder (-99.2 ps, 142 endpoints),
the value unpacker (-51.1), the repetition decoder (-50.7) and the
definition decoder (-42.6). The worst path starts at the index decoder's
read position (x 277.8 um), runs through six buffers to x 202 and up the
die to the byte shift at x 192 to 195 um, and comes back to ``run_left`` at
x 305 um: 240 ps of its 985 ps are in the select's buffers. The window's
256 word flops sat at x 185 to 219 um over 71 um of the die's height,
beside the stream FIFO head that drives their D pins. The repetition and
definition decoders' words lay 60 um below their read positions in the same
way.

Commit 5398112 fences each of the three words (14 by 13 um, EXCLUSIVE)
beside its decoder's read position. ``make place`` (6 threads, from
synthesis) on the same RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - without fences (8 threads)
     - with fences (6 threads)
   * - setup repair, last row
     - -108.81 ps, TNS -5.66 ns
     - -41.02 ps, TNS -0.26 ns
   * - placement
     - -99.18 ps, TNS -16.56 ns
     - -27.80 ps, TNS -0.73 ns
   * - utilisation
     - 58%
     - 58% (57.2% by the floorplan check, listed miss ``own:utilisation``)

.. image:: placement_eleventh.png

The fenced placement, drawn by the placement script (supply nets and the
layers above M2 hidden) and shrunk to 1,200 pixels of 64 colours by ImageMagick. The
three dark boxes are the fences: the index decoder's at the south edge
below the level queues, the repetition and definition decoders' at
mid-height just east of the page buffer macros.

The thread counts differ, so the two are not one change apart in the
placer's arithmetic; the fence's effect on the index decoder's path is the
point of the comparison. The floorplan check passes 16 items with its two
waivers on the fenced placement (by hand, ``flow/check_floorplan.py``).

The unfenced run went on to its tree (skew 69.6 ps at SS, latency 426.3 to
495.9 ps) and its tree repair read -157.12 ps before it was stopped, so that
the fenced placement could take its place.

Clock tree
----------

The fenced placement's tree spreads 62.7 ps at SS (latency 444.7 to
507.4 ps, mean 468.2 ps) and 40.5 ps at FF. Tree repair's worst-path pass
took the worst slack from -113.80 ps to -49.42 ps (``u_rep_decoder.run_left``),
and its pass over all 1,544 failing endpoints then held that worst slack
while it cut TNS.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree repair
     - 652, 26 and 13 registers to SLVT (worst -49.4, then -30.7 ps), 1,592
       port hold buffers on 434 endpoints and 4,908 hold buffers;
       -43.45 ps, TNS -1.00 ns, hold +13.09 ps
   * - global route
     - no overflow (M2 55.5%, M3 52.9% of their resources), 1,239,165 um
       of wire; -94.53 ps and hold -19.32 ps on the routes before repair,
       then -53.58 ps, TNS -6.22 ns after it
   * - detailed route
     - started (``make route``, 12 threads, distributed) and not finished
       when this record was written: iterations 0 and 1 left 51,487 and
       8,602 violations (ninth build 47,503 and 7,489), and iteration 2 was
       running; no final figure

The tree stage's hold buffers (4,908, against the ninth build's 3,096)
cost setup: the register swaps had reached -30.7 ps before them. On the
global routes the first worst endpoint is in the ingress skid
(``u_ingress.skid_entry``), and after repair the hybrid decoders' loops
lead again (``u_def_decoder.run_left`` at -60.29 ps after the cheap moves,
``u_rep_decoder.run_left`` at -53.59 ps after the worst-path pass). The
hold misses on the global routes are left to the post-route ECO, as in the
ninth build.

Not done in this run
--------------------

* No detailed-route figure, no post-route ECO, no GDS and no sign-off run
  of ``pdec`` or ``pdec_eco`` on this layout.
* No timing of the global-route database beyond the flow's own reports.
