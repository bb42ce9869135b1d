Hybrid decoders' windows
========================

With the page reader's select copies, the worst paths at the tree stage and
at global route are the hybrid decoders' step loops (runs/rtl_shift_trial.rst,
-66.20 ps at the tree stage and -81.78 ps at global route). A report on
the tree stage's database of the present RTL (commit dbd57ed, rebuilt on
this machine with the same figures) shows the two kinds:

* The repetition decoder, from its window's ``read_position[5]`` to
  ``phase[1]`` (-61.2 ps) and ``run_left`` (-60.1 ps). The first 174 ps of
  the data path are the read position's fanout to the byte shift: the
  flop's output passes eight buffers and an inverter (``rebuffer*``,
  ``place*``, ``clone*``) before the first shift mux, because bit 5 selects
  296 muxes in the widest step. The front's bytes then pass the run
  header's continuation chain, the count compares and the case decode.
* The index decoder, from the stream FIFO head's ``head_valid`` through the
  window's ``peek`` into the fill (stored bytes plus the offered word's
  bytes less the read position) and on to ``draining`` (-66.2 ps).

Changes tried
-------------

Each trial is a branch of the RTL; none of them changes a bench cycle.

Shift copies (``SHIFT_COPIES``)
   ``pdec_byte_window`` takes a count of registered copies of the read
   position, loaded as the read position is. Copy c drives slice c of every
   shift step, so that each select bit drives a quarter of the muxes, and
   the read position keeps only the fill and the position candidates. The
   decoders use four copies (72 flops in all).

Staged window (``STAGED_FLAGS``)
   The decoders use the value unpacker's staged window
   (runs/rtl_window_timing.rst): the fill and bit 7 of each front byte come
   from registers, the offered word's figures are added at the end, and the
   shift takes a copy of the read position. The run header's continuation
   chain (``continued``, ``stop``) reads ``front_flags`` instead of the
   front's bit 7. ``offer_consume_select`` is tied to ``consume_select``.

Results
-------

Every build ran ``make grt`` from an empty build folder with the present
flow of its time (the reference and the two single changes with clock
groups by place, the combination with clock groups by unit). Utilisation is
the scan netlist's cell area and the macros over the fixed core of
47,061.1 um2; the floorplan check allows 53 +/- 2%.

.. list-table::
   :header-rows: 1

   * - figure
     - reference (dbd57ed)
     - shift copies, all three
     - staged, all three
   * - cells after synthesis, scan cell area
     - 126,411, 17,478.3 um2
     - 127,049, 17,552.6 um2
     - 128,370, 17,708.8 um2
   * - utilisation of the fixed core
     - 54.5%
     - 54.7%
     - 55.04% (fails the floorplan band)
   * - placement WNS / TNS at SS
     - -31.62 ps / -2.93 ns
     - -27.28 ps / -1.60 ns
     - +5.91 ps / 0
   * - tree stage WNS / TNS
     - -66.20 ps / -5.37 ns
     - -50.26 ps / -4.25 ns
     - -27.17 ps / -1.16 ns
   * - register skew of the tree, SS / FF
     - 49.6 / 31.7 ps
     - 61.0 / 38.4 ps
     - 57.6 / 39.6 ps
   * - global route WNS / TNS after repair
     - -81.78 ps / -15.86 ns (previous machine)
     - -79.69 ps / -15.92 ns
     - -54.81 ps / -7.65 ns
   * - hold at global route, overflow, cells
     - -0.63 ps, 0, 137,383
     - -3.38 ps, 0, 136,692
     - +2.49 ps, 0, 137,688
   * - worst endpoint at global route
     - repetition decoder's ``run_left``
     - repetition decoder's ``run_left[8]`` (-77.2 ps)
     - index decoder's ``run_left[13]`` (-51.5 ps)

The shift copies gained 16 ps at the tree stage and nothing at global
route, where the repetition decoder's loop still ends the worst path. The
staged window gained 39 ps at the tree stage and 27 ps at global route,
but on all three decoders it puts the core 0.04 points outside the
floorplan band, so it cannot be taken as it is. Both single-change trees
broke the 50 ps skew target at SS, as a part of the stream FIFO head's split
gate (``stream_fifo[2].fifo.head_gate``, 76 registers spread over 59 by
62 um) came out at 451 to 465 ps; in the reference the same part sat at 447
to 455 ps. At global route the staged build's worst path launches from
that FIFO head (``head_data[300]``) with its clock at 506.6 ps against
409.2 ps at the capture, of which the common path gives back 25.5 ps.

Unit timing without wires
~~~~~~~~~~~~~~~~~~~~~~~~~

``pdec_rle_decoder`` alone at three lanes (the flow's synthesis script,
OpenSTA at SS, ideal 937 ps clock, 28 ps uncertainty, 5% derates) showed
little of this: the worst register path went from +92.3 to +104.8 ps for a
level decoder and from +101.1 to +113.7 ps for the index decoder with the
staged window, for 669.9 to 776.3 um2 and 625.8 to 725.9 um2 of cell
area without scan. The gain in the block comes from the fanout and wires
that the unit netlist does not carry.

