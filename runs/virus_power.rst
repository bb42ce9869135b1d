Virus against the bench and heavy streams
=========================================

The power virus (``test=virus``) is the page stream that the ECO is signed
off under. It must toggle every input bit, nest four list levels deep, read
every dictionary copy in every cycle of its index window, and draw more
than any legal workload that we can find. The first three hold, and were
seen again in the virus run of the netlist for this record (all 295 judged
input bits toggle, four list levels, 256 edges with every copy reading, see
Input toggles and Nesting and dictionary reads). The fourth does not hold:
in the steady state, a dictionary window draws less than plain pages on this
design, so the virus loses by 0.27 mW to a stream of its own plain pages.

The first virus drew 73.1 mW. The second one (the case below, unchanged
since) drew 97.0 mW over its whole run, but lost to
``nested_pair_flip_long`` (97.8 mW), which plays the same plain pages for
twice as long. That comparison was not fair, because a whole-run mean
carries reset, the first fill and the last drain, whose share falls as a
run grows. The check now compares steady windows.

Virus case
----------

``model/make_cases.py`` writes one chunk of a column with four nullable list
levels over nullable INT64:

- a dictionary page of two entries (0xAA.. and 0x55..)
- one index page of 768 sixteen-bit indices, which reads every copy for 256
  cycles
- 31 plain pages of about 8 KB, v1 and v2 by turns, each holding 57 records
  in which every list has two items

Every value is 0xAA.. or 0x55.., and the pattern turns over every four
values. Each 32-byte input beat is thus the complement of the one before it,
and so is each value word. The index page follows the same pattern. Every
page fills whole beats and is followed by an empty beat, and ``tuser``
alternates on the beats after the first. The case has 7,981 beats, under the
8,000 that the model tests allow a case, and 9,684 ideal cycles.

Lists of two keep the meta output busy (7,285 meta words against 7,260 value
words) without slowing the lanes. The dictionary window is short because it
draws less than plain pages (see below).

Steady window
-------------

The power check (``flow/checks/power_check.py``) judges every run over its
steady window:

- it starts on the edge on which the first value word is taken, when the
  pipeline is full from the input to the value output
- it ends on the edge on which the last input beat is taken, when the last
  page starts to drain

Reset, the first page's fill, any dictionary load ahead of the first value
and the last drain stay out. Both edges are seen at the ports, so every run
has them. A bench run of several cases spans from its first case's first
value word to its last case's last input beat, gaps included, which can only
lower its mean. A window shorter than 1,000 cycles fails the check, as does
a run that prints no window.

We chose this over windows of equal length. An equal length has to be
chosen below the shortest run, and then drops most of each long run, while
the steady window uses all of it. On the streams that decide the check the
two give the same answer, because the virus's dictionary window lies inside
either.

The check binds a small probe into the bench (``power_window``, written by
the check into its work folder), so the bench is unchanged. The probe prints
the window's edges, and with ``+stop_at=N`` ends the run on edge N. Each
run is simulated whole (it must pass), then cut at each edge of its window,
and the window's SAIF is the difference of the two cuts, net by net. The
check fails when a cut does not stop on its edge or the two cuts disagree
in any net. ``power.tcl`` then reads the window SAIFs. The virus's whole-run
SAIF still feeds the input toggle check. Each run is now simulated about
twice over.

Dictionary window against plain pages
-------------------------------------

We measured the virus's index window (edges 126 to 382, 256 cycles in which
all three copies read while the next plain page arrives at full rate) on its
own, against ``virus_pages_long``, a new model stream that plays the
virus's plain pages and beats (62 pages, empty tail beats, ``tuser``
toggled) without the dictionary.

.. list-table::
   :header-rows: 1

   * - window
     - cells (mW)
     - SRAM (mW)
     - total (mW)
   * - ``virus``, index window only
     - 47.81
     - 38.75
     - 86.56
   * - ``virus_pages_long``, steady window
     - 70.01
     - 31.02
     - 101.03

The copies add 7.7 mW of SRAM power, but the cells draw 22.2 mW less. With
16-bit indices the page reader moves a quarter of the bytes, and the value
unpacker idles. Power by instance name (``sta::instance_power``, flops keep
their RTL names, synthesized gates do not) places the difference:

.. list-table::
   :header-rows: 1

   * - instances
     - index window (mW)
     - plain pages (mW)
   * - synthesized gates (no RTL name)
     - 8.83
     - 18.62
   * - ``u_value_unpacker``
     - 1.22
     - 5.05
   * - placement buffers
     - 6.15
     - 9.41
   * - ``u_page_reader``
     - 2.05
     - 4.46
   * - ``g_lane`` (value lanes)
     - 9.96
     - 10.78

