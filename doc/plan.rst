PDEC plan
=========

PDEC is the page decoder of one slice of the data-lake scan accelerator. The
chip has sixteen slices, and each one sits behind a single LPDDR5X-8533 x32
channel. The block runs on that channel's clock, so its 34.1 GB/s arrive as
32 bytes a cycle at 1.067 GHz (937 ps). Pages of up to 8 KB come in already
decompressed in the Apache Parquet layout (data pages v1 and v2 and
dictionary pages), and the block returns the column in the Apache Arrow
layout: packed values, validity bitmaps and 32-bit list offsets for up to
four levels of nesting. The ports, packet formats, status words and ordering
rules are given in the interface document. This plan covers how the block is
built.

The block is flat, in the ASAP7 PDK, with one clock (``clk``), one reset
(``rst_n``) and two modes. Mode ``func`` runs ``clk`` at 937 ps with
``scan_en`` at 0, and mode ``shift`` runs it at 10 ns with ``scan_en`` at 1.
The top module and the sign-off level are both ``pdec``. The power-virus ECO
is signed off as a second level, ``pdec_eco``, on the frozen ``pdec``
database. The starting estimate was about 50,000 placed cells and ten SRAM
macros. The first full synthesis gave more than twice as many cells, so we
chose three lanes and nine macros, and the synthesized netlist sets the
outline, as described under floorplan.

Lanes
-----

The number of value lanes, ``LANES`` on ``pdec``, sets the size. Each lane
decodes one value a cycle and owns one dictionary copy. Four lanes of 64-bit
values would make 32 bytes a cycle, so that plain INT64 and DOUBLE pages keep
pace with the input. The RTL works for 3 to 6 lanes, and the value was fixed
once, after the first full synthesis had reported area.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - LANES
     - 3
     - 4
     - 5
     - 6
   * - macros
     - 9
     - 10
     - 11
     - 12
   * - plain 64-bit rate, % of input
     - 75
     - 100
     - 100
     - 100
   * - delta rate in miniblocks of 32 values, % of lane rate
     - 97
     - 100
     - 91
     - 89

The delta rate drops when ``LANES`` does not divide 32, because a group of
lanes never straddles a 32-value miniblock, so the last group of each
miniblock is partial (11 cycles for 32 values at 3 lanes, seven at 5 and
six at 6). A block's header is passed in the cycle of the block's first
group. The closing group of the block before it takes the header's length
and first width from where the group ends, and notes whether the whole
header is in the window or the word on offer. In the next cycle the byte
window skips the header by that registered length, and the first group
reads its values from behind the header. The unpacker's front and raw
group register hold the longest header (a ten-byte ``min_delta`` and 16
widths) with two 64-bit values behind it, which covers the partial group
of a 32-value miniblock at three, five and six lanes (42 bytes at three
lanes). The front also reaches the first width of a header that starts
behind a closing group of 64-bit values, which makes it 51 bytes at five
lanes and 59 at six. The window holds three stored words and sees the
word on offer. It drops its oldest word in the cycle after the read
position has passed it. Where a group takes at most a word (three lanes,
and 32-bit values at up to six), a closing group therefore starts at most 55
bytes into the stored words, and the group with the longest header behind
it ends at most 51 bytes further on, inside the 128 bytes in view. A
header is then read in a cycle of its own only when its bytes have not yet
arrived, as in a chunk bound by its input, such as 64-bit values at six
lanes.

We measured the delta rate at three and six lanes on the RTL of commit
d897f81, with 16,000 INT32 values in blocks of 128 (miniblocks of 32) and
of 512 (miniblocks of 128). Apart from 287 to 293 cycles for the first
page's input and the three page starts, each stream takes the cycles of its
groups of lanes and nothing for its block headers, which gives the 97% and
89% of the table. On commit 3f69384 each header took one more cycle.

We chose ``LANES = 3``. The first full synthesis gave more than twice the
estimated cell count at both three and four lanes (the lane record gives the
figures), and three comes nearest to the estimate. The cost is that plain
64-bit pages are bound by the lanes at 24 bytes a cycle, and delta pages run
at 97% of the lane rate. The throughput figure counts level pairs over
``LANES``, so it measures the block against its own lane rate.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Part
     - Modules
     - Job
   * - page ingress
     - ``pdec_ingress``, ``pdec_header_parser``, ``pdec_config``
     - accepts beats into the free half, decodes configuration packets,
       parses each header while its body arrives
   * - page buffer
     - ``pdec_page_buffer``, ``pdec_sram_256x128`` (x4)
     - two halves of 8 KB, one filling while the other drains, each with a
       128-byte head store in flops
   * - page reader
     - ``pdec_page_reader``, ``pdec_stream_fifo``
     - reads the draining half one 256-bit word a cycle for three streams
       (repetition levels, definition levels, values), each with its own
       byte pointer and prefetch FIFO
   * - level decoders
     - ``pdec_rle_decoder`` (x3), ``pdec_byte_window``,
       ``pdec_level_queue``, ``pdec_level_fifo`` (x2),
       ``pdec_regfile_64x64`` (x2)
     - hybrid RLE and bit-packed runs for repetition levels, definition
       levels and dictionary indices, up to ``LANES`` items and one run
       header a cycle; the levels are queued ahead of the assembler
   * - value decoders
     - ``pdec_value_unpacker``, ``pdec_delta_decoder``,
       ``pdec_value_lane`` (x ``LANES``), ``pdec_sram_256x64`` (one a lane)
     - plain values, dictionary look-up, delta binary packed, one value a
       lane a cycle
   * - record assembler
     - ``pdec_record_assembler``, ``pdec_value_queue``
     - takes ``LANES`` level pairs a cycle, places values and nulls, makes
       validity bits and offsets
   * - output packer
     - ``pdec_value_packer``, ``pdec_meta_packer``
     - packs value slots into 256-bit words and bitmaps, offsets and status
       into 128-bit words
   * - infrastructure
     - ``pdec_reset_sync``, ``pdec_clock_gate``
     - reset synchroniser and clock gate wrappers

Every unit runs on ``clk`` with a synchronous, active-high ``reset``. Units
talk over valid and ready handshakes in which valid never depends on the
same channel's ready. Only control state and valid bits are reset. Wide data
registers inside the pipeline are not, because the valid bits that guard
them are.

Ingress and header parsing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``pdec_ingress`` puts a skid buffer on the input and gives each page the
next page buffer half in strict alternation. Beats 0 to 3 go to the half's
head store and beat k to SRAM word k - 4, so a body of 8,192 bytes fits
beside a header of up to 128 bytes. With each page the ingress captures its
length, a length error flag, the current descriptor and the chunk-open flag
from ``pdec_config``. The half stays full until the reader releases it, and
``s_axis_tready`` is low while the next half is not free.

A configuration packet takes no half. It updates ``pdec_config`` at once, so
the pages behind it are captured with the new descriptor, and it waits in a
queue of two in the ingress, tagged with the number of pages started before
it. The reader takes it when it has set up exactly that many pages, which
keeps it in stream order. Giving configuration packets a half of their own
would hold the input for a whole page at every chunk boundary, because the
packet would keep one half while it waits for the pipeline to drain and the
previous page the other. Only a third configuration packet between two pages
stops the input.

``pdec_header_parser`` reads each head store in turn as soon as it holds four
beats or the whole packet. It decodes one Thrift element a cycle and hands
the reader the fields that it needs, or a HEADER error.

Page reader
~~~~~~~~~~~

