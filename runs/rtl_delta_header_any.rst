Delta block headers of any length
=================================

The header take of commit b3b94c0 still cost a cycle for three kinds of
block header. It searched only the 13 bytes where a closing group of values
up to 32 bits can end, for a ``min_delta`` of up to five bytes, and it took
a header only when the whole header lay in the window's two held words.

* INT32 blocks of 512 in 16 miniblocks (21-byte headers) whose header
  started at byte 4 to 7 of an input word ran into the word on offer, so
  block 1 of 8 of the 10 pages of ``delta_block_pace`` took 177 cycles
  against 176.
* At six lanes the window often holds only 9 to 14 bytes when a block
  closes, so 31 of 130 spans of 128-value blocks took 25 cycles against 24
  and 20 of 30 spans of 512-value blocks took 97 against 96.
* INT64 headers behind values wider than 32 bits, or with a ``min_delta``
  of six to ten bytes, were never in reach, so every block of
  ``delta_int64_pace`` took 45 cycles against 44.

Fix
---

Commit 292bda3 searches every header position that a closing group can
leave, with a ``min_delta`` of up to ten bytes, and takes the header once
it lies in the held words or in the word on offer. The stop bit of each
``min_delta`` byte comes from the byte window's flags, which the window now
offers for every position a flag-reading cycle can start at (the new
parameter ``FLAG_CONSUME_MAX``). Each fill view tests the room behind the
header's last width byte on its own fill, so the take needs no subtract in
the loop. The front and raw group register hold the longest header (a
ten-byte ``min_delta`` and 16 widths) with two 64-bit values behind it, 42
bytes at three lanes. A header that has not fully arrived when its block
closes is still read in the BLOCK phase.

Three forms of the header-ready logic were synthesized alone with
flow/synth.tcl's settings and timed by OpenSTA at SS with an ideal 937 ps
clock, 28 ps of uncertainty, a 5% late derate and no port delays.

.. list-table::
   :header-rows: 1

   * - form
     - unpacker (um2)
     - worst endpoint (ps)
     - window's stored fill (ps)
   * - INT32 reach, 29-byte front (commit b3b94c0)
     - 4,205.7
     - +87.8 (read position)
     - not read
   * - chained search with the room subtract
     - 5,171.9
     - +24.8 (``miniblock_left``)
     - not read
   * - OR of the clear stop flags
     - 5,201.5
     - +13.2 (``lane_offset``)
     - +35.6
   * - room test per fill view (kept, commit 292bda3)
     - 5,151.7
     - +14.5 (``lane_offset``)
     - +37.9

The kept form's worst path runs from the window's stored bytes through the
stop flags, the header length and the header end to ``lane_offset``. The
window's loop now passes through the miniblock count and the block select
into the consume and the stored fill.

Bench
-----

The paced delta cases were played alone by ``test=stream`` with their
spans files, on a bench built from commit 292bda3.

.. list-table::
   :header-rows: 1

   * - case
     - limit
     - commit b3b94c0
     - commit 292bda3
   * - ``delta_pace``
     - 22,242
     - passed
     - 22,185
   * - ``delta_header_pace``
     - 9,043
     - 9,041
     - 9,041
   * - ``delta_block_pace`` (30 spans, 176 cycles)
     - 6,561
     - 8 spans of 177
     - 6,542, every span within
   * - ``delta_int64_pace`` (54 spans)
     - 4,298
     - 4,358, every span one over
     - 4,295, every span within

A scratch probe on the unpacker's phases found no BLOCK cycle at three
lanes in any of these cases. ``delta_int64_pace`` now plays in the bench's
``test=delta``, and the earlier ``test=delta_long`` run and its own check
are gone.

Six lanes
---------

``make delta-lanes CHECK_THREADS=4`` at commit 292bda3 builds the bench on
a copy of the RTL with ``LANES`` at 6. The INT32 chunks take exactly 24 and
96 cycles in every span (3,721 cycles against 3,753 and 3,729 against
3,751). The INT64 chunk of 64-bit values is bound by its input. Its spans
are 32 or 33 cycles against bounds of 33 or 34, but one 512-value span
takes 130 against 129, and 5 of 12 pages are one cycle over their running
budget at an inner block (164 against 163), each page ending on its budget
(228 against 228). The probe saw 29 BLOCK cycles in that chunk, each for a
header that had not yet arrived, and none of them stalled the input. The
input waits only in the page header steps and the first group of a page.
The misses are of the bound's one-cycle allowance for the beat that a word
waits for, and the check fails (``own:delta-lanes``).