The page buffer, the level queues, the assembler and the packers draw the
same in both. On this design a page of dictionary indices does not come near
a plain page, and a virus that reads every copy for 256 cycles draws less in
its steady window than the same virus without them. The loss is the window's
share times the gap, 256 of 9,593 cycles times 14.5 mW, about 0.4 mW.

We kept the case as it is. Its index page arrives while the two-entry
dictionary is written, so its fill lies before the window, and its 768
indices drain in 256 cycles while the next plain page (255 beats) arrives.
A shorter index page would leave that page arriving with nothing to drain,
and a longer one would idle the input inside the window. Moving the index
page later in the chunk would put its fill inside the window as well. None
of these was simulated on the netlist.

Heavier index pages
-------------------

We then tried to close the gap with the content of the index page alone, in
a separate copy of the repository, on the second routing's netlist at TT.
The block accepts index widths up to 16 bits and the case already uses 16,
so three lanes take at most 6 bytes of indices a cycle against 24 bytes of
plain values. An INT64 dictionary of this case holds at most 256 entries, so
an index has at most eight live bits. Each variant kept the layout of the
case (dictionary page, one index page of 768 indices, plain pages), was
decoded by the model without an error and passed ``test=virus`` on the RTL
with the read checker, except where noted. The window is the 256 edges from
the first value word, where the index page drains.

.. list-table::
   :header-rows: 1

   * - variant
     - entries
     - window total (mW)
   * - the case: indices 0 and 1 by turns every four values
     - 2
     - 86.56
   * - six-bit indices, complement from word to word
     - 64
     - 87.41
   * - the same at width 6
     - 64
     - 85.32
   * - indices 0x55 and 0xAA by turns every four values
     - 171
     - 84.16
   * - eight-bit indices, complement from word to word
     - 241
     - 83.58
   * - the same at width 8
     - 241
     - 82.19
   * - plain pages of the case, for comparison
     - 2
     - 101.46

Bit-packed runs of 8 failed the read checker (``only copies 011 read on edge
336``). The variants with 171 or 241 entries needed 30 plain pages to stay
under 8,000 beats, and their level queues filled before the window. To beat
``virus_pages_long`` the index window would have to draw about 98.3 mW, 11
mW more than the best variant, whose whole virus run drew 100.74 mW in its
steady window against 100.72 mW for the case. The case was left as it is,
since no variant changes the verdict. Moving the index page to the end of
the chunk was not tried, because it would push the window's drain out of
the steady window and hide it from the check rather than make it heavier.

Power in the steady window
--------------------------

The figures below come from the check's own steps on the second routing's
netlist. The virus here is played as a model stream, so the bench's
one-cycle ``tready`` drops (one in 1,024 cycles) are not in it.

.. list-table::
   :header-rows: 1

   * - run
     - window (edges)
     - cells (mW)
     - SRAM (mW)
     - total (mW)
   * - ``virus_pages_long``
     - 308 to 19,375
     - 70.01
     - 31.02
     - 101.03
   * - ``virus`` as a stream
     - 126 to 9,719
     - 69.47
     - 31.29
     - 100.76
   * - ``virus``, index window only
     - 126 to 382
     - 47.81
     - 38.75
     - 86.56

The virus loses by 0.27 mW (0.3%). The plain part of its window draws
about 101.15 mW (the window less the index window), a little more than the
rival, so the loss is the index window's alone. The virus's whole-run mean
was 97.00 mW in the earlier run, so reset, fill and drain took about 3.8 mW
from it.

The windows of the virus (``test=virus``, edges 126 to 9,722) and of eight
model streams were simulated as well, but their power was not measured (see
Runs). On the RTL, every bench run has a window of at least 1,000 cycles.
The shortest are ``nesting`` (edges 71 to 1,336) and ``delta`` (132 to
2,159).

Input toggles
-------------

``flow/checks/input_toggle.py`` reads the virus SAIF at
``power_top/bench/dut`` and requires each bit of every input of ``pdec`` to
rise and fall. ``rst_n`` need only be released. ``scan_en`` and ``scan_in``
are not judged, because the sign-off configuration holds them. The bench
drops ``m_axis_value_tready`` for one cycle in every 1,024 of the virus run,
and ``m_axis_meta_tready`` 512 cycles later.

.. list-table::
   :header-rows: 1

   * - input
     - fewest toggles of a bit, first virus
     - new virus
   * - ``s_axis_tdata`` (256 bits)
     - 3,366
     - 7,132
   * - ``s_axis_tkeep`` (32 bits)
     - 56
     - 68
   * - ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``
     - 5,234, 56, 2
     - 7,952, 68, 2
   * - ``m_axis_value_tready``, ``m_axis_meta_tready``
     - 21, 23
     - 19, 21
   * - verdict
     - PASS, 295 bits
     - PASS, 295 bits