The reader takes the halves in order. It checks a page's length, type and
encodings, computes the three stream ranges (reading a v1 page's length
prefixes through its own read port), and sends each stream as a byte stream.
A stream word carries up to 32 valid bytes, a last flag and the page's
parameters (item count, bit width or slot width, and for the value stream
its mode: plain, dictionary page, index or delta). Every data page sends
exactly one stream, possibly empty, on each of the three. A dictionary page
sends only a value stream, and an error page or configuration packet sends
none.

The three streams share the read port by round robin, with priority to the
emptiest prefetch FIFO, and share one 32-byte aligner. The levels of a v1
page lie ahead of its values, and level bytes are a few percent of a page,
so plain 64-bit values still get the full port.

For every packet the reader pushes a command to the assembler through a FIFO
of depth 4 (data page, dictionary page, error page, chunk start, chunk end).
A configuration packet, and the first write of a dictionary page, wait until
no earlier command is outstanding, that is until every earlier page has
passed the assembler. The reader releases a half once all of its streams are
fetched.

Level and index decoding
~~~~~~~~~~~~~~~~~~~~~~~~

The three ``pdec_rle_decoder`` instances each start at most one run a cycle
and give up to ``LANES`` items a cycle from a bit-packed group or a long run.
A stream of runs shorter than ``LANES`` therefore runs at one run a cycle.
The repetition and definition decoders stop after ``num_values`` levels, or
end with LEVELS when their bytes run out first. ``pdec_level_queue`` keeps
16 levels of 4 bits in each 64-bit entry of its two register files and
presents up to ``LANES`` levels of each kind to the assembler from registers.
When a page ends early, the assembler tells the queue to drop the rest of
that page. Every decoder also counts the pages that the assembler has
finished, and a page that the assembler has already finished ends with the
decoder's next group, so that a failed page is not decoded to its
``num_values``. The page reader discards every page of a chunk that is
already in error without handing it to the decoders.

Byte windows
~~~~~~~~~~~~

Each hybrid decoder and the value unpacker read their stream through a
``pdec_byte_window``. It stores one word of the page (two in the unpacker),
looks at the word on offer once its slots are full, and shows the decoder a
front of the next bytes and their count (``fill``). The decoder answers every
cycle with a one-hot byte count, which must stay one-hot while the window is
active. The decoder may also give a skip, a byte count from its own
registers that the window adds to the position base ahead of the count (the
unpacker passes a delta block header this way). Each candidate read position
is formed from registers, so the late count only selects. Slot 0 is dropped
as soon as the read position has passed it, which keeps the position below
32 bytes plus the largest skip and count. The
window may use bytes of the word on offer before taking it, so a presented
word must stay stable until it is accepted. The front shows the word on
offer behind the stored words whether or not it is offered, so that the
stream's valid stays off the byte shift, and a decoder reads front bytes
only where the fill counts them.

The front is the stored words and the word on offer shifted by the
registered read position. In the value unpacker that shift lay inside the
loop from the read position through the byte-count decode back to the read
position, which set the routed design's worst paths. The count depends on
the front only through bit 7 of its first ten bytes (the varint continuation
bits) and on the fill, so the unpacker's window (``STAGED_FLAGS``) gives
those flags and the fill from registers:

* bit 7 of each stored byte of the next cycle is shifted a cycle early, by
  the read position less the count still being decided,
* the count's multiple of four selects 45 of these flags (at three lanes)
  into a register at the end of the cycle, and the next cycle takes the
  rest of the count out of it with a 4:1 mux,
* flags of the word on offer are selected in their own cycle by a registered
  one-hot read position (23 to 57 at three lanes), because that word may
  arrive in the same cycle,
* the fill is registered with the same candidates as the read position, and
  only the offered word's byte count is added late,
* the data front keeps the byte shift, driven by a copy of the read position.

The choice between the held words and the word on offer is made last. The
window gives the fill, flags and page end twice, without and with the word
on offer, and the unpacker decides its step once for each. The window takes
both byte counts and selects the next read position, the slot flag and the
stored fill by ``offer`` (the window is reading the word on offer) after each
count has chosen among its candidates. The unpacker selects the rest of the
step by ``offer`` in the same way. The valid of the page reader's FIFO head
then meets only that last mux on its way to the read position. The held
fill is signed, and negative once the read position has passed the held
words into the word on offer. Each room test of the unpacker's offered view
takes the held fill from its threshold ahead, so the offered byte count
meets a single compare. The hybrid decoders read the plain window in the
same way: it gives the signed held fill from registers and selects between
the two byte counts by ``offer``, and each decoder decides its step from
the held word and with the word on offer, with thresholds for the offered
view, before ``offer`` selects the decision ahead of the 32-bit counts.

Front, flags, fill and handshake equal those of the plain window in every
cycle.

Value decoding
~~~~~~~~~~~~~~

``pdec_value_unpacker`` extracts up to ``LANES`` plain values a cycle,
forwards index streams to the third hybrid decoder and delta streams to
``pdec_delta_decoder``, and writes dictionary pages. It hands the lanes one
group a cycle, with a count, a last flag and an end code, and only while the
assembler has room for the group.

Each ``pdec_value_lane`` passes its item through the index register, the
SRAM and the lane register, and gives a registered value three edges after
the item arrives. Plain and delta values ride the same stages, so all modes
have the same latency. A decoded dictionary index therefore passes four
register stages (decoder output, index register, SRAM output, lane register)
and is a registered value within four cycles. The index is compared with
the chunk's dictionary-valid flag and loaded entry count in the index
register stage, and the result travels with the value as an error mark. The
assembler raises the error only when it consumes that value.

A dictionary page is written into every lane's copy one 64-bit word a cycle,
with two 32-bit entries to a word, because the macro has no write mask.
Loading 512 entries of INT32 or 256 of INT64 takes 256 cycles, while the next
page fills the other half.

The delta decoder closes its running sum in one cycle. It adds the carried
64-bit value to the prefix sums of the lanes' deltas, each already offset by
the block's minimum delta in the stage before, and restarts at a page's first
value. INT32 sums wrap at 32 bits, which is the low half of the 64-bit sum.
The width bytes of a block are held in 16 registers, so a block may have at
most 16 miniblocks. Writers commonly use four. The group that closes a block
also takes the next block's first width and header length. In the next
cycle the window skips the header, the unpacker takes ``min_delta`` and the
other widths from the front, and the block's first group reads its values
from behind the header, so the header needs no cycle of its own within the
limits above.

Record assembly and packing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pdec_record_assembler`` holds a multi-pop queue of at least 8 x ``LANES``
values and admits a value group only when four groups in flight would still
fit. Each cycle it takes up to ``LANES`` level pairs and applies the record
assembly rule of the interface, with a prefix sum of the offsets across the
pairs. It sends value slots to ``pdec_value_packer`` and bitmap bits, offsets
and status words to ``pdec_meta_packer``, and closes a chunk when the chunk
end or next start reaches it. Both packers end in a skid buffer, so each
``m_axis_*_tready`` reaches one register and never the pipeline's enables in
the same cycle.

Throughput
----------

A page of level pairs that all hold values runs at one value a lane a cycle.
Beyond that the block is bounded by the 32-byte input and value words, the
16-byte meta words and one run header a cycle in each hybrid decoder. An empty
or null list is a level pair without a value. Runs of single values, as some
writers emit them, decode at one run a cycle, which is a third of the lane rate
at three lanes. We accept that rate, because writers that bit-pack short runs
are not affected and a multi-run parser would be needed in all three decoders.