Sign-off items
--------------

``signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants
--out build/signoff/m30 -j 3`` at commit 292bda3: lock and design passed,
coverage passed, the bench passed every item but the pending row of
``test=delta`` that the mend made stale, and ``bench_throughput_pct`` read
96.05. Mutants caught 25 of 30 (83.3%, at least 85). Survivors 0, 7, 10 and
17 are those of the earlier RTL. The new survivor 26 ties
``u_value_unpacker.fill_view[1].fill_above[47]`` to 0, the room test of the
view with the word on offer for a header whose last width byte is byte 47.
It costs a cycle and changes no value, so only a timed block sees it, and
none of the paced cases puts a header there (``pdec:mutants:all``).

Mutant 26
---------

The earlier paced cases put no header at that byte, because a header that
ends at byte 47 of the view needs a closing group of three values of 57
bits or more ahead of a ten-byte ``min_delta``, and closing groups of three
values come only from miniblocks of 96, 192 or 384 values. Blocks of 1,536
values in 16 miniblocks of 96 fit a page when the first 15 miniblocks have
width 0. The bench's ``delta_int64_block_pace`` (eight INT64 pages of such
blocks, the last miniblock 57 or 58 bits wide, first values and
``min_delta`` lengths chosen to move the alignment) puts every inner header
there. On a bench of the mutated RTL its 12 spans take 513 cycles against
512, and on commit 292bda3 all 12 take 512 (10,371 cycles against 10,423,
played alone by ``test=stream``).

``signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants
--out build/signoff/mut26 -j 4`` on the case's commit: bench 15 of 15,
``bench_throughput_pct`` 96.05, coverage 97.45% of lines and 97.08% of
branches, mutants 26 of 30 (survivors 0, 7, 10 and 17) and 20 of 20.

The same scratch work found a header that still costs a cycle on commit
292bda3. When a block closes, the window holds the word of the group before
it, one more word and the word on offer, and a header that ends more than
95 bytes past the start of the oldest word is read in a BLOCK cycle. In a
scratch chunk of 30 spans of 1,536-value blocks with free widths, 5 took
513 cycles. This is listed as a weakness and not mended.

Placement
---------

``make grt THREADS=8`` at commit 399588d (the RTL of commit 292bda3) from an
empty build folder synthesized 139,722 cells, 17,345.5 um2 and 18,834.3 um2
with scan flops, and the floorplan reads 57.4% (55.0% on the tenth build).
Placement with its timing repair ended far from the tenth build's.

.. code-block:: text

   final |  3 | 3485 | 228 | 65 | 303 | +0.2% | -74.694 | -8783.8 | -28086.0 | 1645 | u_value_unpacker.lane_offset\[8\]_reg/D
   tns max -25599.61
   worst slack max -73.85

