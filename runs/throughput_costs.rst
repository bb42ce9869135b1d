Throughput costs outside the ideal, and page buffer halves after the status word
================================================================================

The plan's throughput ideal counts input beats, value and meta words, level
pairs over ``LANES`` and run headers. We measured what it leaves out on page
streams made for the purpose, at three and six lanes, and how long a page
buffer half stays in use after its page status word. The figures up to the
last section are of the RTL and testbench of commit 3f69384, which this
record does not change. On that RTL a delta block header took a cycle of its
own, and the decoders ran through the rest of a discarded or failed page.
Later changes to the RTL ended both, and the last section gives the figures
again on commit d897f81.

How the streams were run
------------------------

``runs/throughput_streams.py`` writes each stream as a case folder with the
reference model's expected outputs and its ideal at both lane counts. The
testbench plays one folder with ``+test=stream``, with both outputs always
ready, and prints the cycles from the first offered beat to the last output
transfer. The figure is the ideal over those cycles. The bench does not
override parameters, so the six-lane build takes a copy of ``rtl/pdec.sv``
with the default of ``LANES`` changed, which is not committed.

::

   python3 runs/throughput_streams.py --folder build/throughput/streams
   sed 's/parameter int LANES = 3/parameter int LANES = 6/' rtl/pdec.sv > build/throughput/lanes6/pdec.sv
   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
     --top-module pdec_tb --Mdir build/throughput/obj_lanes3 -o pdec_tb_lanes3 --build-jobs 3 \
     BENCH_FILES RTL_FILES flow/checks/fakeram_models.v flow/checks/icg_model.v rtl/models/fakeregfile_64x64.v
   build/throughput/obj_lanes3/pdec_tb_lanes3 +test=stream +stream=NAME +case_root=build/throughput/streams/

``BENCH_FILES`` and ``RTL_FILES`` are the bench and design files of
``design.json`` in their order, with the copy in place of ``rtl/pdec.sv`` for
six lanes. Every run below ended in ``BENCH PASS``, so its outputs matched
the model word for word. Verilator was 5.046.

Figures
-------

Flat columns are required INT32 unless the row says otherwise. A full page
holds 1,998 INT32 values, a body just under 8 KB in 251 beats.