The workload's figure ``throughput_pct`` is the ideal cycle count over the
measured one, in percent, over the workload's whole stream. The measured
count runs from the edge at which the first input beat is seen valid to the
edge of the last output transfer, both included. The ideal is summed over
the packets and rounded up once at the end:

* A configuration packet, or a page rejected before its first pair, counts
  its input beats.
* A dictionary page counts the larger of its input beats and its 64-bit
  dictionary words.
* A data page counts the larger of its input beats and a sum over windows of
  64 delivered level pairs, the last of which may be shorter. Each window
  counts the largest of four terms: its value slot bytes over 32, its offset
  and validity bits over 128 (32 bits an offset), its pairs over ``LANES``,
  and the run headers of whichever repetition, definition or index stream
  has most runs whose first item a pair of the window consumes. Delta pages
  count no run headers, and page status words are not counted.

The goal is at least 95% on the workload of ``test=workload``, with both
outputs always ready. That stream has 13 chunks and 61 pages, two of them
dictionary pages, in 13,229 input beats. Its columns are INT32, INT64, FLOAT
and DOUBLE with zero, one, two or four list levels, its values PLAIN,
RLE_DICTIONARY and DELTA_BINARY_PACKED, and its pages v1 and v2. The 59
data pages hold 190 to 6,000 level pairs in bodies of 1.4 to 8 KB, 50 of
them over 6 KB, and every chunk ends in a shorter page. On the RTL of commit
d897f81 it measures 96.02% at three lanes (36,200 cycles, ``signoff run
signoff/pdec.toml --only design,bench``) and 91.46% at six. On commit
3f69384 it measured 95.72% and 91.18%, and the gain comes from the delta
block headers, which no longer take a cycle of their own.

The ideal leaves out the costs below, so other streams can fall short of the
goal. We measured them with streams made for each cost and the outputs
always ready, first on commit 3f69384 and again on d897f81. Only the delta
streams and two of the mixed streams changed, and the table gives the
figures of d897f81. The run record *Throughput costs outside the ideal, and
page buffer halves after the status word* gives the commands and cycle
counts of these runs and of the workload's, before and after.

.. list-table::
   :header-rows: 1
   :widths: 52 24 12 12

   * - Cost
     - Stream
     - LANES 3
     - LANES 6
   * - A page is decoded only after its last beat. A full page behind a
       short page waits for the half of the page before the short one, which
       frees near the end of that page's decoding, so the pipeline then
       waits for most of the new page's input (about 240 cycles).
     - full INT32 pages of 1,998 values, each followed by one of 6
     - 73.1%
     - 56.8%
   * - the same without the short pages
     - 32 full pages
     - 98.4%
     - 96.9%
   * - Every data page takes about 17 cycles or more, and a page above
       that about 3 cycles beyond its ideal.
     - INT32 pages of 16 values
     - 31.2%
     - 17.6%
   * -
     - INT32 pages of 64 values
     - 87.7%
     - 61.7%
   * -
     - INT32 pages of 256 values
     - 96.0%
     - 92.9%
   * - Every chunk takes about 20 cycles beyond its two configuration
       beats.
     - 32 chunks of one full page
     - 95.7%
     - 91.8%
   * - Nesting. Every list and the leaf nullable, 30% null lists, 30% empty
       lists, 30% null leaves, INT64.
     - v1 pages of 1,500 pairs, four list levels
     - 92.2%
     - 92.5%
   * -
     - the same, two list levels
     - 95.7%
     - 87.2%
   * -
     - the same, one list level
     - 96.3%
     - 82.7%
   * - Pages that need value words and offset words for the same pairs.
       With one value a list, six lanes run no faster than three.
     - lists of exactly one INT64
     - 89.5%
     - 68.2%
   * -
     - lists of exactly three INT64
     - 90.0%
     - 85.8%
   * -
     - lists of exactly eight INT64
     - 90.9%
     - 86.9%
   * - Delta pages. No group of lanes straddles a miniblock, so a miniblock
       of 32 values takes 11 cycles at three lanes and 6 at six, and one of
       128 values 43 and 22. Block headers within the limits given under
       Lanes take no cycle.
     - 16,000 INT32 values, blocks of 128 in miniblocks of 32
     - 92.2%
     - 81.1%
   * -
     - the same, blocks of 512 in miniblocks of 128
     - 94.1%
     - 87.7%
   * - All of the above in mixed chunks
     - 16 chunks of generated records, three seeds (below)
     - 96.5 to 97.0%
     - 88.5 to 90.1%

The mixed chunks have all four physical types, zero to four list levels,
PLAIN, RLE_DICTIONARY and DELTA_BINARY_PACKED values, 10% null lists, empty
lists and null leaves, and v1 and v2 pages of 1,500 to 2,500 pairs where
8 KB allows. Each chunk ends in a partial page.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 10 38

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Organisation
   * - page buffer
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - halves A and B, each two macros side by side (low and high 128 bits)
       for 256 words of 256 bits
   * - dictionary
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - ``LANES``
     - one copy a lane, 256 words of 64 bits, 32-bit entries two to a word
   * - level queue
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 2
     - repetition and definition, 16 levels of 4 bits an entry, write mask
       tied high

Each macro sits behind its wrapper. The PDK ships only a typical Liberty view
for these macros, so their arcs carry a 10% derate in place of the 5% of the
cells, and every figure that rests on them is an estimate. Their
clock-to-output is 218 ps and their setup and hold 50 ps at every corner.
The PDK's regfile model has the wrong ports, so we keep our own model of
``fakeregfile_64x64`` beside the RTL. The fakeram model drives ``rd_out``
unknown after an edge with ``ce_in`` low, so read data is captured in the
cycle after the read and never read again from the pins during a stall.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The outline was fixed at RTL freeze at 440.64 x 110.16 um (48,541 um2), and
the specification holds the die to at most 48,600 um2. The die is a 4:1
rectangle, and the core keeps 1.35 um (five rows) to the die at the north and
south and about as much at the ends, which gives a core of 437.94 x 107.46 um.
The floorplan script takes this outline as given and only reports the
utilisation of the netlist that it reads. The frozen netlist with its scan
flops filled 53% of the core at the floorplan. An upright page buffer macro
and its halo need a core at least 86 um tall.

The outline was first derived from the netlist. The core was sized so that
the cell area with scan flops, plus the macro area, came to 53% of it, since
scan flops are larger than plain ones (about 730 um2, or 2.5 points of
utilisation, at the starting estimate).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - LANES
     - 3
     - 4
     - 5
     - 6
   * - page buffer macros (um2)
     - 5,618
     - 5,618
     - 5,618
     - 5,618
   * - dictionary macros (um2)
     - 2,107
     - 2,809
     - 3,511
     - 4,213
   * - level queue macros (um2)
     - 468
     - 468
     - 468
     - 468
   * - all macros (um2)
     - 8,193
     - 8,895
     - 9,597
     - 10,300
   * - macro row with channels (um)
     - 176
     - 203
     - 219
     - 246

The plan started from an estimate of 7,000 um2 of cells at four lanes. The
first full synthesis at three lanes gave about 15,800 um2 with scan flops,
which the floorplan script reads again from each new netlist. The two give:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - starting estimate, four lanes
     - first synthesis, three lanes
   * - cells with scan (um2)
     - 7,000
     - 15,800
   * - macros (um2)
     - 8,895
     - 8,193
   * - core area (um2)
     - 29,991
     - 45,263
   * - core width x height (um)
     - 346 x 86.6
     - 425 x 106
   * - macro row, share of the core width
     - 58%
     - 41%
   * - rows below the macros (um)
     - 1.6
     - 21
   * - bumps a row
     - 6
     - 8

