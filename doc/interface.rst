PDEC interface
==============

PDEC decodes the data pages of one Apache Parquet column at a time into the
buffers of the Apache Arrow columnar format. Pages arrive already
decompressed on a 256-bit AXI4-Stream from the memory controller, with
configuration packets mixed in on the same stream. Values leave on a 256-bit
stream, and validity bitmaps, list offsets and status words on a 128-bit
stream, both towards the DMA engine. The block has one clock domain and no
software-visible registers. A column is described to it only by the
configuration packets on its input.

This note gives everything that can be seen at the ports. The reference
model implements the same rules, and the testbench compares the RTL with it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 7 54

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - clock, 937 ps in function and 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - north
     - reset, active low, synchronised inside the block
   * - ``s_axis_tdata``
     - in
     - 256
     - north
     - page and configuration bytes
   * - ``s_axis_tkeep``
     - in
     - 32
     - north
     - byte i kept when bit i is 1
   * - ``s_axis_tuser``
     - in
     - 1
     - north
     - 1 on the first beat of a configuration packet
   * - ``s_axis_tlast``
     - in
     - 1
     - north
     - last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - north
     - input beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - north
     - input beat accepted
   * - ``m_axis_value_tdata``
     - out
     - 256
     - south
     - packed value slots
   * - ``m_axis_value_tkeep``
     - out
     - 32
     - south
     - bytes of the word that hold slots
   * - ``m_axis_value_tlast``
     - out
     - 1
     - south
     - last value word of a chunk
   * - ``m_axis_value_tvalid``
     - out
     - 1
     - south
     - value word offered
   * - ``m_axis_value_tready``
     - in
     - 1
     - south
     - value word accepted
   * - ``m_axis_meta_tdata``
     - out
     - 128
     - south
     - offset, bitmap or status word
   * - ``m_axis_meta_tkeep``
     - out
     - 16
     - south
     - bytes of the word that hold entries
   * - ``m_axis_meta_tuser``
     - out
     - 4
     - south
     - buffer identifier of the word
   * - ``m_axis_meta_tlast``
     - out
     - 1
     - south
     - chunk status word, the last meta word of a chunk
   * - ``m_axis_meta_tvalid``
     - out
     - 1
     - south
     - meta word offered
   * - ``m_axis_meta_tready``
     - in
     - 1
     - south
     - meta word accepted
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, held at 0 in function
   * - ``scan_in``
     - in
     - 16
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs

Every output is driven straight from a register, and every input lands in a
register. A transfer takes place at a rising edge of ``clk`` at which
``tvalid`` and ``tready`` are both high. The block never makes an output's
``tvalid`` depend on the same stream's ``tready``.

Byte i of a beat is ``tdata[8i+7:8i]``. Byte offsets within a packet count
32 a beat, and every field of more than one byte is little endian.

Input packets
-------------

A packet runs up to and including the beat with ``s_axis_tlast``.
``s_axis_tuser`` of its first beat makes it a configuration packet (1) or a
page (0), and ``s_axis_tuser`` of later beats is ignored. Every beat but the
last must keep all 32 bytes. The last beat keeps a contiguous run of bytes
from byte 0 (``tkeep`` of 0x1, 0x3, 0x7 and so on up to all ones), or none
at all, in which case it adds no bytes. The packet length is the number of
bytes kept over all beats.

A page is a Thrift compact ``PageHeader`` followed by the page body. The
header may be up to 128 bytes and the body up to 8,192 bytes, so a legal page
has at most 260 beats. The block accepts every packet to its ``tlast``
whatever its content. It holds ``s_axis_tready`` low only while no page
buffer half is free for the next page, while two configuration packets are
already waiting behind the pages before them, and during reset.

A page keeps its half until the block has read the page's level and value
streams to their ends, in page order. The half is free before the page
status word is offered when:

* the page is refused on its header (NO_CHUNK, HEADER, LENGTH, DICT_SIZE,
  UNSUPPORTED for its type or encodings)
* the page is DISCARDED in a chunk opened with an illegal descriptor, or its
  last beat is taken after the status word of the page that put its chunk
  in error
* the page is OK and each of its streams ends with the last item that the
  page uses

Otherwise part of the page is still read after its status word. Once a
page's status is decided, the decoders stop on it, and the rest of its
streams is read and dropped. The rest of the value stream, dictionary
indices included, goes at one 32-byte word a cycle, and that of a level
stream at about one word in five cycles. That rest is the part of each
stream after a failing pair, or the bytes past the last item that the page
uses. A DISCARDED page whose last beat came before the failing page's status
word may already be with the decoders, and is then read and dropped in full,
after the page in front of it.

