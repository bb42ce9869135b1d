Long delta block headers and long-form field ids
================================================

Two defects of the header mends. The header parser took a long-form field
id from bits 15 to 0 of its varint before the zigzag decode, so an id varint
of ``82 80 04`` (2^16 + 2, id -32767) read as field 1. The value unpacker
took the next delta block's header with the closing group only when the
header started in the first eight bytes of the front, was at most 16 bytes
long and had a ``min_delta`` of at most three bytes, so ten INT32 pages of
random values (five-byte ``min_delta``, widths of 31 and 32) took 6,681
cycles where their groups need about 6,500.

The parser fix is one line: the id is the zigzag decode of the varint cut
to 16 bits, as the compact protocol's readers do. The model had the same
fault and takes the same fix. The ``header_fields`` case holds five chunks
whose id varints set bit 16, and all five fail on the RTL before the fix.

Header take
-----------

We tried five forms of the take. Each was synthesized alone with
flow/synth.tcl's settings and timed by OpenSTA at SS with an ideal 937 ps
clock, 28 ps of uncertainty, a 5% late derate and no port delays. The same
settings give the read position loop +108 ps on the RTL of commit c496342.
Cycles are the paced cases played alone by ``test=stream`` with the limit
lifted, against limits of 9,043 (``delta_header_pace``, INT32) and 4,298
(``delta_int64_pace``, INT64).

.. list-table::
   :header-rows: 1

   * - form
     - unpacker (um2)
     - loop (ps)
     - INT32 case
     - INT64 case
   * - before the mends (commit c496342)
     - 3,958
     - +108
     - 9,230
     - 4,358
   * - 51-byte front and raw register, every legal header
     - 5,476
     - not timed
     - not played
     - not played
   * - any position and ``min_delta``, room test on the width byte (commit 2e56799)
     - 4,030
     - -49
     - 9,042
     - 4,342
   * - the same, take on registers alone (commit c4539ce)
     - 4,033
     - +55
     - 9,042
     - 4,342
   * - 30-byte front, headers ending in the word on offer too
     - 4,412
     - +10
     - 9,038
     - 4,310
   * - 43-byte front
     - 5,030
     - +11
     - 9,038
     - 4,324
   * - kept: INT32 reach, 29-byte front (commit b3b94c0)
     - 4,206
     - +88
     - 9,038
     - 4,358

The room test of commit 2e56799 put the byte shift into the take's enable.
Its placement (``make place``, 8 threads) read -112.9 ps on
``miniblock_left`` and -38.98 ns of TNS. With the take on registers alone
(commit c4539ce) placement read -53.5 ps and -11.44 ns, with the unpacker's
endpoints at -28 to -54 ps, against +10 to +20 ps on the ninth build's
placement. The worst were ``skip_room`` (-53.5 ps, registered from the
header end behind the front's width byte), ``lane_offset`` (-42.8 ps) and
the read position (-30.3 ps). The search over 25 header positions and ten
``min_delta`` lengths loaded the loop's byte selects.

The version kept searches the 13 bytes where a closing group of values up
to 32 bits can end, for a ``min_delta`` of up to five bytes, and compares
the room from the lane offsets in the first group's own cycle. A taken
header with no room for a value is read as in the BLOCK phase. Its front
and raw group register hold the longest INT32 header and two 32-bit values,
which is what a 32-value miniblock needs at three lanes for the first group
to cost nothing. In the INT32 case no block header takes a cycle. INT64
headers behind values wider than 32 bits keep their BLOCK cycle, so the
INT64 case stays at 4,358 and fails its limit.

The INT32 case passes alone by five cycles. In the bench's ``test=delta``,
which plays it after two other cases, it took at least two cycles more than
alone on the RTL of commit c4539ce, where it failed.

The tenth build (``make grt THREADS=8`` at commit b3b94c0) placed at
-35.67 ps and -0.57 ns (ninth build -31.05 ps, -0.83 ns). Timed on the
placed database at SS with placement parasitics, the unpacker's worst
endpoints are all positive again: ``lane_offset`` +2.2 ps, ``widths``
+8.7 ps, read position +9.3 ps, ``stored_fill`` +10.6 ps, ``r_bits``
+11.6 ps. The worst path of the placement ends at the header parser's state
register. Synthesis gave 130,527 cells and 16,431.3 um2 (ninth build
16,242.2), 17,910.4 um2 with scan flops.

Clock tree
----------

The tree of the tenth build spread 91.4 ps at SS (383.9 to 475.3 ps). Six
clock groups of one register each stayed at 383.9 to 408.8 ps with the five
delay buffers that the balance allowed, against a target of 427.4 ps, and
the earliest of them bounds the useful-skew step (earliest plus 48 ps).
Tree repair then ended at -78.14 ps and TNS -5.87 ns. With up to eight
delay buffers (commit 2029e9e) the tree spreads
65.5 ps (410.9 to 476.4 ps, 40.2 ps at FF), as the ninth build's 66.5 ps,
and tree repair ends at -66.17 ps, TNS -4.16 ns, hold +14.67 ps (ninth
build -17.77 ps, -0.28 ns).

The worst paths of both repairs start at
``u_page_reader.stream_fifo[2].fifo.head_data[300]``, which the tree puts
in the latest part of the second stream FIFO head's split gate
(``clkpart_86``, 470 to 476 ps at SS), and end in the index decoder's
window (``read_position``, ``active``, ``draining``), clocked near 420 ps.
With the derates the launch reads 506 ps and the capture 399 ps. This is
the design review's G6 again, on a register that the ninth build's
placement had put elsewhere. Not attempted yet: moving the register to an
earlier part of the same gate, or a gate cloned for each part.

Global route (``make grt THREADS=8`` after commit 2029e9e) ended with no
overflow at -76.13 ps, TNS -10.29 ns and hold -4.45 ps (ninth build
-27.48 ps, -2.19 ns, +1.05 ps). Detailed routing of this database
(``make route``, 12 threads) was started for its routability, not as a
candidate for sign-off.

Bench
-----

``signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants
--out build/signoff/m27c -j 4`` on the RTL of commit b3b94c0 with the new
cases:

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - bench items
     - 15 of 15
   * - ``test=delta``, ``delta_header_pace``
     - 9,041 cycles, limit 9,043
   * - ``bench_throughput_pct`` (workload cycles)
     - 96.02 (36,200)
   * - coverage, lines and branches
     - 97.88%, 97.32%
   * - mutants, all and control
     - 26 of 30 (survivors 0, 7, 10 and 17, as before), 20 of 20

Open
----

* The INT64 case is the bench's ``test=delta_long``, kept out of the
  sign-off's twelve runs so that gatesim and mutants keep a passing bench.
  The own delta-long check plays it and fails (pending row
  ``own:delta-long``).
* The 51-byte form was not timed or played. The 30- and 43-byte forms still
  miss the INT64 limit, and they add 206 and 824 um2 to the kept form's
  unpacker on a core that is already above its utilisation band.