Pins stand on the two long edges only. The memory controller is on the north
edge and the DMA engine on the south edge.

Macro row
~~~~~~~~~

Every macro stands upright against the north core edge, in facing pairs.
The west macro of a pair is mirrored (MY), so that its pins face east, and
the east one is plain (R0). The channel between them holds the logic that
serves both: 12 um for a page buffer pair, 10 um for a dictionary pair and
8 um for the level queue pair. With an odd ``LANES`` the last dictionary
copy stands alone (R0). From west to east the core holds:

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Region
     - Contents
     - Width
   * - ingress
     - skid buffer, header parser
     - 15% of the free width
   * - page buffer
     - pairs ``A_lo`` and ``B_lo``, ``A_hi`` and ``B_hi``
     - 91 um
   * - reader
     - page reader, level decoders, value unpacker
     - 40% of the free width
   * - level queue
     - repetition and definition pair
     - 25 um
   * - gap
     - logic between the level queues and the dictionaries
     - 5% of the free width
   * - dictionary
     - copies 0 and 1, 2 and 3, and so on, with the lanes in their
       channels and below them
     - 60 um at three lanes
   * - assembler
     - value queue, assembler, packers
     - 40% of the free width

The free width is the core width less the macro row. The floorplan script
fails when the macros would take more than 75% of the core width. Each macro
is lowered from the core edge until its pin centres lie on M4 tracks, and it
keeps a 1 um halo. Rows that would pass under a macro within 10 um of the
core edge are cut away, because so thin a sliver gets no supply strap of its
own.

The page buffer halves sit next to the ingress that fills them, with the
reader east of them. The level queues stand between the reader's level
decoders and the assembler, and the dictionary copies face the lanes. The
unpack window, the dictionary read data and the lane muxes therefore meet
around the level queue and dictionary pairs, where east-west tracks are
scarce. The macros obstruct M1 to M4 only, so east-west wires can
cross them on M6 (about 16 tracks a micrometre, less the power vias), and
below them in the rows on M2, M4 and M6 (about 65 tracks a micrometre of
height in all).

We first planned the macros turned by R90 into two bands along the long
edges, because a core of 86.6 um at the starting estimate leaves no room
below upright macros. The trial that was required before building on turned
macros left one pin of each turned fakeram without an access point, while
upright macros of every kind routed cleanly and both supply nets connected
(see its run record). At three lanes the synthesized netlist gives a core
about 106 um tall, so the upright row fits, and we use it.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Edge
     - Ports
     - Pins
   * - north
     - ``s_axis_*`` (292), ``clk``, ``rst_n``, ``scan_en``, ``scan_in``
     - 311
   * - south
     - ``m_axis_value_*`` (291), ``m_axis_meta_*`` (151), ``scan_out``
     - 458

Every pin is on M5 at the die edge, at least 2 um from a corner, with a free
track beside it. A bus takes every fourth track (0.192 um), so the input bus
needs about 56 um of edge, the value bus 56 um and the meta bus 29 um, and pin
density does not limit the floorplan. The input bus stands on the north edge
over the page buffer that its data is written to. ``clk`` and ``rst_n`` stand
at the centre of the north edge, with ``scan_en`` near them. The value bus
stands on the south edge under the dictionary copies, and the meta bus between
them and the east end of the core. ``scan_in[k]`` and ``scan_out[k]`` stand
above and below scan strip k.

Placement fences
~~~~~~~~~~~~~~~~

Each hybrid decoder's window word (256 flops) takes its D pins from the
stream FIFO head, and the placer otherwise leaves it beside that head, up
to 80 um from the decoder's read position, with the byte shift beside it.
The read position's select then crosses to the shift and the shifted front
comes back to the run header decode. The placement script fences each word
in a 14 by 13 um box beside its decoder's read position (index decoder at
x 262 to 276 um, y 3 to 16 um; repetition at x 138 to 152, y 55 to 68;
definition at x 160 to 174, y 58 to 71), so that the shift is placed near
the logic that reads it. The boxes follow the decoders' places on this
floorplan and move with them.

Clocking
--------

One clock tree is built from ``clk`` at the centre of the north edge. Its
targets, each measured with propagated clocks at SS, TT and FF (the
project's clock skew check, ``flow/checks/clock_skew.tcl``, measures them the
same way with extracted parasitics) are:

* clock slew at register, gate and macro clock pins at most 60 ps at TT
* port registers (the first register behind each data input and the last
  ahead of each output) within 30 ps of the mean arrival at every corner
* skew among registers, SRAMs aside, at most 50 ps at SS
* SRAM clock pins 40 ps (within 15) ahead of the registers' mean at FF

Structure
~~~~~~~~~

The tree has three parts: a trunk that we place, a gate level, and leaf
trees that the tree builder makes below the gate level. Every register, gated
or free, reaches ``clk`` through the same trunk, so two registers under one
trunk tap share their whole clock path down to the tap, and any two share at
least the port, the root and the first trunk buffer. The stage finds the
gates (ICG cells), the registers and the macros by their cells and
connections, never by name.

Root and trunk
   A BUFx16f root buffer stands right at the ``clk`` pin. The macro row
   leaves a gap of 105 um between the page buffers (east edge at 131.6 um)
   and the level queues (west edge at 236.5 um), and the pin (x = 220.32 um)
   stands over it, so the root has free rows beside the pin. It drives only
   the first trunk buffer, down that gap (about 95 um, the one trunk net
   over 60 um without a repeater; BUFx16f drives it in about 15 ps at SS).
   The trunk is a balanced tree of BUFx16f buffers, built by splitting the
   gate-level cells (below) in two at the median along the longer side of
   their box, four times over, which gives 16 groups and five trunk levels
   (1, 2, 4, 8 and 16 buffers). Each group gets a tap buffer at its centre,
   and each split point a trunk buffer at the centre of its children. A
   trunk net longer than about 60 um of estimated wire gets a BUFx16f
   repeater half-way, on both branches of the split alike; on the frozen
   RTL that is the first split (about 104 um each way). A register thus sees
   seven stages from the port to its tap's output: the root, five trunk
   levels and one repeater. Trunk wires are estimated on M5, like the rest
   of the tree.

Gate level
   Each of the 109 clock gates (112 on the present RTL) hangs directly from a trunk tap, and is
   placed on the register nearest the median point of its registers (the
   placer leaves some gates 60 um from their registers, because it weighs
   the gated clock net lightly, and the centre of a group can fall inside a
   macro: the ingress skid registers lie on both sides of a page buffer).
   A gate of up to 128 registers drives one BUFx8 beside it, so that its
   own delay does not depend on where its leaf tree starts. A larger gate
   (47 of the 109 on the frozen RTL, 48 now) has its registers halved, along
   the longer side, into parts of at most 128, each behind a BUFx8 part
   buffer at its centre, so that every leaf tree stays compact. Such a gate
   is an ICGx5 and drives its part buffers itself. With a BUFx8 between gate
   and parts, the split gates were a stage deeper than the others, and the
   input skid's registers came out 19 to 37 ps after the mean at SS, which
   the balance cannot correct since it only adds delay. The free
   registers (4,792 at present) are grouped within their top-level unit:
   each unit with at least 32 of them has groups of its own, and the rest
   are grouped by place. Each set is halved the same way into groups of at
   most 160 registers and 60 um on a side (63 groups at present), each
   behind a BUFx4 group buffer and a BUFx8 beside it, two stages like a gate
   and its BUFx8. A unit's own paths, among them the hybrid decoders' step
   loops, then share their clock path down to a group buffer: grouped by
   place alone, the repetition decoder's read position and phase sat in two
   groups whose paths parted at the trunk's second level, and about 22 ps
   of that loop's miss was derate on the unshared clock paths. Without the
   span limit, one group by place of 123 registers spanned 195 um and the
   tree's skew at SS rose to 130.8 ps. A gate or a group buffer joins the tap whose group
   holds it. The SRAM clock pins are taken off ``clk`` before any of this.