A page's half is free at most 1,300 cycles after its status word, or after
the half of the page before it is free, whichever is later. The second case
applies to a page whose status word comes while the page before it is still
being dropped, such as a DISCARDED page behind a failed page. The long times
come from level streams. At three lanes, a page whose empty value stream
fails at pair 0, with 8 KB of definition levels left, keeps its half 1,246
cycles after its status word. An OK page of one INT32 value followed by 8 KB
of unused value bytes keeps it 238 cycles. The largest legal page, discarded
behind a page that failed with 7 KB of values left unread, keeps it 463
cycles after its status word, which is 257 cycles after the failed page's
half is free. These figures are of commit d897f81, from the run record
*Throughput costs outside the ideal, and page buffer halves after the status
word*, section *Re-measured on commit d897f81*.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

Only bytes 0 to 11 of the first beat of a configuration packet are read, and
its ``tkeep`` is not looked at. Later beats are accepted and ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Field
   * - 0
     - opcode: 1 starts a column chunk, 2 ends it, any other value does nothing
   * - 1
     - physical type as the Apache Parquet format numbers it: 1 INT32,
       2 INT64, 4 FLOAT, 5 DOUBLE
   * - 2
     - ``max_rep``, the maximum repetition level (0 to 4)
   * - 3
     - ``max_def``, the maximum definition level (0 to 15)
   * - 4 to 7
     - ``list_def[1]`` to ``list_def[4]``: list k is present (not null) when
       the definition level is at least ``list_def[k]``
   * - 8 to 11
     - ``elem_def[1]`` to ``elem_def[4]``: list k has at least one element
       when the definition level is at least ``elem_def[k]``
   * - 12 to 31
     - reserved, ignored

The bytes describe the column (its descriptor) and are read only for a chunk
start. With ``elem_def[0]`` taken as 0, a descriptor is legal when all of
these hold:

* the physical type is 1, 2, 4 or 5
* ``max_rep`` is at most 4 and ``max_def`` at most 15
* ``elem_def[k-1] <= list_def[k] < elem_def[k]`` for k from 1 to ``max_rep``
* ``elem_def[max_rep] <= max_def``

The fields of lists above ``max_rep`` are ignored. A chunk start with an
illegal descriptor opens a chunk that is already in error, with the first
error code UNSUPPORTED, so every page of it is discarded.

From a legal descriptor we derive:

* list k is nullable when ``list_def[k] > elem_def[k-1]``
* the leaf is nullable when ``max_def > elem_def[max_rep]``
* the value slot width w is 4 bytes for INT32 and FLOAT and 8 bytes for
  INT64 and DOUBLE
* the repetition levels are ``bit_width(max_rep)`` bits wide and the
  definition levels ``bit_width(max_def)`` bits, where ``bit_width(0)`` is 0
  and ``bit_width(x)`` is ``floor(log2 x) + 1``

A chunk start while a chunk is open first closes the open chunk, exactly as
a chunk end would. A chunk end with no chunk open does nothing and sends
nothing. A page takes the descriptor and chunk that are current when it
enters the block, in stream order, even while earlier pages are still being
decoded.

Pages
-----

The header is read with the Apache Thrift compact protocol. The block uses
these fields and skips every other field of any compact type (including
lists, sets, maps and structs) by its type.

.. list-table::
   :header-rows: 1
   :widths: 30 8 22 40

   * - Structure
     - Field
     - Name
     - Use
   * - ``PageHeader``
     - 1
     - ``type``
     - required, page kind
   * -
     - 2
     - ``uncompressed_page_size``
     - required, must equal the body length
   * -
     - 3
     - ``compressed_page_size``
     - ignored
   * -
     - 4
     - ``crc``
     - ignored
   * -
     - 5
     - ``data_page_header``
     - required for a v1 data page
   * -
     - 7
     - ``dictionary_page_header``
     - required for a dictionary page
   * -
     - 8
     - ``data_page_header_v2``
     - required for a v2 data page
   * - ``DataPageHeader``
     - 1
     - ``num_values``
     - required, level pairs in the page
   * -
     - 2
     - ``encoding``
     - required, value encoding
   * -
     - 3
     - ``definition_level_encoding``
     - judged only when ``max_def`` is above 0
   * -
     - 4
     - ``repetition_level_encoding``
     - judged only when ``max_rep`` is above 0
   * - ``DictionaryPageHeader``
     - 1
     - ``num_values``
     - required, entries in the dictionary
   * -
     - 2
     - ``encoding``
     - required
   * - ``DataPageHeaderV2``
     - 1
     - ``num_values``
     - required, level pairs in the page
   * -
     - 4
     - ``encoding``
     - required, value encoding
   * -
     - 5
     - ``definition_levels_byte_length``
     - required
   * -
     - 6
     - ``repetition_levels_byte_length``
     - required