The negative run reads the workload's SAIF and fails with ``INPUT TOGGLE
FAIL: 2 input bits do not toggle ... m_axis_value_tready toggles 1 times,
m_axis_meta_tready toggles 1 times``.

Nesting and dictionary reads
----------------------------

The harness ``flow/checks/power_top.sv`` counts meta words by
``m_axis_meta_tuser``. The new virus sent these, the same on RTL and
netlist:

.. list-table::
   :header-rows: 1

   * - list level
     - 1
     - 2
     - 3
     - 4
   * - offset words
     - 454
     - 908
     - 1,816
     - 3,631
   * - validity words
     - 15
     - 29
     - 57
     - 114

The pages hold no null or empty list, so every validity bit is set. The bench
runs ``nesting`` and ``dictionary`` cover nulls and empty lists.

``tb/pdec_tb_dictionary_reads.sv`` watches ``ce_in`` and ``we_in`` of the
three ``fakeram_256x64`` copies. A window is a run of edges on which some
copy reads, and every copy must read on each of its edges, except the last
edge of a page.

.. code-block:: text

   dictionary reads: 2 windows, 256 edges with every copy reading, 1 pauses of at most 64 edges inside a page, 0 page ends on a short group
   DICTIONARY READS PASS: all 3 copies read together on 256 edges, and no edge inside a window misses one

The pause is a stretch inside the index page with no index for any lane.
The negative run forces the enable of copy 1 low for one edge after 200 full
edges and stops with ``DICTIONARY READS FAIL: only copies 101 read on edge
320, inside a window``.

Whole-run means
---------------

The earlier check's figures, whole simulations of the same netlist with
reset and drain included, are kept for comparison. They are the runs of
commit 76689a5 (four simulations at a time).

.. list-table::
   :header-rows: 1

   * - run
     - cells (mW)
     - SRAM (mW)
     - total (mW)
     - cycles
   * - ``nested_pair_flip_long``
     - 67.78
     - 30.01
     - 97.79
     - 17,473
   * - ``virus``
     - 67.28
     - 29.73
     - 97.00
     - 10,383
   * - ``nested_pair_flip``
     - 65.56
     - 28.71
     - 94.27
     - 9,129
   * - ``nested_lane_flip``
     - 62.89
     - 29.42
     - 92.32
     - 8,923
   * - ``plain_lane_flip``
     - 59.35
     - 24.82
     - 84.18
     - 8,784
   * - ``nested_plain``
     - 53.24
     - 29.42
     - 82.67
     - 8,923
   * - ``delta_nested``
     - 52.95
     - 28.20
     - 81.15
     - 9,446
   * - ``plain_random``
     - 49.44
     - 24.82
     - 74.26
     - 8,784
   * - first virus (earlier run)
     - 46.75
     - 26.30
     - 73.06
     - 11,454
   * - ``delta_wide64``
     - 48.87
     - 23.53
     - 72.39
     - 8,064
   * - ``dictionary_nested``
     - 35.53
     - 25.54
     - 61.07
     - 8,861
   * - ``workload``
     - 40.84
     - 15.26
     - 56.10
     - 36,585
   * - ``delta_wide32``, ``nested_sparse``
     - 42.31, 40.06
     - 12.91, 13.79
     - 55.21, 53.85
     - 8,665, 9,508
   * - ``dictionary_random``, ``delta``, ``optional_random_v2``
     - 30.96, 38.79, 37.14
     - 20.73, 12.79, 13.87
     - 51.69, 51.57, 51.01
     - 8,644, 2,616, 8,605
   * - ``dictionary_reload``, ``v2``, ``reset``, ``nesting``
     - 30.44, 36.46, 33.81, 33.47
     - 18.95, 11.40, 9.59, 8.80
     - 49.39, 47.86, 43.40, 42.27
     - 8,978, 3,159, 3,162, 1,853
   * - ``stall_meta``, ``stall_value``, ``stall_both``
     - 26.66, 25.50, 24.25
     - 8.76, 7.47, 6.05
     - 35.42, 32.97, 30.30
     - 63,527, 74,465, 91,710
   * - ``dictionary``, ``errors``, ``config``
     - 20.83, 21.38, 21.07
     - 5.01, 4.25, 3.86
     - 25.84, 25.64, 24.94
     - 19,269, 5,505, 18,747

Trial runs (whole-run means)
----------------------------

We chose the case from short runs on the same netlist and power script,
before the full check. The streams hold 12,288 values (4,098 ideal cycles)
with four list levels and no dictionary. Their means carry more reset and
drain than the full streams, so they compare only with each other.