Leaf trees
   The tree builder then runs with ``-clk_nets`` on the output nets of every
   BUFx8 of the gate level (gates, parts and groups) and ``-balance_levels``,
   so that it builds only below the gate level and leaves the trunk alone.
   The trunk and gate level are legalised before it runs, and its buffers
   after.

Balance
   The balance points are the clock inputs of the gates of up to 128
   registers, of the part buffers and of the group buffers. Each round
   measures, at SS, each point's registers' mean, and sets the point to the
   target with up to five BUFx2 delay buffers beside it (about 21 ps each at
   SS). A point that is late may instead hang from the trunk buffer above
   its tap, when that buffer is within 40 um of it, and a split gate whose
   parts are all late takes that buffer on its own clock input. The target
   is the mean at the 80th percentile of registers, with every point on its
   tap and unbuffered. No delay buffer goes on a leaf net, a trunk net or a
   tap input. Three rounds run on the placement estimates, the new cells
   are legalised, and one more round runs on the legal sites.

SRAM taps
   Each macro's clock pins (found by query: nine macros and eleven pins on
   the frozen RTL at three lanes; a register file's ``wclk`` and ``rclk``
   lie 0.1 um apart and share one branch) are fed from the trunk tap
   nearest to them, through at most four stages, none smaller than BUFx4:
   a first stage (BUFx12f, BUFx8 or BUFx4) beside the tap buffer, which
   drives the long wire to the macro, up to two BUFx4 middle stages and a
   BUFx8 last stage within a few micrometres of the pins, which drives only
   them. The pin's slew and the last stages' delays therefore do not depend
   on how the long wire is routed. Each branch's first stage is in place
   before the balance, so that the balance sees its load, and the stages are
   chosen last, at FF, after the balance rounds, so that the pins land 40 ps
   (within 8) ahead of the registers' mean.

Protection
   Every cell of the tree, gates included, is set dont_touch, because timing
   repair would otherwise swap clock buffers to skew clocks for setup.

The tree is built in the clock tree stage (``flow/cts.tcl``, with its
procedures in ``flow/clock_trunk.tcl``), which writes ``5_1_tree.odb`` for
the repair stage as before.

Design figures
~~~~~~~~~~~~~~

The figures below were first estimated from stage delays (20 ps a trunk
stage at SS) and then measured on the frozen RTL's placement, with
propagated clocks, placement estimates and the flow's libraries (the skew
check run with ``CHECK_SPEF=estimate``; setup and hold with the flow SDC
and both flow corners, as in the repair stage). A trunk stage with its wire
takes 30 to 35 ps at SS, not 20, so the insertion is higher than first
estimated, and the design figures are those of the measured structure.
They describe the tree with free-register groups by place (32 groups).
With groups by unit (63 groups on the present RTL, 112 gates) only the
register skew (49.5 ps at SS, 29.3 ps at FF) and the setup slack after the
tree have been measured (runs/clock_unit_groups.rst); the cell counts,
balance points, slew and port-register figures below have not been
measured again.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Designed to
     - Measured (placement)
     - Limit or reason
   * - register insertion (mean), SS / TT / FF
     - about 430 / 325 / 265 ps
     - 432.7 / 326.6 / 266.1 ps
     - none; the first tree had 436 / 326 / 264 ps on the same measure
   * - common path, registers under one tap
     - the port to the tap's output, about 230 to 260 ps at SS
     - 228 to 260 ps (56% of the insertion)
     - port, root, five trunk levels and one repeater
   * - common path, any two registers
     - the port to the first trunk buffer, about 80 ps at SS
     - 76 ps
     - the first tree shared nothing below the port
   * - derate cost between registers (5% early and late on the rest)
     - about 18 ps at SS (11 ps hold at FF) under one tap; about 36 ps
       (22 ps) across the first split
     - as designed, from the measured arrivals
     - 48 ps between a free and a gated register on the first tree
   * - register skew at SS (TT, FF)
     - 50 ps or less
     - 44.7 ps (39.8, 39.3)
     - limit 50 ps at SS
   * - port registers from the mean, SS / TT / FF
     - within 20 ps
     - -15.6 to +11.5 / -10.3 to +9.8 / -7.4 to +8.7 ps
     - limit 30 ps at every corner
   * - clock slew at TT
     - under 60 ps at every pin of the tree
     - registers 43.0, gates 55.7, macros 47.4 ps; 57.5 ps worst in the
       tree
     - limit 60 ps
   * - SRAM clock pins ahead of the registers' mean
     - 40 ps (within 8) at FF, about 75 ps at SS
     - 34.6 to 47.7 ps at FF, 45.0 to 61.2 at TT, 63.6 to 84.2 at SS
     - the check allows 40 within 15 at FF
   * - clock cells
     - about 3,500
     - 3,484: 109 gates, root 1, trunk 31, repeaters 2, 141 BUFx8 beside
       gates and group buffers, 32 group buffers, 120 part buffers, 28 SRAM
       stages, 2,592 leaf buffers from the tree builder, 428 delay buffers
     - the first tree had 4,358, of which 1,389 delay buffers
   * - delay buffers
     - at most about 450, none on a leaf net
     - 428 BUFx2 on the 214 balance points (62 gate inputs, 120 part
       buffers, 32 group buffers)
     - the one-tree trial needed 5,540 on leaves
   * - setup before repair at SS (flow SDC)
     - better than -69.2 ps / -57.1 ns
     - -59.1 ps / -24.5 ns (the first tree reads -60.8 ps / -42.2 ns on
       the same script)
     - the worst paths are the decoders' 25-cell paths of
       ``runs/setup_after_tree.rst``
   * - clock gate enables before repair (SS)
     - positive slack
     - 19.4 ps worst (a page buffer head store gate, moved to its
       registers)
     - 94 ps on the first tree

Registers on the two sides of the first split share only the port, the
root and the first trunk buffer (about 80 ps at SS), and a path between them
pays the 5% derates on the rest of both clock paths: about 37 ps of setup at
SS and 19 ps of hold at FF, against about 18 ps and 10 ps for two registers
under one tap. Scan chains keep the order that the repair stage gives them
by clock arrival (``flow/scan_order.tcl``), and the hold repair covers these
steps; with one clock and one edge there are no lockup latches.

The port delays count from the mean clock arrival (the SDC's reference
pin), so the insertion does not come out of the port budgets; only the
derate on the clock paths does.

The SRAM clock pins are tapped early. At FF the 40 ps covers most of the
macros' 50 ps hold requirement. With the 8 ps hold uncertainty and the
derates between taps, about 29 ps is left, which the launching register's
clock-to-output (about 30 ps at FF) covers: before repair no SRAM input
misses hold at FF or SS (11.0 ps worst, on placement estimates). At SS the taps are 64 to 84 ps
early, which gives the 218 ps read paths that time back. The paths into the
SRAMs lose it, but with 909 ps less the tap, the 50 ps setup and the
derates they still keep about 700 ps.