The level encoding fields are judged only when that level's maximum is above
zero, because common writers label an absent level stream BIT_PACKED. A
level encoding field that is judged and missing counts as not RLE.
Statistics, ``num_nulls``, ``num_rows``, ``is_compressed`` and ``is_sorted``
are skipped, and so is a sub-header that does not match the page type.

The i32 fields are zigzag decoded, cut to 32 bits and then read as unsigned,
so a negative size or count fails the length and count checks. A field id in
the long form is zigzag decoded from its whole varint and cut to 16 bits, so
bit 16 of the varint is the sign of the id. A known field
with an unexpected compact type is skipped like an unknown one, and where a
field is repeated the last one counts. The header is malformed (HEADER) when
any of these holds:

* containers (structs, lists, sets and maps) nest more than four deep, with
  ``PageHeader`` as the first level
* a varint is longer than 10 bytes
* a type code is 13 to 15, an element type is 0, or a field header of type 0
  has a non-zero delta (the element type of an empty list or set is not
  judged)
* a required field is missing
* the header does not end within 128 bytes or within the packet

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Page type
     - Accepted encodings
   * - DATA_PAGE (0)
     - values PLAIN (0), PLAIN_DICTIONARY (2), RLE_DICTIONARY (8), and
       DELTA_BINARY_PACKED (5) for INT32 and INT64; levels RLE (3)
   * - DICTIONARY_PAGE (2)
     - PLAIN (0) or PLAIN_DICTIONARY (2)
   * - DATA_PAGE_V2 (3)
     - values as DATA_PAGE; levels are always the hybrid encoding

Every other page type, encoding or combination gives the status
UNSUPPORTED.

Body layout
~~~~~~~~~~~

A v1 data page holds, in order, the repetition levels (when ``max_rep`` is
above 0) as a 32-bit length and that many bytes, the definition levels (when
``max_def`` is above 0) in the same form, and then the value stream up to the
end of the body. A length that runs past the body is cut at the body end,
and a length prefix that does not itself fit leaves an empty stream. A
stream cut short in this way shows up later as LEVELS.

A v2 data page has no length prefixes. Its first
``repetition_levels_byte_length`` bytes are the repetition levels, the next
``definition_levels_byte_length`` bytes the definition levels, and the rest
the value stream. When the two lengths add up to more than the body the page
gets LENGTH. A length given for a level whose maximum is 0 is skipped over.

A dictionary page holds ``num_values`` PLAIN entries. More than 512 entries
of a 32-bit type, or more than 256 of a 64-bit type, give DICT_SIZE, and a
body too short for its entries gives VALUES.

Stream encodings
~~~~~~~~~~~~~~~~

Levels and dictionary indices use the hybrid RLE and bit-packed encoding of
the Apache Parquet format. Each run starts with a ULEB128 header h. When h is
odd, ``h >> 1`` groups of eight values follow, packed at the stream's bit
width from the least significant bit. When h is even, one value in
``ceil(width / 8)`` little-endian bytes, masked to the width, stands for
``h >> 1`` repeats. A run of zero items is legal and gives nothing. A
bit-packed item exists only when all of its bits lie inside the stream, and a
run header longer than 5 bytes ends the stream as if it had run out.

A dictionary index stream starts with one byte that gives the bit width of
its indices. Widths 0 to 16 are accepted. A larger width gives UNSUPPORTED,
and an empty index stream gives VALUES, in both cases at the first index
that a pair needs.

A DELTA_BINARY_PACKED stream holds ULEB128 ``block_size``,
``miniblocks_per_block`` and ``total_count``, and a zigzag ``first_value``,
which is the first value. Each block then holds a zigzag ``min_delta``, one
width byte for each miniblock, and the miniblocks, each of
``block_size / miniblocks_per_block`` values packed from the least
significant bit. The counts are taken modulo 2^32. The first value and
minimum delta are zigzag decoded from the low 64 bits of their varints. A
stream ends with the code UNSUPPORTED when any of these holds:

* ``block_size`` is 0 or not a multiple of 128
* ``miniblocks_per_block`` is 0, above 16, or does not divide ``block_size``
* the values per miniblock are not a multiple of 32
* a varint is longer than 10 bytes, which includes a tenth byte with its
  continuation bit set that is the stream's last byte (UNSUPPORTED, not
  VALUES)
* a miniblock's width is above 64, found when that miniblock is entered

The limit of 16 miniblocks a block is the block's own, and is tighter than
the format. A block's ``min_delta`` and all of its width bytes must lie
inside the stream before any value of the block is given, or else the stream
has run out. A value is given when its own bits lie inside the stream, even
if the stream ends before the rest of its miniblock. Exactly
``total_count`` values are produced, and the padding of the last miniblock is
dropped. INT32 sums wrap at 32 bits.

Every stream is read only as far as the page needs it. A stream that ends
before the page is done ends the page with the stream's code at the first
level pair that needs a missing item, and a fault beyond the last item that
the page needs is never seen. Levels, indices, values and bytes left over
when the page is done are dropped without an error.

Record assembly
---------------

A data page has ``num_values`` level pairs (repetition level r, definition
level d). A level whose maximum is 0 has no stream and reads as 0. Level
``max_rep + 1`` is the leaf. For each pair the block visits the levels
k = r + 1 to ``max_rep + 1`` in turn:

* A slot at level k exists when ``d >= elem_def[k-1]``. At the first level
  without a slot the pair is done.
* At a list level (k at most ``max_rep``) the slot emits ``offset[k]``, the
  number of slots created so far at level k + 1 in the chunk. When list k
  is nullable it also emits the validity bit ``d >= list_def[k]``. The list
  is empty when ``d < elem_def[k]``, and the pair is then done.
* At the leaf, when the leaf is nullable, the slot emits the validity bit
  ``d == max_def``. It then emits a value slot, holding the next value of
  the value stream when ``d == max_def`` and zero otherwise.

A pair with r = 0 starts a record. When ``max_rep`` is 0 the leaf slot always
exists. At the chunk end every list level emits one more offset (its final
child count), so each offsets buffer has one entry more than its list has
slots. Offsets, bitmaps and value slots run on across the pages of a chunk.

As an example, take an optional list of optional INT32 (``max_rep`` 1,
``max_def`` 3, ``list_def[1]`` 1, ``elem_def[1]`` 2) holding the records
``[1, null]``, ``[]``, ``null`` and ``[7]``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - (r, d)
     - offsets, level 1
     - list validity
     - leaf validity and value
   * - (0, 3)
     - 0
     - 1
     - 1, value 1
   * - (1, 2)
     -
     -
     - 0, zero slot
   * - (0, 1)
     - 2
     - 1
     -
   * - (0, 0)
     - 2
     - 0
     -
   * - (0, 3)
     - 2
     - 1
     - 1, value 7
   * - chunk end
     - 3
     -
     -

The page delivers five level pairs and two values, and the chunk holds three
value slots and four records.

Each pair is checked before it is delivered, in this order:

#. the repetition or definition stream has no level left (LEVELS)
#. r is above ``max_rep`` or d above ``max_def`` (LEVEL_RANGE)
#. d equals ``max_def`` and the value stream has no value left (VALUES when
   the stream simply ran out, otherwise the stream's own code)
#. the value is a dictionary index with no valid dictionary in the chunk
   (NO_DICT) or at or above the loaded entry count (DICT_INDEX)
#. a child count would reach 2^31 after the pair, so that an offset, the
   final one included, could not be represented (OFFSET)

An index is judged only when its pair consumes it, so padding indices at the
end of a bit-packed group are never judged. When pair i fails, pairs 0 to
i - 1 are delivered in full and nothing of pair i or later is. The page
status word carries the code, and every later page of the chunk is
discarded. The outcome does not depend on when the outputs are stalled.

Value stream
------------

The value stream carries the value slots of a chunk in order, nulls
included. Slot j lies at byte ``(j * w) mod 32`` of word ``floor(j * w / 32)``
and is little endian. A null slot is zero. ``m_axis_value_tkeep`` is all ones
on every word except the last word of the chunk, which keeps only the bytes
that hold slots. Words never mix chunks.

Meta stream
-----------