.. list-table::
   :header-rows: 1
   :widths: 18 40 10 16 16

   * - Stream
     - Content
     - Beats
     - LANES 3, ideal / cycles
     - LANES 6, ideal / cycles
   * - ``full_pages``
     - one chunk of 32 full pages
     - 8,034
     - 21,314 / 21,655 (98.43%)
     - 10,658 / 10,999 (96.90%)
   * - ``full_short``
     - one chunk of 32 full pages, each followed by a page of 6 values
     - 8,098
     - 21,378 / 29,254 (73.08%)
     - 10,722 / 18,876 (56.80%)
   * - ``full_chunks``
     - 32 chunks of one full page
     - 8,096
     - 21,376 / 22,337 (95.70%)
     - 10,720 / 11,681 (91.77%)
   * - ``pages_16``
     - one chunk of 256 pages of 16 values
     - 770
     - 1,368 / 4,388 (31.18%)
     - 770 / 4,385 (17.56%)
   * - ``pages_64``
     - one chunk of 128 pages of 64 values
     - 1,154
     - 2,733 / 3,117 (87.68%)
     - 1,368 / 2,217 (61.71%)
   * - ``pages_256``
     - one chunk of 64 pages of 256 values
     - 2,114
     - 5,464 / 5,693 (95.98%)
     - 2,733 / 2,941 (92.93%)
   * - ``chunks_16``
     - 128 chunks of one page of 16 values
     - 640
     - 939 / 3,863 (24.31%)
     - 640 / 3,479 (18.40%)
   * - ``chunks_64``
     - 128 chunks of one page of 64 values
     - 1,408
     - 2,987 / 5,911 (50.53%)
     - 1,622 / 4,503 (36.02%)
   * - ``nested_1``
     - INT64 in one list level, list and leaf nullable, 30% null lists, 30%
       empty lists, 30% null leaves, lists of 1 to 4, 16 v1 pages of 1,500
       to 1,527 pairs
     - 3,266
     - 8,005 / 8,317 (96.25%)
     - 4,376 / 5,289 (82.74%)
   * - ``nested_2``
     - the same with two list levels
     - 2,885
     - 8,011 / 8,372 (95.69%)
     - 5,380 / 6,168 (87.22%)
   * - ``nested_4``
     - the same with four list levels
     - 2,543
     - 8,056 / 8,742 (92.15%)
     - 6,903 / 7,463 (92.50%)
   * - ``lists_1``
     - records of one required list of exactly one INT64, pages of up to
       8 KB
     - 2,018
     - 2,669 / 2,983 (89.47%)
     - 2,018 / 2,961 (68.15%)
   * - ``lists_3``
     - the same with three values a list
     - 2,302
     - 3,002 / 3,336 (89.99%)
     - 2,302 / 2,684 (85.77%)
   * - ``lists_8``
     - the same with eight values a list
     - 2,455
     - 3,202 / 3,524 (90.86%)
     - 2,455 / 2,825 (86.90%)
   * - ``delta_128``
     - 16,000 INT32 values in delta pages, blocks of 128 values in four
       miniblocks
     - 720
     - 5,336 / 5,917 (90.18%)
     - 2,669 / 3,417 (78.11%)
   * - ``delta_512``
     - the same with blocks of 512 values
     - 711
     - 5,336 / 5,702 (93.58%)
     - 2,669 / 3,078 (86.71%)
   * - ``mixed_1``
     - 16 chunks of generated records (below), no delta chunk
     - 9,744
     - 34,988 / 36,078 (96.98%)
     - 20,801 / 23,504 (88.50%)
   * - ``mixed_2``
     - the same from another seed, two delta chunks
     - 10,744
     - 37,148 / 38,495 (96.50%)
     - 22,095 / 24,829 (88.99%)
   * - ``mixed_3``
     - the same from a third seed, three delta chunks
     - 10,252
     - 36,318 / 37,476 (96.91%)
     - 22,158 / 24,596 (90.09%)
   * - ``test=workload``
     - the bench's own workload case, run with ``+test=workload``
     - 13,229
     - 34,761 / 36,317 (95.72%)
     - 21,258 / 23,315 (91.18%)

Each mixed chunk draws a physical type, zero to four list levels with
random nullability, PLAIN, RLE_DICTIONARY or (for INT32 and INT64)
DELTA_BINARY_PACKED values, and v1 or v2 pages, with 10% null lists, empty
lists and null leaves. It has two to four pages aimed at 1,500 to 2,500
pairs, cut where the body would pass 8 KB, and ends in a partial page of 10
to 70% of one. The three streams hold 68 to 70 data pages of 218 to 2,507
pairs. The workload run at six lanes prints a throughput against the
three-lane ideal of its case folder; the table gives the model's six-lane
ideal instead.

What the figures show
---------------------

* A page is decoded only after its last beat, because the reader starts a
  half only once the ingress has marked it full. A stream therefore pays its
  first page's input time once (most of the 341 cycles over the ideal of
  ``full_pages``).
* A full page behind a short page waits for the half of the full page before
  it, which frees only when that page's streams have been read, near the end
  of its decoding. The pipeline then idles for most of the new page's 251
  beats: 237 cycles a pair at three lanes and 246 at six.
* Every data page takes at least about 17 cycles (17.1 cycles a page for
  ``pages_16`` at both lane counts, 17.3 for ``pages_64`` at six lanes).
  Above that floor a page costs about 3 cycles more than its ideal
  (``pages_256``).
* A chunk costs about 20 cycles beyond its two configuration beats: the
  extra cycles over the ideal of ``full_chunks`` against ``full_pages``, and
  of ``chunks_64`` against ``pages_64`` at three lanes, divided by the extra
  chunks, are 20.0 cycles each. At six lanes ``chunks_64`` gives 16.0.