Clock gates are explicit ``pdec_clock_gate`` instances (ICG cell, test
enable on ``scan_en``) on every register group that holds still for whole
cycles: the lanes, the delta decoder, the unpacker stages, the packer words
and the head stores. The internal reset is ORed into every gate's enable, so
that the synchronous reset reaches registers behind a closed gate. The gates
of each unit take it from a copy of the reset flop of their own
(``gate_reset``), because the tree that carries the reset to every register
arrives too late for them.

A gate sits above its own leaf trees, so its clock pin arrives ahead of its
registers, and of the registers that launch its enable, by its own delay,
its BUFx8, any part buffer and its leaf tree, about 120 to 180 ps at SS
(110 to 180 ps on the first tree). Moving a gate to its registers also
lengthens its enable wire, by up to about 60 um. We
therefore drive every enable from registers through a few gates and hold it
to at least 300 ps of slack at placement with ideal clocks. Where the exact
load condition comes late, the gate opens on an early condition that covers
it (the page phase, a stage's valid flag, the entry at the write pointer)
and the late condition holds the register on its data input. A register
whose contents are never read in the extra cycles, such as a free FIFO entry
or an output group whose valid flag is being cleared, loads in them instead.
After the tree, every enable must keep setup slack before repair
(19.4 ps worst on the frozen RTL).

Reset
-----

``rst_n`` passes through two synchroniser flops in ``pdec_reset_sync`` on
both of its edges, giving the port reset. The logic reset follows one cycle
later, and on release both fall together. The three handshake registers
(``s_axis_tready``, ``m_axis_value_tvalid`` and ``m_axis_meta_tvalid``) and
the output data registers are cleared by the port reset, so they are low
before the logic behind them enters reset, and every output stays a plain
register output. ``s_axis_tready`` rises in the cycle after the logic reset
falls. Every register but the synchroniser takes a synchronous reset,
because the PDK's scan flops have no asynchronous reset. The interface
document gives the cycle-by-cycle behaviour.

Test
----

The block has full scan with SDFH flops. These have a QN output only, so each
chain inverts at every stage. There are 16 chains, each over one vertical
strip of the die. The strip edges are chosen so that every chain has the same
number of flops to within one, with ``scan_in[k]`` on the north edge above
strip k and ``scan_out[k]`` on the south edge below it. Scan flops are
swapped in after synthesis and chained after global placement. The chains
are cut from west to east, and each chain snakes from north to south through
its strip. The synchroniser flops are not scanned, and the macros are not
tested through the chains.

Sign-off holds ``scan_en`` at 0 in mode ``func`` and at 1 in mode ``shift``
by case analysis. The flow's own constraints leave ``scan_en`` free, because
OpenSTA passes no edge through a clock gate whose test pin is held at 1, and
the shift paths behind the gates would then get no hold repair. For the same
reason sign-off's ``shift`` mode does not time the chain hops into gated
flops, so the project adds its own shift-mode timing, with ``scan_en`` free,
on the frozen and the ECO databases at SS and FF with extracted parasitics
and 5% OCV. It fails when any scan input pin lacks a setup or hold check.
Scan shift runs at 100 MHz.

Power
-----

IR budget
~~~~~~~~~

The static drop must be at most 3% of the supply at 1.25 times the power of
the sustained workload for the frozen design, and at 1.25 times the power of
the power virus after the ECO. Static drop is linear in current, so that is
3% / 1.25 = 2.4% at the measured power, or 16.8 mV at the 0.7 V of TT. The
sign-off limit is 2.4% for both levels.

At one access a cycle the SRAMs draw 9 mW for each page buffer macro, 5 mW
for each dictionary copy and 3 mW for each level queue, which is 36, 15 and
6 mW at three lanes. With about 25 mW of logic (the starting estimate, which
the larger netlist will raise) the block draws about 82 mW, which is 117 mA
on each rail at 0.7 V, or 146 mA at 1.25 times. The measured power of the
workload and the virus replaces these figures in the run records.

Grid
~~~~

Bumps stand on the 50 um grid in two rows, at y = H/2 - 25 um and
H/2 + 25 um, centred in x, with ``floor(W / 50)`` bumps in each row for a die
W wide. VDD and VSS alternate along each row and between the rows, so each
net gets as many bumps as a row holds, which is eight on the 440.6 um die.
Each landing pad is taken as 16 um square, and every M9 strap of the pad's
net that lies inside it is a feed point that sign-off gets as a power
source.

The grid has M1 and M2 followpin rails, M5 straps that join the rails to the
upper layers, vertical M7 straps in the cell area, and a mesh of M8
(horizontal) and M9 (vertical). Over each macro, denser M5 straps cross its
M4 supply stripes and stack up to M8. Signals route on M2 to M7.

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 12 32

   * - Layer
     - Direction
     - Width and pitch for each net (um)
     - Share for each net
     - Joined by
   * - M1, M2
     - rails
     - 0.018, every row
     -
     - V2 to V4 stacks where an M5 strap crosses
   * - M5, cell area
     - vertical
     - 0.12 at 2.688
     - 4.5%
     - stacks of two cut rows to M8
   * - M5, over macros
     - vertical
     - 0.12 at 1.08
     - 11%
     - V4 to each M4 stripe of its net, stacks of eight cut rows to M8
   * - M7, cell area
     - vertical
     - 0.544 at 2.688
     - 20%
     - full V7 arrays to M8
   * - M8
     - horizontal
     - 2.0 at 6.0
     - 33%
     - V8 arrays to M9
   * - M9
     - vertical
     - 1.5 at 5.0
     - 30%
     - bump feed points

The deck bounds M8 and M9. A strap may be at most 2 um wide, and straps
whose edges run longer than 1 um need 1 um between them, so no net can have
more than a third of either layer. M8 has that third. M9 stays at 1.5 um on
a 5 um pitch, because that is the widest strap that keeps three straps of
its own net in every landing pad, for both nets. Vias between M6 and M7 and
between M7 and M8 are drawn at a cut pitch of 0.08 um (the deck asks for
45 nm between V6 or V7 cuts), and between M8 and M9 at 0.114 um. The deck
also allows a V6 only under an M7 wire of the cut's own width. The M7
straps therefore sit between the M5 pairs, clear of the stacks' M7
landings, and join M8 only. They stay off the macros, where the stacks
land on narrow M7 pieces.

Drop budget
~~~~~~~~~~~

The limit is 16.8 mV on each rail at the workload. We split the worst drop
by layer with OpenROAD's static solver in a scratch session, set up with
the layer resistances, bump feed points and per-instance power that
sign-off reads. The layers above each level are shorted in turn, and the drop that
each step removes is that level's share. The per-instance power is the
workload's from the first whole sign-off run, with the specification's
SRAM additions of 6.0 mW for each 256x128 and 2.0 mW for each 256x64 macro
and none for the register files. That is 103.8 mW, 62.8 mW of it in the
SRAMs, or 148 mA on each rail. Each grid was built on the routed placement
of that run, so both columns see the same cells and currents. The new
grid's figures are an estimate until a routed database with it is signed
off. The same method gives 4.77% on VDD for the old grid at the old SRAM
power, which is sign-off's figure for that run.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Part of the VDD drop at its worst cell
     - Budget (mV)
     - Old grid (mV)
     - New grid (mV)
   * - bump to M8 (M9, V8, M8, and M7 beside M9)
     - 12.0
     - 14.7
     - 11.6
   * - M8 to M5 (V5 to V7 and their M6 and M7 landings)
     - 1.0
     - 2.0
     - 0.9
   * - M5 straps and V4
     - 0.5
     - 1.9
     - 0.4
   * - rails and V1 to V3, or a macro's M4 stripes
     - 2.5
     - 7.2
     - 2.2
   * - total
     - 16.0
     - 25.8
     - 15.2

The budget keeps 0.8 mV in reserve for what placement, the clock tree and
routing change on a new database, and the new grid leaves 1.6 mV. The worst
VDD cell is a clock delay buffer of an SRAM clock tap in the 8 um channel
between the two level queue macros, on both grids. On the old grid it hung
on rails 4.7 um long, which the M5 pitch of 2.688 um now shortens. The
definition level queue macro itself drops 23.1 mV on the old grid, 6.2 mV of
it in the two-row stacks from M8 to M5, and 14.4 mV on the new one.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Worst drop
     - Old grid
     - New grid
   * - VDD, workload (103.8 mW)
     - 25.8 mV (3.69%)
     - 15.2 mV (2.17%)
   * - VSS, workload
     - 21.1 mV (3.02%)
     - 11.8 mV (1.68%)
   * - VDD, virus (109.8 mW)
     - 26.0 mV (3.72%)
     - 15.4 mV (2.19%)
   * - VSS, virus
     - 21.3 mV (3.05%)
     - 11.9 mV (1.70%)

On the new grid, shorting M9 alone removes three quarters of the drop, and
shorting M8 as well removes less than 0.1 mV more. The current has to run
vertically from the two bump rows to the macro row along the north edge, and
only M9 ran that way. M7 takes little signal wire on this die (5.4 mm of the
787 mm routed in the first whole sign-off run), so its straps take that
share with M9. They cost half of the M7 tracks in the cell area. The table
gives the track length that supply shapes take, with the layer's spacing, in
the cell area (the core less the macros and their 1 um halo) and over the
macros:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Cell area, old grid
     - Cell area, new grid
     - Over macros, old grid
     - Over macros, new grid
   * - M5
     - 7.0%
     - 15.9%
     - 17.3%
     - 39.0%
   * - M6
     - 0.2%
     - 0.3%
     - 0.5%
     - 2.6%
   * - M7
     - 0.2%
     - 49.6%
     - 0.5%
     - 2.6%

The M6 figures are small because the stacks' landings are short, but they
stand in lines under every M8 strap, so a long M6 wire there has to step
around them.

The requirements put supply on M8 and M9 only, so the M7 straps are a
miss against that target, kept because M8 and M9 are already at the deck's
limits and M9 alone could not hold the drop budget. The floorplan check
reports the M7 supply share and marks the item waived.

The functional grid is sized for the sustained workload. With M8 and M9 at
the deck's limits, the virus ECO can add metal on M6, and on M7 over the
macros where it joins M8 only.

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 28 ps of
setup uncertainty, 8 ps of hold uncertainty and 5% OCV, which is 10% on the
SRAM arcs. Port delays count from the mean clock arrival at the registers,
so the insertion delay does not come out of the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Path
     - Budget at SS
   * - input port to first register
     - 937 - 420 - 28 = 489 ps, less derates
   * - last register to output port
     - 937 - 375 - 28 = 534 ps, less derates
   * - SRAM read to register
     - 218 ps x 1.1 = 240 ps, plus wire, with the 75 ps tap in hand
   * - register to SRAM
     - about 700 ps, as derived under clocking
   * - register to register
     - about 780 ps

The register-to-register figure is 909 ps less about 35 ps of setup, about
45 ps of 5% derate and up to 50 ps of skew. Every input lands in a register
with at most one 2:1 mux ahead of it, and every output comes straight from a
register, so the port budgets hold mainly wire to the edges. The paths
that we expect to bind are the unpack window's bit shift, the delta sum, the
dictionary read and the assembler's offset prefix sum. Placed timing at SS,
with scan flops, clock gates, OCV and uncertainty in, must be within 47 ps
(5% of the period) at the end of the trial netlist.

The Vt mix allows SLVT for at most 35% of the cells.

Synthesis
---------

Synthesis is flat. Every RTL register bit comes out as a flop of its own,
named after that bit (``u_page_reader.i_mode[0]_reg``), so that the proof of
the netlist against the RTL can pair every register by name. State machines
keep their RTL encoding, and flops whose next states are equal are not
merged. Flops that are constant or drive nothing are still removed, as they
are in the RTL model of the proof.

The first sign-off run used a synthesis that did both. The proof then found
no partner for 100 RTL registers and 22 netlist registers, and could not
show 3,674 register next states equal to the RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cause
     - Registers without a partner
   * - one-hot recoding of a state machine
     - ``u_header_parser.state`` and ``mode``, and the netlist flops that
       recoding named after their decodes (``header_valid``,
       ``set_list_count``, ``set_map_types``)
   * - flops with equal next states merged into one
     - the value packer's ``tkeep`` bytes of one value slot (with its queue
       and skid copies), bits of the decoders' ``lane_offset`` that are
       shifts of one another, the page reader's issue and flush stages
       (``i_mode``, ``r_mode``, ``f2_mode``, ``r_valid``, and with them
       ``i_bytes``, ``i_width``, ``f0_source`` and ``last_grant``), the
       dictionary write enables of lanes 1 and 2, and ``u_ingress.fill_half``