Each meta word belongs to one buffer, named by ``m_axis_meta_tuser``.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - tuser
     - Buffer
     - Present
   * - 0
     - page status word
     - for every page
   * - 1 to 4
     - offsets of list level 1 to 4
     - for every level up to ``max_rep``
   * - 5 to 8
     - validity bitmap of list level 1 to 4
     - when that list is nullable
   * - 9
     - validity bitmap of the leaf
     - when the leaf is nullable
   * - 15
     - chunk status word
     - once for every chunk

Identifiers 10 to 14 are not used. Offset j of a buffer lies at bits
``32 * (j mod 4)`` of word ``floor(j / 4)``. Bit j of a bitmap lies at bit
``j mod 128`` of word ``floor(j / 128)``. Offset and bitmap words are full
(``tkeep`` all ones) except the last word of each buffer in a chunk. That word
is sent at the chunk end and keeps 4 bytes an offset, or ``ceil(bits / 8)``
bytes of a bitmap, and its unused bits are zero. A bitmap buffer without
bits in a chunk sends no word. Status words keep all 16 bytes. Only the chunk
status word has ``m_axis_meta_tlast`` set.

Page status word
~~~~~~~~~~~~~~~~

Every page, good or bad, inside a chunk or not, gives one page status word.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 7:0
     - status code
   * - 11:8
     - page kind: 0 data v1, 1 data v2, 2 dictionary, 3 any other type or a
       header that could not be parsed
   * - 15:12
     - 0
   * - 31:16
     - index of the page in its chunk, 0 for the first page after a chunk
       start, modulo 2^16, and 0 for a page outside a chunk
   * - 63:32
     - level pairs delivered, or for a dictionary page the entries loaded (0
       when that page is not OK)
   * - 95:64
     - values delivered (leaf slots with ``d == max_def``), 0 for a
       dictionary page
   * - 127:96
     - packet length in bytes, held at 16,383 when longer

Chunk status word
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 7:0
     - first error code of the chunk, 0 when there was none
   * - 15:8
     - 0
   * - 31:16
     - pages in the chunk (page status words sent for it), modulo 2^16
   * - 63:32
     - value slots in the chunk
   * - 95:64
     - records in the chunk (pairs with r = 0 delivered)
   * - 127:96
     - 0

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 17 75

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - the page was decoded in full
   * - 1
     - HEADER
     - the header is malformed, too long, too deep or lacks a required field
   * - 2
     - LENGTH
     - bad ``tkeep``, more than 260 beats, a body over 8,192 bytes, a body
       length other than ``uncompressed_page_size``, or v2 level lengths
       past the body
   * - 3
     - UNSUPPORTED
     - page type, encoding, descriptor, or a stream parameter outside what
       the block decodes
   * - 4
     - LEVELS
     - a level stream ran out before the page's level pairs
   * - 5
     - VALUES
     - the value stream ran out before the page's values
   * - 6
     - DICT_INDEX
     - a dictionary index at or above the loaded entry count
   * - 7
     - NO_DICT
     - a dictionary index with no valid dictionary in the chunk
   * - 8
     - OFFSET
     - a child count, and so an offset, would reach 2^31
   * - 9
     - DICT_SIZE
     - a dictionary page with too many entries for the dictionary
   * - 10
     - NO_CHUNK
     - the page arrived with no chunk open
   * - 11
     - DISCARDED
     - the chunk was already in error
   * - 12
     - LEVEL_RANGE
     - a level above its maximum

A page gets the first of these that applies: NO_CHUNK, DISCARDED, HEADER,
LENGTH, UNSUPPORTED (DELTA_BINARY_PACKED on FLOAT or DOUBLE included),
DICT_SIZE, and then the per-pair checks above. A page that fails before its
first pair delivers nothing, and its status word shows 0 pairs and 0 values.
Any error, on a dictionary page too, puts the chunk in error, and the chunk
status word keeps the first code. A dictionary page that is not OK leaves the
chunk without a valid dictionary. A dictionary page of 0 entries is OK and
loads an empty dictionary, against which every index fails with DICT_INDEX.
A data page of 0 level pairs is OK and delivers nothing.

A page with bad ``tkeep`` gets LENGTH, but its header is read from the bytes
of its beats as they stand, kept or not. Where a byte that is not kept lies
inside the header, it can make the header malformed, and the page then gets
HEADER with page kind 3.

Page kind is taken from the header whenever the header parses and its type
is supported, whatever the status. The page index counts every page of the
chunk, discarded ones included.

Chunks
------

A chunk runs from a chunk start to the next chunk end or chunk start. Its
outputs close once every earlier page has been decoded:

* every list level emits its final offset
* the last partial word of every meta buffer is sent
* the value stream sends its last word with ``m_axis_value_tlast``
* the chunk status word follows, with ``m_axis_meta_tlast``

Each chunk thus has exactly one ``tlast`` beat on each output. The value
packer holds its newest full word until the next slot or the chunk end
decides its ``tlast``. A chunk without value slots sends one value beat with
``tdata`` and ``tkeep`` zero and ``tlast`` set. A page outside any chunk gives
only its page status word, with NO_CHUNK.

A chunk opened with an illegal descriptor sends no offsets and no bitmaps.
Its pages give DISCARDED status words, and at its end it sends the empty
value beat and a chunk status word with code UNSUPPORTED.

Idle outputs
------------

While an output's ``tvalid`` is low, its ``tdata``, ``tkeep``, ``tuser`` and
``tlast`` are all zero. This holds in every cycle after the first reset,
including the cycles of reset itself. The testbench checks it in every cycle.

Reset
-----

``rst_n`` is the reset of the one clock domain. Both of its edges are
synchronised to ``clk`` by two flops, and ``clk`` must run while ``rst_n`` is
low. The synchronised reset first clears the three handshake registers
(``s_axis_tready``, ``m_axis_value_tvalid`` and ``m_axis_meta_tvalid``), and
one cycle later resets the logic behind them. No port can therefore accept
or offer a transfer while the logic behind it is in reset. In the cycles
below, edge 0 is the first rising edge of ``clk`` at which the synchroniser
captures ``rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Effect
   * - 0 to 2
     - transfers complete as in normal operation, and input beats taken
       here are lost in the reset
   * - 2
     - the handshake outputs fall, and every stream output shows zero from
       here on
   * - 3
     - the logic is reset
   * - r
     - first edge at which the synchroniser captures ``rst_n`` high
   * - r + 2
     - last edge at which the logic is reset
   * - r + 3
     - ``s_axis_tready`` rises, so a beat offered is taken at r + 4

A late ``rst_n`` edge can be captured one cycle later. ``rst_n`` must be low
for at least three rising edges of ``clk``.

Reset discards every page, chunk and partial output word. After reset no
chunk is open, there is no valid dictionary, and the next beat accepted is
taken as the first beat of a packet. The sender must therefore start again on
a packet boundary, and with a chunk start, since pages without one get
NO_CHUNK. A chunk whose outputs were cut by the reset ends without ``tlast``,
and the receiver must drop it. No port marks the cut, and after the reset
each output goes on with the next chunk, so the DMA engine must learn of the
reset from the system that drives ``rst_n``, and drop the open chunk of each
stream. The neighbours need not be reset with the block.

Before the first reset the outputs are undefined.

Concurrent requests
-------------------

Where two requests can meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - words of different meta buffers in one chunk
     - The interleaving of buffers, page status words included, is free.
       Each buffer is in its own order, page status words are in page
       order, and the chunk status word is the last meta word of its chunk.
       No word of a later page or chunk comes before it. A NO_CHUNK status
       word keeps its place in stream order. The testbench compares each
       buffer on its own.
   * - value stream against meta stream
     - The two streams are independent. Each carries exactly one ``tlast``
       for every chunk, in chunk order.
   * - configuration packet against pages in flight
     - Decided by stream order. Pages behind the packet are parsed with the
       descriptor it installs, and pages ahead of it are decoded with their
       own. The packet takes effect, and its chunk's outputs close, only
       after every earlier page has left the record assembler.
   * - dictionary page against lookups of earlier pages
     - The dictionary page writes nothing until every earlier page has left
       the record assembler and any configuration packet ahead of it has
       taken effect. Earlier pages read the old dictionary, and later pages
       the new one. A second dictionary page in a chunk replaces the first
       in the same way.
   * - packet against a busy page buffer
     - Pages take the two page buffer halves in turn. Configuration packets
       take no half, and up to two of them wait between two pages. While
       the next half is still in use, or a third configuration packet
       arrives, ``s_axis_tready`` stays low. No packet is refused.
   * - reset against a transfer
     - As in the reset table above. A transfer completes before reset acts
       or not at all, and never on a port whose logic is in reset.
   * - back-pressure on one output alone
     - The block may stop the other output and the input while one output
       is held. No word is lost, and the content of both streams does not
       depend on ``tready``. The receiver must accept each output without
       waiting for a beat on the other.
   * - an error while the outputs are stalled
     - The pairs before the failing one are delivered in full and nothing
       after it, whatever the stall.