.. list-table::
   :header-rows: 1

   * - figure
     - tenth build (commit b3b94c0)
     - commit 292bda3
   * - worst slack at placement (ps)
     - -35.67
     - -73.85
   * - TNS at placement (ns)
     - -0.57
     - -25.60
   * - endpoints under 0 (the repair's count)
     - not recorded
     - 1,645
   * - worst outside the unpacker (ps)
     - -35.67 (header parser state)
     - -55.5 (header parser state)

The worst paths start at the page reader's second stream FIFO head
(``head_valid``, ``head_data``) and end at ``lane_offset`` (-73.85 ps),
``width_bad`` (-69.0 ps) and the window's ``stored_fill`` (-67.9 ps). The
unpacker's word on offer arrives about 140 ps into the cycle, and the
closing group's header search now sits behind it. The unit synthesis above
set no input delays, so it did not see this. With the FIFO head's arrival
modelled as a 140 ps input delay on ``value_valid``, ``value_data``,
``value_bytes`` and ``value_last``, the unpacker alone reads:

.. list-table::
   :header-rows: 1

   * - form
     - unpacker (um2)
     - worst endpoint (ps)
     - TNS (ns)
   * - commit b3b94c0
     - 4,205.7
     - +36.2 (the window's shift position)
     - 0
   * - commit 292bda3
     - 5,151.7
     - -46.0 (``miniblock_left``)
     - -4.25
   * - header stop from the offered flags, window view without the offer gate
     - 5,052.5
     - -47.4 (``miniblock_left``)
     - -4.31
   * - the same with the offered view's room from a threshold on the word's byte count
     - 5,166.7
     - -46.6 (the window's ``slot_passed``)
     - -6.30

Three paths make up the loss: the word's byte count through the offered
view's room tests into the header take, the word's stop bits through the
header search into ``lane_offset``, and the byte count through the wider
consume select (43 positions against 30) into the read position. The two
local forms above move the worst path without shortening it. The other
units' endpoints lost about 20 ps as well, with 1,000 um2 more cells in the
same core.

The clock tree of this placement, with the split gate raised when its
latest part is late (commit 399588d), spread 42.9 ps at SS (451.6 to 494.5
ps) and 40.0 ps at FF. The tree stage built again on the same placement
with the balance of commit 292bda3 gave the same final spread and latencies
(42.9 ps, mean 470.5 ps against 470.0), so the raise changed nothing here.
The balance's target is 469.8 ps against 427.4 ps on the tenth build, and
with the tree in place the worst endpoints are output ports
(``s_axis_tready`` -177.7 ps, ``m_axis_value_tdata`` -160 ps) ahead of the
unpacker's registers (OpenSTA on the tree database with propagated clocks
and placement parasitics). Why this placement's tree is 42 ps slower was
not looked into.

Restructure
-----------

The header take was rebuilt so that the late word on offer meets as little
logic as before the mend. Commit dbc42e5 lets the closing group take the
next header's position unconditionally and register the header's length,
its first width and whether it was whole. In the next cycle the byte window
adds that registered length to its position base as a skip, ahead of the
late one-hot count, so the count is 27 positions wide again (43 at commit
292bda3). A header that was not whole is read as the BLOCK phase reads it,
so cycle counts do not change. Commit 918aed9 forms every room test of the
offered view as a threshold from registers that only the offered byte
count is compared with, makes the held fill signed (a read position past
the held words made the 7-bit fill wrap at six lanes), finds the header's
bytes by its registered position, and orders the lanes' field shifts
widest first. Commit 347754c shows the word on offer in every byte
window's view whether or not it is offered, so that the stream's valid
stays off the 256-bit gate ahead of the byte shift.

The same work found that commit 292bda3 was wrong at five and six lanes.
At five lanes the front did not reach the first width of a header behind a
closing group of 64-bit values, which read as 0 (``test=delta`` failed with
a data mismatch at ``LANES`` 5), and at six lanes ``test=stall_both``
failed. The front now reaches that width (51 bytes at five lanes, 59 at
six), and both pass.

Unit model as above (140 ps on the value stream inputs), with placement
by ``make place`` at 4 threads:

.. list-table::
   :header-rows: 1

   * - commit
     - unpacker (um2)
     - unit worst (ps)
     - placement WNS (ps)
     - placement TNS (ns)
     - endpoints under 0
   * - 292bda3
     - 5,151.7
     - -46.0
     - -73.85
     - -25.60
     - 1,151
   * - dbc42e5
     - 4,806.5
     - -13.9
     - not placed
     - not placed
     - not placed
   * - 918aed9
     - 4,525.8
     - +43.6
     - -83.19
     - -15.12
     - 699
   * - 347754c
     - 4,529.6
     - +26.7
     - -68.87
     - -10.94
     - 539

The unit model is noisy: two netlists of the same logic differed by about
30 ps, because ABC maps with every input at 0 ps. At commit 347754c the
full synthesis is 16,700.2 um2 (17,345.5 at commit 292bda3) and the
floorplan 56.1%. The unpacker's own worst endpoint at placement is the
window's ``stored_flags`` at -37.4 ps (``lane_offset`` -73.8 ps at commit
292bda3). The worst paths are now the hybrid decoders' fill compares
behind the stream's valid and byte count: the index decoder's window and
counts at -68.9 ps and the repetition decoder's at -62.4 ps.

Every bench case at three lanes gives the case lines and cycle counts of
commit 292bda3, and at four, five and six lanes eleven bench runs pass.
``make delta-lanes`` gives the lines of commit 292bda3 and fails on the
six-lane INT64 chunk as before. ``signoff run ... --only
lock,design,bench,coverage,mutants`` at commits dbc42e5, 918aed9 and
347754c: bench 15 of 15 (``bench_throughput_pct`` 96.05), coverage passes,
mutants 25 of 30 and 20 of 20. The new survivor 5 holds at 0 a term of the
unpacker window's ``offer_position_next`` for read position 57 from a base
of 48 to 57, which only a header skip cycle forms, and the step after a
skip reads no offered flags. An instrumented run of the whole bench saw the
term never fire (``pdec:mutants:all``).

The layout of commit 918aed9 (``make grt THREADS=8``) went on to global
route, for the tree and routing figures:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
   * - placement
     - -83.19
     - -15.12
     - n/a
   * - clock tree stage
     - -112.59
     - -8.96
     - +14.42
   * - global route (no overflow)
     - -125.52
     - -13.59
     - -31.21

Its tree spread 58.8 ps at SS (436.3 to 495.0 ps), latest behind the
ingress skid entries' split gate parts. The tree stage's worst path
launches from the second stream FIFO's ``head_valid`` at 487.9 ps and is
captured in the index decoder at about 424 ps, with 27.3 ps of common path
credit (OpenSTA on the tree database), so the design review's G6 costs
about 37 ps there on top of the placement's shortfall.

The layout of commit 347754c (``make grt THREADS=8``, merged at commit
0a99908) placed at -68.87 ps and TNS -10.94 ns, as at 4 threads. Its tree
spread 62.8 ps at SS (435.3 to 498.1 ps), and the tree stage ended at
-150.58 ps and TNS -11.99 ns with hold at +12.53 ps. It was stopped in
global route, because the decoders' change below replaced its RTL.

Hybrid decoders
---------------

With the unpacker's late inputs behind one compare, the hybrid decoders'
fill compares behind the same word on offer set the placement. Commit
2bbfe0c gives them the unpacker's form. The plain byte window gives a
signed held fill from registers, the offer and both done flags, and
selects between the two byte counts by the offer. Each decoder decides
every step from the held word and with the word on offer, each room test of
the offered view compares the offered byte count with a threshold from
registers, and the offer selects only the small decision (case, group
size, byte count, phase, end and code) ahead of the 32-bit counts. A short
bit-packed run's count borrows one group of eight from its front bits
instead of a 32-bit subtract.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 347754c
     - commit 2bbfe0c
   * - level decoder alone (um2, unit worst ps)
     - 665.1, +72.0
     - 798.2, +82.0
   * - index decoder alone (um2, unit worst ps)
     - 606.5, +55.2
     - 676.7, +77.3
   * - synthesized cells (um2 without scan flops)
     - 16,700.2
     - 17,096.3
   * - floorplan utilisation
     - 56.1%
     - 56.9%
   * - placement WNS (``make place``, 4 threads)
     - -68.87 ps
     - -55.63 ps
   * - placement TNS
     - -10.94 ns
     - -5.21 ns
   * - endpoints under 0
     - 539
     - 368

At commit 2bbfe0c the decoders have +230 to +273 ps from the FIFO head's
valid and +27 to +48 ps from its data at placement. The worst paths run
from a decoder's own read position through the byte shift and the run
header decode into ``run_left`` (index decoder -55.6 ps, definition
decoder -49.4 ps). Every bench case gives the case lines and cycle counts
of commit 8294b5b, coverage reads 97.41% of lines and 97.20% of branches,
and mutants stay at 25 of 30 with the same survivors. Lane counts other
than three and the model tests were not run on it, and no stage past
placement.

Open
----

* No layout of the present RTL is routed. Its placement, -55.63 ps and
  TNS -5.21 ns at commit 2bbfe0c, is 20 ps behind the tenth build's.
* The decoders' own front path (read position, byte shift, run header
  decode, ``run_left``) limits placement now. Staging the front's header
  flags or run count, as the unpacker's flag register does, was not tried.
* The clock trees of the last three placements spread 42.9 to 62.8 ps at
  SS, and their tree stages lost 29 to 82 ps against placement.
* The utilisation is 56.9%, 1.9 points above the floorplan band.
* Mutants: 25 of 30 (``pdec:mutants:all``).