.. list-table::
   :header-rows: 1

   * - lists
     - value pattern
     - total (mW)
   * - 2, 2, 2, 8 (``nested_lane_flip``'s pages)
     - complement every three values
     - 88.11
   * - 2, 2, 2, 8
     - complement every four values
     - 88.90
   * - 2, 2, 2, 4
     - every three
     - 89.32
   * - 2, 2, 2, 2
     - every three
     - 89.45
   * - 2, 2, 2, 2
     - every four
     - 90.14
   * - 1, 1, 1, 8
     - every three
     - 87.66
   * - 2, 2, 2, 8, as 16-bit indices
     - every three
     - 60.52

Drafts of the whole virus, as ``test=virus``:

.. list-table::
   :header-rows: 1

   * - draft
     - total (mW)
     - cycles
   * - 256-entry dictionary, 384 indices, lists of two, every four
     - 95.31
     - 10,025
   * - the same in two chunks, each with its dictionary
     - 92.94
     - 10,547
   * - the same in one chunk, complement every three
     - 94.51
     - 10,025
   * - 256-entry dictionary, 192 indices
     - 94.97
     - 10,027
   * - two-entry dictionary, 192 indices
     - 96.45
     - 10,057
   * - the same with lists of three leaves
     - 95.64
     - 10,001
   * - the same with leaf lists of one (meta output bound)
     - 75.31
     - 14,412
   * - the plain pages alone, no dictionary
     - 96.27
     - 10,036

The final case lengthens the index page from 192 to 768 indices, so that the
read checker's negative run, which drops a read after 200 full cycles, falls
inside the window.

Runs
----

All on the second routing's netlist, parasitics and database (``pdec.v``,
``pdec.spef``, ``pdec.odb`` of that run), TT, with this change to the
check on commit 33b178e:

- The index window, ``virus_pages_long`` and the virus as a model stream
  (no ``tready`` drops), through the check's ``simulate`` and ``measure``
  steps, two simulations at a time, OpenROAD at 3 threads.
- Power by instance for the index window and ``virus_pages_long``, by an
  OpenROAD script (3 threads) that sums ``sta::instance_power``.
- The virus (``test=virus``) and nine model streams through the same
  steps, two simulations at a time. The simulations passed and gave the
  windows and their SAIFs, but the power step could not start: the
  detailed router of the integrated run held 45 of the machine's 47 GB.
- ``flow/checks/input_toggle.py`` on that virus run's whole SAIF: PASS, all
  295 judged bits. Its bench log shows the four list levels and
  ``DICTIONARY READS PASS`` on 256 edges.
- The window steps on the RTL (``-DRTL_DESIGN``, the check's probe as it
  stands): the virus's window SAIF holds 19,188 clock toggles over its
  9,594 cycles. A stream of one plain page fails with ``POWER CHECK FAIL:
  the run short_plain has no steady window of 1000 cycles: first value word
  on edge 307, last input beat on edge 267``, and two SAIFs of different
  runs fail the difference with ``... is not a cut of ...``.
- ``--reuse --only virus_pages_long,stall_both`` fails with ``POWER CHECK
  FAIL: .../runs.json does not hold the run stall_both``.
- The simulator for these runs was built by the check's ``build`` step
  before the probe's own signals were taken out of the trace. For these
  runs the probe's ``stop_at`` lines were removed from each cut before the
  difference. The check as it stands builds its own simulator, and that
  build was not run (the router held 45 GB of the machine's 47 GB).
- ``python3 -m pytest -q tests``: 177 passed, four of them new tests of the
  virus (one index page right after the dictionary, its drain covering the
  next page's arrival, four list levels, and ``virus_pages_long`` playing
  exactly the virus's plain pages). The second and the fourth were seen to
  fail, on an index page of 192 indices and on ``nested_pair_flip_long`` in
  place of the rival.
- ``python3 -m model.make_cases virus`` writes the same case files as
  before, byte for byte, so the bench cases did not change.

Not checked
-----------

- The whole check over all 28 runs, and with it the bench runs' windows.
  Their whole-run means were at most 56.1 mW (below). Even if reset and
  drain drew nothing, the shortest window (``nesting``, 1,265 of 1,853
  cycles at 42.27 mW) could reach only 62 mW.
- The windows' power for the virus as ``test=virus`` and for the eight
  model streams simulated with it (``nested_pair_flip_long``,
  ``nested_pair_flip``, ``nested_lane_flip``, ``plain_lane_flip``,
  ``nested_plain``, ``delta_nested``, ``dictionary_nested``,
  ``plain_random``), and ``delta_wide64``, whose cuts were not run.
- The negative run of ``make power-check-negative`` (``--virus
  stall_both``), which needs the whole check.
- Signoff's power and ir checks read the whole virus run, which by our own
  figures draws about 3.8 mW less than the virus's steady window (97.00
  against 100.76 mW as a model stream).
- Glitch power, because the netlist runs without delays.
- SRAM power beyond the specification's access figures, which are estimates.
- Corners other than TT.
- Streams of INT32 and FLOAT plain pages, which move half the bytes a value.