The recoding of ``u_record_assembler.state`` and
``u_page_reader.setup_state`` was matched by the proof, but no state machine
is recoded now either. We want no merge for area or timing. Keeping every
register costs 306 flops and the enable and reset gates in front of them:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synthesis
     - Cells
     - Flops
     - Cell area (um2)
   * - first sign-off run
     - 119,985
     - 19,505
     - 15,313.4
   * - registers kept
     - 121,612
     - 19,811
     - 15,509.9

That is 1.4% more cells and 1.3% more cell area, and 16,954 um2 with scan
flops. On the netlist with registers kept, with its scan flops swapped in
and nothing placed, the sign-off ``rtl`` check proved all 441 outputs,
19,932 register next states and 1,069 SRAM inputs equal to the RTL.

Closure stages
--------------

Timing is repaired at four stages, each on the best parasitics it has. Every
stage writes its database, and make starts again from the first stage whose
inputs changed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Repair
   * - placement
     - ``repair_design``, then two setup passes on placement estimates, the
       second with pin swaps and a 10 ps margin
   * - clock tree
     - the trunk tree (see Clocking), the flow SDC read again on propagated
       clocks, ``repair_design`` with a 40% slew margin, a pass on the worst
       path, the useful-skew step, a Vt and sizing pass on every failing
       endpoint, port hold and hold with a 15 ps margin at SS and FF
   * - global route
     - the same Vt and sizing pass and a bounded worst-path pass on the
       global routes, ``repair_design`` with a 20% slew margin, port hold,
       then decaps
   * - post-route ECO
     - on the extracted routed database at SS, TT and FF: the SRAM taps
       trimmed toward 40 ps ahead of the register mean at FF, the driver of
       any clock net over 55 ps at TT one size up, ``repair_design`` with a
       10% margin where the extraction shows a slew or capacitance miss,
       threshold swaps for setup, the scan registers at both ends of every
       path under 5 ps moved to SLVT, hold by threshold swaps on the failing
       paths, then hold buffers with a 5 ps margin under the flow SDC and
       again under the shift SDC with ``scan_en`` free

Detailed routing runs in the router's distributed mode, with one local
worker at 12 threads and a balancer beside the main session. The plain
router keeps every clip of a checkerboard colour until the colour ends and
needed 38 to 47 GB at 6 threads; the distributed run of the fifth routing
peaked at 7.6 GB in the main session and 6.4 GB in the worker, at about
30% more time (runs/router_memory.rst).

