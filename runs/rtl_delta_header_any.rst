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

Synthesis
---------

``make place THREADS=8`` at commit 292bda3 synthesized 139,722 cells and
17,345.5 um2 (18,834.3 um2 with scan flops), against 16,431.3 and 17,910.4
um2 at commit b3b94c0. With 8,192.8 um2 of macros the core would be at
about 57.5%, against the floorplan band of 53 +/- 2%. That run was stopped
during placement.
