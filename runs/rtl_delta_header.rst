Delta block header read with the closing group
==============================================

Before this change the value unpacker read each block's ``min_delta`` and
width bytes in a BLOCK phase cycle of its own, in which no value left. A
block of 128 values in four miniblocks therefore took 45 cycles at three
lanes, one more than its four miniblocks of 11 groups. The loss came on top
of the partial last group of each miniblock that the plan accounts for.

The group that closes a block, and the first value of a page in CHECK, now
also take the next block's first width when the whole header is held,
starts within the first eight bytes of the front and is at most 16 bytes
long with a ``min_delta`` of at most three bytes. The first group of the new
block reads past the header in the next cycle, through lane offsets that
include the header's length and a byte shift for lane 0 in the raw stage.
That cycle takes ``min_delta`` and the other widths from the front as the
BLOCK phase does, and ``u_min_delta`` reads ``min_delta`` a stage late. The
take only enables registers. The read position loop gains one registered
flag in the group size, which limits the first group when the header and
its values would not fit the raw group register. Any other header keeps its
BLOCK cycle.

The unit timing in this paragraph is ``pdec_value_unpacker`` at three lanes
synthesized alone with flow/synth.tcl's settings and timed by OpenSTA at SS
with an ideal 937 ps clock, 28 ps setup uncertainty, 5% derate and 281 ps at
the other ports. The read position loop has +99.6 ps there before the
change. Versions that consumed the header together with the closing group,
searching for its end in the same cycle, took the loop to between -69 and
-8 ps with 13 to 16% more unpacker area. Versions that read past the header
in the next cycle but searched the whole front for a ``min_delta`` of any
length kept the loop near +92 ps and cost 6 to 10% more area (377 um2 at
most), and carrying the header's length in the bit offset widened the adder
ahead of the group size. The same RTL gives the same netlist every time,
but versions that differ only off the loop moved it by up to 100 ps, so
these figures only ranked the versions. The version kept has +102.8 ps on
the loop and 186 um2 (5%) more unpacker area.

Throughput
----------

Scratch streams of eight v1 pages of 8,000 INT32 values (deltas -3 to 3),
with expected outputs from the reference model, played by the testbench's
``test=stream`` run. The figure is the plan's ideal over the cycles from
the first input beat to the last output transfer.

.. list-table::
   :header-rows: 1

   * - blocks
     - LANES
     - before (cycles, %)
     - after (cycles, %)
   * - 128 in 4 miniblocks
     - 3
     - 22,686, 94.05
     - 22,182, 96.19
   * - 128 in 1 miniblock
     - 3
     - 22,177, 96.21
     - 21,673, 98.45
   * - 1,024 in 8 miniblocks
     - 3
     - 21,743, 98.13
     - 21,679, 98.42
   * - 128 in 4 miniblocks
     - 6
     - 12,686, 84.10
     - 12,182, 87.58
   * - 128 in 1 miniblock
     - 6
     - 11,681, 91.34
     - 11,177, 95.45
   * - 1,024 in 8 miniblocks
     - 6
     - 11,247, 94.86
     - 11,183, 95.40

Each stream of blocks of 128 loses 504 cycles, one for each of its 504
block headers. The pages still fall short of the rate in the plan's lanes
table (32/33, or 96.97%, at three lanes and 88.9% at six), because the
table counts miniblocks only. Each page keeps four cycles for its stream
header and one between pages, and the stream's first output comes about 130
cycles after its first beat. At three lanes the pages need 8 x 2,751
cycles for their groups and the stream takes 174 more.

Forty scratch streams of random DELTA_BINARY_PACKED pages (INT32 and INT64,
nulls and lists, v1 and v2, blocks of 128 to 2,048 in 1 to 16 miniblocks,
``min_delta`` padded to 1 to 10 bytes, widths above 64, overlong varints
and cut streams) pass at LANES 3, 4, 5 and 6, with and without random
stalls on both outputs and gaps on the input. One more stream, of INT64
blocks whose first miniblock is 63 bits wide behind a narrow one, checks
the limit on the first group and passes at every lane count.

Sign-off
--------

``signoff run signoff/pdec.toml --only design,bench,coverage,mutants --out
build/signoff/h2 -j 3`` at commit 78a421f, with the header parser change
of the commit before:

.. list-table::
   :header-rows: 1

   * - figure
     - main
     - after
   * - bench runs
     - 12 of 12
     - 12 of 12
   * - ``bench_throughput_pct`` (workload cycles)
     - 95.72 (36,317)
     - 96.02 (36,200)
   * - coverage, lines
     - 97.45%
     - 97.51% (2,859 of 2,932)
   * - coverage, branches
     - 97.00%
     - 96.98% (1,220 of 1,258)
   * - mutants, all
     - 27 of 30
     - 27 of 30 (survivors 10, 15 and 17, as on main)
   * - mutants, control
     - 20 of 20
     - 20 of 20

``test=delta`` takes 2,351 cycles against 2,350. No case of the testbench
holds a taken header while the first group waits for bytes, so the branch
that keeps ``header_skip`` is not covered.

Area and timing
---------------

``make synth`` and ``make place`` (3 threads) in separate build folders, for
commit 3f69384 and commit 78a421f. The placed figures are at SS with the
flow SDC, ideal clocks and placement estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - 3f69384
     - 78a421f
   * - cells after synthesis
     - 126,411
     - 127,872
   * - cell area with scan flops (um2)
     - 17,478.3
     - 17,627.4
   * - floorplan utilisation (53 +/- 2%)
     - 54.5%
     - 54.9%
   * - placed WNS, TNS (ps)
     - -31.62, -2,933.6
     - -25.16, -542.6
   * - worst unpacker endpoint (ps)
     - -21.7 (``window.staged.stored_flags``)
     - +10.5 (``r_bits``)
   * - ``window.read_position``, ``stored_fill`` (ps)
     - -2.4, -12.1
     - +12.4, +12.0
   * - ``widths``, ``lane_offset``, ``min_delta`` (ps)
     - -8.8, +11.1, +30.2
     - +11.4, +10.6, +20.0
   * - ``u_values`` (ps)
     - +72.7
     - +37.7

The worst paths of both placements are the hybrid decoders' loops, which
the change does not touch, and their spread (-31.6 against -25.2 ps) shows
how much placement alone moves these figures. On this evidence the change
lengthens no unpacker path beyond its neighbours. The path that it adds to
``lane_offset`` (front byte, first width, header length added) stays at
the level of that register's other paths. The clock tree, routing and the
sign-off corners were not run.

The change takes 149 um2 of cells with scan flops, which leaves the fixed
core at 54.9% against the floorplan check's limit of 55%. There is about
60 um2 left for any other change before the next layout. With the
decoders' early page end merged as well (commit d897f81), the core is at
55.06%, above the band (runs/routing_ninth.rst).