* Nesting costs little at three lanes with one or two list levels, and about
  8 points with four. At six lanes one and two levels fall to 83 and 87%.
* Delta pages run 11 cycles a miniblock of 32 values at three lanes and 6 at
  six, 5,500 and 3,000 cycles for these 16,000 values. Blocks of 512 hold
  four miniblocks of 128 values, which take 43 cycles at three lanes and 22
  at six, so the two streams differ in their miniblocks as well as in their
  94 extra block headers. The groups of lanes alone account for 126 cycles
  of the 215 between the two streams at three lanes and 251 of the 339 at
  six, which leaves about one cycle a header. (An earlier version of this
  record put the whole difference on the headers, 2.3 and 3.6 cycles each.)
* Pages that need a value word and an offset word for the same pairs run no
  faster at six lanes than at three when every list holds one value (2,961
  against 2,983 cycles), although their six-lane ideal is the input's 2,018
  beats.

Page buffer halves after the status word
----------------------------------------

``runs/half_release_probe.sv`` is a top that instantiates the testbench
unchanged and prints, for every page, the edge of its status word on the
meta output and the edge at which the page reader releases its half
(``half_release``). Pages take the halves in turn, so page k is the
(k / 2)th release of half k mod 2. It was built as above with
``--top-module half_release_probe`` and the probe file first, and played the
three ``release_*`` streams of the generator and every bench case with
``+test=stream``.

The reader releases a half when the last word of each of the page's streams
has been fetched, and it fetches a stream only as its prefetch FIFO has room
(five words for values, one for each level stream). So a half is in use until
the consumers have taken the page's streams to within a few words of their
ends. For an OK page whose streams end with the last item that it uses, the
last fetch precedes the decode of that item, which precedes the status word.
A page refused on its header is released as its command is pushed. The
assembler, however, sends a DISCARDED status as soon as it takes the page's
command, and a failing pair's status as soon as the pair is judged, while the
value unpacker and the hybrid decoders go on to the ends of their streams.
A dictionary page's entries are written one 64-bit word a cycle, so 512
INT32 or 256 INT64 entries take 256 cycles, and the byte window then drops
every word left in a stream at one a cycle.

.. list-table::
   :header-rows: 1
   :widths: 58 14 28

   * - Page
     - Status
     - Release after the status word (cycles)
   * - OK dictionary page of 512 INT32 or 256 INT64 entries
     - OK
     - -39
   * - the pages of 1,500 and 900 indices behind them
     - OK
     - -64
   * - every page of the workload, nesting, delta, v2, config and virus
       cases
     - all
     - -6 at the latest
   * - page refused on its header (unsupported value encoding)
     - UNSUPPORTED
     - -7
   * - discarded dictionary page of 512 INT32 entries
     - DISCARDED
     - 232 (253 after the page before it was released)
   * - the same behind a discarded full page
     - DISCARDED
     - 828, of which 247 after that page's release
   * - discarded full page
     - DISCARDED
     - 670
   * - discarded dictionary page of 512 entries in an 8 KB body
     - DISCARDED
     - 871, of which 460 after the page before it
   * - OK dictionary page of 2 entries in an 8 KB body
     - OK
     - 238
   * - OK dictionary page of 512 entries in an 8 KB body
     - OK
     - 174
   * - OK data page of one INT32 value and 8 KB of further value bytes
     - OK
     - 238, 237
   * - page whose empty value stream fails pair 0 while its definition
       levels run on for 2,000 or 30,000 pairs
     - VALUES
     - -16
   * - dictionary case: OK pages of 1,500 null pairs with one index run for
       each pair, and the plain page behind each
     - OK
     - 1,293, and 1,319 to 1,351
   * - dictionary queue case: the same with 300 pairs, and the all-null
       plain pages behind them, whose values no pair uses
     - OK
     - 109, and 140 to 198
   * - errors case: a page failing with LEVELS, and the discarded page
       behind it
     - LEVELS, DISCARDED
     - 250, 256