Placement estimates use M4 and M5 resistance for signals. On the integrated
run the global routes put 55% of the wire on M2 and M3, yet the platform's
average resistance moves the worst path by only 4 ps. The rest of the 27 ps
between the estimate and the global routes on that path is detour and vias,
so the estimate is left as it is and the global-route stage repairs again.

The ECO changes as little of the routed database as it can. Unchanged cells
are locked during legalisation, and a threshold swap keeps the footprint and
pins of its cell, so a database that needs only swaps keeps every wire. The
resizer keeps to the flow's dont-use list, which bars the scan registers, so
its swaps never reach a register; the stage's own register swaps
(flow/vt_swaps.tcl) move both registers of a near-critical path to SLVT
while the hold slack at their pins stays at 3 ps or more, and its hold swaps
move data-path cells with setup room to a slower threshold before any hold
buffer is added. Both read every slack after a full timing update, because
OpenSTA's incremental slacks went wrong once a cell had been replaced.

When a cell is added, removed or resized, every wire is taken off, the die
is routed globally again with the global-route stage's layers and
adjustments, and the routing stage's distributed run routes it in full
(flow/eco_unroute.tcl, flow/eco_regrt.tcl), from a database read again
from DEF. The guides that the routed database
kept were not enough: the distributed worker stopped on 126 nets whose
guides no longer reached their pins (DRT-0218), and the routed database's
stored pin access no longer fits cells whose master a threshold swap
changed (runs/routing_sixth.rst). The router's ECO
mode does not serve this block: the distributed worker stops on the new
cells' pins, and the plain router builds every clip of the die at the
memory of a full routing and stops on untouched pins without access
(runs/routing_fifth.rst). An earlier form routed the changed nets one
strip of the die a session with the other nets held as fixed metal; the
router then missed some end-of-line and corner rules against the held
wires (142 markers on the second routing). The finishing stage reads the
ECO's database (``ROUTE_ECO=0`` finishes the routed one as it is).

Verification
------------

The specification and the reference model come before the RTL. The model
decodes a packet stream into the expected value and meta streams and the
ideal cycle count, and generates the testbench's cases. The self-checking
testbench compares both outputs with the model, each meta buffer on its own,
and checks the idle outputs and the handshake in every cycle. A value file
keeps a run of more than 1,024 equal words as the word and a repeat line
that gives the number of further copies, and the value sink compares every
copy. The runs are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - sustained mixed workload, gives ``throughput_pct`` and the activity
       for power at freeze
   * - ``test=virus``
     - the power virus: a two-entry dictionary read by every copy on every
       index cycle of a 768-index page, then 31 plain pages with four
       nullable list levels, whose input and value words are each the
       complement of the one before; each output's ready drops one cycle in
       1,024, so that every input bit toggles
   * - ``test=nesting``
     - lists up to four levels deep, empty and null lists, null leaves
   * - ``test=dictionary``
     - dictionary pages of both widths up to their limits, single-value
       runs, empty bit-packed and empty repeat runs (one-byte and
       two-byte headers, repeat values of one and two bytes) among the runs
       of every level and index stream, padding indices, up to three pages
       in flight in the value decoder, pages of surplus indices and of
       unread plain values that the decoders end early, with dictionary
       pages of one to eight write groups right behind them, a chunk of
       2,100,000 records (seven pages, each one repeat run of an index),
       whose slot and record counts pass 21 bits, and the outputs held and
       then slowed at every chunk boundary
   * - ``test=delta``
     - delta pages of INT32 and INT64, miniblock and block boundaries, and
       five chunks held to a cycle limit from the lane rate and block by
       block: eight pages of 8,000 INT32 values in blocks of 128 with four
       miniblocks, fourteen INT32 pages whose block headers carry a four-
       or five-byte ``min_delta`` or 8 or 16 widths, ten INT32 pages in
       blocks of 512 with 16 miniblocks, whose 21-byte headers start at
       five byte offsets of the input words, twelve INT64 pages with a
       ``min_delta`` of up to ten bytes, widths of 64 and headers of up to
       26 bytes, and eight INT64 pages in blocks of 1,536 with 16
       miniblocks of 96 (15 of width 0, the last of 57 or 58 bits), whose
       26-byte headers end in the word on offer, 47 bytes past the first
       byte of the three-value closing group ahead of them (512 cycles a
       block)
   * - ``test=v2``
     - data pages v2
   * - ``test=errors``
     - every status code but OFFSET, and their precedence, a delta page of
       four values whose well-formed header gives a total count of 0 (VALUES,
       and the page behind it decodes), i32 header fields
       with bit 32 of their varint set, long-form field ids with bit 16 of
       their varint set, and a page that fails at its first
       pair and the pages discarded after an error, each held to a cycle
       limit from its input beats
   * - ``test=config``
     - configuration packets in flight, empty and back-to-back chunks,
       chunks that end on a full word, chunk starts that change the value
       width, with the outputs held and then slowed at every chunk boundary
   * - ``test=stall_value``
     - random back-pressure on the value output alone, over the nesting,
       dictionary, delta, v2, errors and config cases
   * - ``test=stall_meta``
     - the same on the meta output alone
   * - ``test=stall_both``
     - the same on both outputs, with random gaps on the input
   * - ``test=reset``
     - resets in mid-traffic on an input, a value and a meta transfer, each
       followed by a transfer in the first cycle allowed, then a full replay

A paced delta chunk is timed block by block as well as whole. A block's
span runs from the transfer of the value word that holds its first value
to that of the word that holds the next block's first value (slot j of
w-byte values lies in word floor(j w / 32)), so each span holds one block
header. The value packer sends a full word only when the next slot has
come, so a span whose last word would wait for the next page is left out.
Both outputs are always ready and the input is offered every cycle. Each
span is held to the lane cycles of its block, which are
ceil(values per miniblock / ``LANES``) for each miniblock (44 for 128
values in four miniblocks at three lanes, 176 for 512 in 16), or to its
value words or input beats where those are more. The input beats of a
span are those between the bytes of the last values of its two words.
The beat that a word waits for shifts by a cycle with the grouping of the
values around it, so a span bound by its input gets one cycle more, and
the spans of a page up to each one must also stay within the sum of their
bounds plus one cycle. The model writes the spans of each case with it,
and the testbench checks them in every run without stalls or gaps and
prints each span that misses.

The project's delta-lanes check builds the testbench on a copy of the RTL
with ``LANES`` at 6, because the testbench sets no parameter of the
design, and plays ``test=delta_six_lanes``. Its four chunks hold INT32
deltas of -3 to 3, INT32 values drawn evenly from the 31-bit range in
blocks of 128 and of 512 (24 and 96 cycles a block), and INT64 values
drawn evenly from the 64-bit range, whose blocks of 1,038 bytes are bound
by their input beats. Its negative run plays the first chunk with the
limit of one span a cycle short.

No bench run can reach 2^31 list entries, so OFFSET is covered by the model's
tests alone. Its RTL branches are counted by coverage as not reached, with no
exclusion, and coverage passes with them (97.45% of lines and 97.00% of
branches, ``signoff run signoff/pdec.toml --only coverage`` at commit
3f69384). The power virus must draw more than any legal workload that we
can find, and a project script checks that it does. The project's other scripts cover a
scan shift simulation through every chain, a four-state simulation in which
no control output is unknown after reset, the floorplan and scan targets of
the placed design, and the shift-mode timing described under test.