Combinations
~~~~~~~~~~~~

Two combinations were built with the clock groups by unit
(runs/clock_unit_groups.rst):

* The repetition and index decoders staged and the definition decoder with
  shift copies (a parameter of ``pdec_rle_decoder``): 128,399 cells and
  17,709.2 um2, 55.04%, outside the band as well. Placement read -10.15 ps
  and -0.05 ns. Its tree had groups of a single register, which the span
  rule of the clock groups had cut off, and a skew of 83.8 ps at SS; it was
  stopped there.
* The index decoder staged and the two level decoders with shift copies:
  127,259 cells and 17,603.9 um2, 54.8%, inside the band. Placement read
  -38.00 ps and -1.10 ns. Three trees were built on its placement while
  the clock grouping was corrected: with single-register groups (-71.17 ps
  and -8.52 ns at the tree stage, skew 87.9 ps), with no halving for span
  below 33 registers (a group of top-level ``m_axis_value_tdata`` registers
  at 526.6 ps, skew 120.4 ps) and with split-gate parts also halved to
  40 um (the page buffer's beat gates' parts at 463 to 469 ps, skew 74.5
  ps). The last two were stopped at the tree. The fourth tree uses the
  flow as committed (groups of 16 or more halved for span, parts as
  before).

The fourth tree (flow as then committed, groups of 16 or more halved for
span) still had 77.0 ps of skew at SS: three split-gate parts of the page
buffer's beat gates (``head_beat[2]`` and ``head_beat[3]``, 128 registers
each) at 457.6 to 471.5 ps, against a mean of 423.5 ps. At the tree stage
the combination read -70.87 ps and -6.67 ns, limited by the repetition
decoder's ``run_left[23]`` and ``draining``, so the shift copies did not
shorten that loop here either. Its global route ended at -107.55 ps and
TNS -15.48 ns after repair (-112.20 ps before), with hold at +0.24 ps.

A third build put the staged windows of all three decoders under the clock
groups by unit, on the staged build's placement (4 threads). Its tree had
two groups of one register (391.2 and 405.6 ps at SS) and the stream FIFO
heads' late parts (up to 470.4 ps), a skew of 79.2 ps at SS, and the tree
stage read -38.39 ps and -2.45 ns, against -27.17 ps and -1.16 ns with the
groups by place. At global route it ended at -59.34 ps and -9.48 ns
(-77.17 ps before repair, hold -3.11 ps, no overflow), against -54.81 ps
and -7.65 ns. So on this RTL the grouping by unit lost what it gained on
the present RTL, through the two faults of the tree that the design review
names (G1 and G6).

Checks
~~~~~~

``signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants``
(``-j 3``) on each trial's RTL:

.. list-table::
   :header-rows: 1

   * - trial
     - bench
     - cycles of the workload
     - lines, branches
     - mutants, all and control
   * - shift copies, all three
     - 15 of 15
     - 36,317 (95.72%)
     - 97.457%, 97.011%
     - 27 of 30, 20 of 20
   * - staged, all three
     - 15 of 15
     - 36,317 (95.72%)
     - 97.451%, 96.999%
     - 27 of 30, 20 of 20
   * - repetition and index staged, definition with copies
     - 15 of 15
     - 36,317 (95.72%)
     - 97.457%, 97.011%
     - 27 of 30, 20 of 20
   * - index staged, level decoders with copies
     - 15 of 15
     - 36,317 (95.72%)
     - 97.457%, 97.011%
     - 27 of 30, 20 of 20

Every bench case took the same cycles as on the reference, and the
survivors are mutants 10, 15 and 17 as before. ``rtl`` on the last
trial's synthesized netlist (a scratch configuration naming
``build/pdec/1_synth.odb``, 308 s) proved all 441 outputs, 20,373 register
next states, the clocks and resets of 20,101 registers and 1,069 macro
inputs equal to the RTL. gatesim, equiv and the model tests were not run on
any trial, nor ``rtl`` on the other three.

Decision
--------

None of the trials is applied. The staged window is the change that
shortens the loops (-54.81 ps at global route against -81.78 ps), but
only on all three decoders, and there it puts the fixed core at 55.04%;
on the index decoder alone, with shift copies on the other two, the
repetition decoder's loop stays at the top. The two changes are kept as
runs/rtl_decoder_staged.patch and runs/rtl_decoder_shift_copies.patch
(``git diff`` of rtl/ against commit dbd57ed). Next:

* Make the staged window cheaper for the decoders. About 19 um2 over the
  three windows brings the core inside the band. The window alone, at a
  level decoder's sizes (6-byte front, counts up to 6), synthesized with the
  flow's script, has 253.7 um2 of cells without scan plain and 327.6 um2
  staged. Removing one part at a time (which breaks the window, so only for
  the figure) gave what each part costs: the shift of the stored words'
  flags by the next base 31.9 um2, the fill candidates 18.6 um2 and the
  one-hot position of the word on offer 15.9 um2.
* The split gates' parts that come out late (the stream FIFO heads' and
  the page buffer beats') appear in every build, and the balance cannot
  speed them; a clock gate cloned for each part, at the part, is the
  structural fix that was not tried.