The interface therefore bounds only the discarded dictionary page that holds
its entries alone (256 cycles of writes, less the prefetch, plus the start,
measured at 232 to 253 cycles, stated as 260), and gives the rates at which
everything else is read after the status word.

Coverage of the OFFSET branches
-------------------------------

``signoff run signoff/pdec.toml --only coverage --out build/signoff/coverage``
on the same commit passed with 97.45% of lines and 97.00% of branches. The
configuration holds no ``[[coverage.exclude]]``, and the uncovered list names
the assembler's OFFSET checks among the rest::

   rtl/pdec_record_assembler.sv:343  if  ... && offset_full[k-1])
   rtl/pdec_record_assembler.sv:346  if  if ((held_def[0] >= leaf_elem) && offset_full[k-1])
   rtl/pdec_record_assembler.sv:379  if  else if (slow && (i == 0) && settled && offset_bad)

Not checked
-----------

* Four and five lanes were not run.
* The six-lane figures come from a build with the changed default, which
  sign-off never builds.
* The 260-cycle bound was measured on INT32 dictionaries behind pages of
  INT32 values. Behind a page of slow delta values the load starts only
  when that page's last words have been decoded, which the bound's second
  clause covers but which no run measured.
* The probe reads an internal signal of the page reader, so it follows that
  module's port name.

Re-measured on commit d897f81
-----------------------------

Three changes to the RTL since commit 3f69384 move these figures:

* the level, index and value decoders stop on a page once the record
  assembler has finished it, and their byte windows drop the rest of its
  words (e01f6d0)
* the page reader discards a page of a chunk already in error without
  reading it, and frees its half at once (2206354)
* a delta block header is taken while the block before it closes, so a
  header of at most 16 bytes that starts within eight bytes of the closing
  group's end no longer takes a cycle of its own (78a421f, merged as
  d897f81)

We built the bench and the probe again from commit d897f81 at three and six
lanes with the commands above (``--build-jobs 2``), played every stream of
the generator and every bench case, and ran the sign-off bench::

   signoff run signoff/pdec.toml --only design,bench -j 4 --out build/signoff/bench

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        15 of 15 items passed, 50 s
   figures: bench_cycles=36200 bench_throughput_pct=96.02

Every stream and case ended in ``BENCH PASS``. The generator writes the same
case folders, byte for byte, with the model of commit 3f69384 as with that
of d897f81, so the streams are those of the figures above. The generator now
also writes ``release_late`` and ``release_levels`` (below), and the probe
also prints the edge of each page's last input beat. A build of commit
2cedc1e, which holds the first two changes but not the third, gave the cycle
counts of 3f69384 on every stream that changed below, so every throughput
change comes from the block headers.

Throughput
~~~~~~~~~~

Only the two delta streams, two mixed streams and the workload changed.
Every other stream of the first table took exactly as many cycles as on
3f69384, at both lane counts.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Stream
     - LANES 3, 3f69384
     - LANES 3, d897f81
     - LANES 6, 3f69384
     - LANES 6, d897f81
   * - ``delta_128``
     - 5,917 (90.18%)
     - 5,790 (92.16%)
     - 3,417 (78.11%)
     - 3,290 (81.12%)
   * - ``delta_512``
     - 5,702 (93.58%)
     - 5,669 (94.13%)
     - 3,078 (86.71%)
     - 3,045 (87.65%)
   * - ``mixed_2``
     - 38,495 (96.50%)
     - 38,492 (96.51%)
     - 24,829 (88.99%)
     - 24,815 (89.04%)
   * - ``mixed_3``
     - 37,476 (96.91%)
     - 37,477 (96.91%)
     - 24,596 (90.09%)
     - 24,586 (90.12%)
   * - ``test=workload``
     - 36,317 (95.72%)
     - 36,200 (96.02%)
     - 23,315 (91.18%)
     - 23,244 (91.46%)

