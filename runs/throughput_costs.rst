Throughput costs outside the ideal, and page buffer halves after the status word
================================================================================

The plan's throughput ideal counts input beats, value and meta words, level
pairs over ``LANES`` and run headers. We measured what it leaves out on page
streams made for the purpose, at three and six lanes, and how long a page
buffer half stays in use after its page status word. Every figure here is
of the RTL and testbench of commit 3f69384, which this record does not
change. On that RTL a delta block header costs about two cycles, and the
decoders run through the rest of a discarded or failed page, so the figures
for delta pages and for discarded and failed pages hold for that RTL only.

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
  six, 5,500 and 3,000 cycles for these 16,000 values. The two block sizes
  differ by 94 block headers, which cost 215 cycles at three lanes and 339
  at six, about 2.3 and 3.6 cycles a header.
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
     - -39, -64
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