The ideals are those of the first table. Counting groups of lanes, none of
which straddles a miniblock, the three pages of 5,419, 5,419 and 5,162
values need 5,503 cycles in miniblocks of 32 and 5,377 in miniblocks of 128
at three lanes, and 3,003 and 2,752 at six. The streams now take 287 to 293
cycles more than that at both lane counts and both block sizes, which is the
first page's input and the three page starts. The 94 extra headers of the
blocks of 128 therefore cost nothing. On 3f69384 the excess was 414 cycles
with blocks of 128 and 325 with blocks of 512 (414 and 326 at six), about
one cycle a header.

The bench case ``delta_pace`` (eight pages of 8,000 INT32 values in
miniblocks of 32) takes 22,182 cycles at three lanes against its limit of
22,242.

Page buffer halves
~~~~~~~~~~~~~~~~~~

When a page's status is decided before its streams end, the rest of its
streams is now dropped, that of the value stream at one 32-byte word a cycle
and that of a level stream at about one word in five cycles. The slower rate
probably comes from the one-word prefetch FIFO of a level stream, which we
did not trace. A DISCARDED page that the page reader checks after the chunk
has gone into error is never read. One that it had already passed to the
decoders is read and dropped after the page in front of it, so its half can
stay in use for most of two pages' words after its status word.

Of the earlier streams and cases only the errors case has such pages, and
they are short. ``release_late`` has five chunks of optional INT32 that each
open with a full OK page. In four of them a page follows whose 3,000 null
pairs run out of definition levels (LEVELS) more than 500 cycles after its
last beat, and whose 7 KB of values no pair reads. Behind it stand, one to a
chunk, a full page, a dictionary page of 512 entries, the same in an 8 KB
body, and the largest legal page (260 beats, a 128-byte header and an
8,192-byte body), and the first three of these chunks end in a further full
page. In the remaining chunk, the fourth, the failing page has an empty
level stream, which fails at pair 0 ahead of 8 KB of values, and a full page
follows it. The pages behind a failing page are DISCARDED. A sixth chunk of
two OK pages keeps the case running until the largest page's half is free.
At three lanes, the chunk of the largest page reads::

   PROBE page 16 half 0 code 4 status 10392 release 10600 after 208
   PROBE page 17 half 1 code 11 status 10394 release 10857 after 463

``release_levels`` has pages whose status is decided with most of a stream
unread. In one the empty value stream fails pair 0 (VALUES) while bit-packed
definition levels fill the whole body of the largest legal page, and in
another the same holds for the repetition levels of a list column in a body
of 8 KB. An OK page of six null pairs carries 8 KB of dictionary indices
that no pair reads, and a delta page of 7.5 KB runs out of definition levels
at pair 1 (LEVELS). One chunk puts the page of definition levels behind a
page that fails late, as in ``release_late``.

The table gives the edge of the release less the edge of the status word at
three lanes. Where the page before the one named was released later than the
status word, the cycles after that release are given in parentheses. The
3f69384 column of the two new streams comes from the probe built on that
commit, which also gave again every 3f69384 figure of the earlier table that
it was run on (the other ``release_*`` streams and the bench cases).

.. list-table::
   :header-rows: 1
   :widths: 52 14 17 17

   * - Page
     - Status
     - 3f69384
     - d897f81
   * - OK dictionary page of 512 INT32 or 256 INT64 entries, and the index
       pages behind them
     - OK
     - -39, -64
     - -39, -64
   * - every page of the workload, nesting, delta, v2, config and virus
       cases
     - all
     - -6 at the latest
     - -6 at the latest
   * - every page of the ``delta_pace``, ``failed_pace``,
       ``discarded_pace`` and ``header_fields`` cases
     - all
     - not run
     - -5 at the latest
   * - page refused on its header (unsupported value encoding)
     - UNSUPPORTED
     - -7
     - -7
   * - discarded dictionary page of 512 INT32 entries
     - DISCARDED
     - 232
     - -5
   * - discarded full page
     - DISCARDED
     - 670
     - -5
   * - the same dictionary page behind a discarded full page
     - DISCARDED
     - 828
     - -5
   * - discarded dictionary page of 512 entries in an 8 KB body
     - DISCARDED
     - 871
     - -5
   * - OK dictionary page of 2 or 512 entries in an 8 KB body
     - OK
     - 238, 174
     - 238, 174
   * - OK data page of one INT32 value and 8 KB of further value bytes
     - OK
     - 238, 237
     - 238, 237
   * - page whose empty value stream fails pair 0 while its definition
       levels run on for 2,000 or 30,000 pairs
     - VALUES
     - -16
     - -16
   * - dictionary case: OK pages of 1,500 null pairs with one index run for
       each pair, and the plain page behind each
     - OK
     - 1,293, and 1,319 to 1,351
     - 41, and 36 to 38
   * - dictionary queue case: the same with 300 pairs, and the all-null
       plain pages behind them
     - OK
     - 109, and 140 to 198
     - 4, and 0 or 1
   * - errors case: a page failing with LEVELS, and the discarded page
       behind it
     - LEVELS, DISCARDED
     - 250, 256
     - 94, 96
   * - ``release_late``: page failing with LEVELS after 3,000 null pairs
     - LEVELS
     - 553
     - 208
   * - full page behind it
     - DISCARDED
     - 1,219
     - 457 (251)
   * - dictionary page of 512 entries behind it
     - DISCARDED
     - 797
     - 269 (65)
   * - the same in an 8 KB body
     - DISCARDED
     - 1,010
     - 461 (257)
   * - largest legal page behind it
     - DISCARDED
     - 1,235
     - 463 (257)
   * - page failing at pair 0 ahead of 8 KB of values
     - LEVELS
     - 636
     - 239
   * - the full page that ends each of the first four chunks, whose last
       beat comes after the failing page's status word
     - DISCARDED
     - 662 to 1,071
     - -5
   * - ``release_levels``: page failing at pair 0 with 8 KB of definition
       levels left
     - VALUES
     - 10,661
     - 1,246
   * - the same with 8 KB of repetition levels
     - VALUES
     - 10,661
     - 1,246
   * - OK page of six null pairs and 8 KB of unread dictionary indices
     - OK
     - 238
     - 238
   * - delta page of 7.5 KB failing at pair 1
     - LEVELS
     - 308
     - 222
   * - page failing with LEVELS after 3,000 null pairs, with the page of
       definition levels behind it
     - LEVELS
     - 553
     - 260
   * - that page of definition levels
     - DISCARDED
     - 10,664
     - 1,245 (987)

Over every run at both lane counts, each half was free at most 1,246 cycles
(1,262 at six lanes) after the later of its page's status word and the
release of the page before. Those are the pages of 8 KB of level bytes.
Where the rest of a page lay in its value stream, the figure was at most 260
cycles, or 257 without a level stream of the next page being dropped at the
same time. At six lanes every positive figure of the table is within 16
cycles of the three-lane one. Every DISCARDED page whose last beat the block
took after the status word of the page that failed (16 at each lane count)
freed its half 5 cycles before its own status word. Pages taken earlier were
either read and dropped or discarded unread, depending on when the page
reader checked them.

The interface now bounds every page: its half is free at most 1,300 cycles
after its status word, or after the half of the page before it is free,
whichever is later. That leaves 54 cycles over the worst page at three lanes
and 38 at six.

Not checked on d897f81
~~~~~~~~~~~~~~~~~~~~~~

* Four and five lanes were not run, and the six-lane builds again took a
  copy of ``rtl/pdec.sv`` with the changed default.
* No run put a failed or discarded page behind a delta page or a page of
  dictionary indices, whose decoding is slower than its input.
* That a DISCARDED page taken in after the failing page's status word is
  never read rests on the 16 such pages of these runs and on reading the
  RTL (the page reader takes the chunk error from the assembler no later
  than the failing page's command_done), not on a proof.
* The rate of about five cycles a word for a level stream was measured, not
  traced to its cause. No run had a page with both level streams long.
* The 1,300-cycle bound rests on the worst pages that we could build, not on
  a proof.
* Synthesis and timing of the changed RTL are not part of this record.
