Value unpacker read position loop
=================================

The third routing missed setup at SS by 60.7 ps, and its worst paths end at
``u_value_unpacker.window.read_position[*]_reg`` (runs/routing_third.rst).
They come from the page reader's stream FIFO head through ``in_valid``,
``peek`` and the byte shift, or from ``read_position`` itself through the
same shift, the byte-count decode and ``consume_select``. The second kind is
a loop onto one register, which useful skew cannot help.

The changes below are a trial in two steps. Both are kept together as
runs/rtl_window_staged_flags.patch (RTL and plan, against commit 83af40b)
and are not applied, because their gain in the routed block is not known:
at the unit level, without wires, the loop and the path from the stream
FIFO's valid now pass, but the register paths into ``read_position`` through
the group-size decision and the path from ``value_bytes`` are as long as
before. In the block, the trial took setup at global route from -76.81 ps
to -44.57 ps (below), and the limit moved to the index decoder's window. It
has not been routed, and the routed design does not contain the changes.

Change
------

The unpacker's byte count depends on the front only through bit 7 of its
first ten bytes and on the fill. Its ``pdec_byte_window`` now takes
``STAGED_FLAGS`` and gives both from registers. Bit 7 of each stored byte is
shifted a cycle early, by the read position less the count still being
decided. The count's multiple of four selects a 29-bit flag register at the
end of the cycle, and a 4:1 mux takes the rest of the count in the next
cycle. Flags of the word on offer are selected in their own cycle by a
registered one-hot read position, and the fill is registered with the same
candidates as the read position. The data front keeps its byte shift, driven
by a copy of the read position. The hybrid decoders are unchanged.

Two earlier versions registered the whole front. The first kept a 52-byte
shifted window and selected the front from it by the registered count, so
the word on offer was shifted in its own cycle. That path bound the unit
(+31.5 ps into ``read_position``) and the unit grew by 55%. The second
selected the front into a register at the end of the cycle, as the flags are
now. Its loop had +369 ps, but the unit grew by 6,434 cells and 733 um2, and
the block's synthesized area would have put the fixed core at 55.4%, outside
the floorplan check's 53 +/- 2%.

Unit timing
-----------

``pdec_value_unpacker`` at three lanes was synthesized alone with the flow's
script and settings (flow/synth.tcl, LVT, RVT and SLVT, 700 ps ABC target)
and timed by OpenSTA at SS with an ideal 937 ps clock, 28 ps setup
uncertainty, 5% derate, ``scan_en`` at 0, and 281 ps (30% of the period) at
every other input and output. The netlists carry no wire load.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``read_position`` to ``read_position``
     - +115.6 ps, 23 cells
     - +355.8 ps, 14 cells
   * - ``value_valid`` to ``read_position``
     - -91.7 ps, 23 cells
     - -103.0 ps, 23 cells
   * - worst register to ``read_position``
     - +106.8 ps from ``newest_last``, 24 cells
     - +99.3 ps from ``stored_fill[1]``, 20 cells
   * - worst register to register
     - +105.1 ps, ``read_position[5]`` to ``r_bits[124]``, 26 cells
     - +97.0 ps, ``stored[1]`` to ``lane_offset[7]``, 22 cells
   * - cells, of which flops and clock gates
     - 29,379, 2,731
     - 31,466, 2,776
   * - cell area (um2)
     - 3,424.9
     - 3,643.1

The loop onto ``read_position`` no longer holds the shift. The worst paths
into it now run through the fill: the offered word's byte count is added
and compared ahead of the count decode, as before the change, and from
``in_valid`` the path is as long as it was. Without wires the netlist cannot
show the shift's wire and fanout delay, which made the front the worst route
in the routed block, so the block's gain is not known yet.

We also timed both netlists with a rough wire load of 0.5 fF for each pin of
a net. The loop went from -161.0 ps to +181.1 ps, but the paths through the
fill and the data front read 20 to 90 ps worse than before (worst register
to ``read_position`` -133.6 ps before, -191.4 ps after). The cells were not
sized for that load, so we take these figures as a warning, not a result.

Block synthesis
---------------

``make synth`` (4 threads, 5 to 6 minutes, 1.25 GB peak) on the commit
before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells
     - 122,712
     - 124,715
   * - flops, clock gates
     - 20,080, 111
     - 20,124, 112
   * - cell area, with scan flops (um2)
     - 15,648.3, 17,112.2
     - 15,826.1, 17,293.1
   * - share of the fixed core, macros in
     - 53.8%
     - 54.2%

Checks
------

* A random stream against the old window (own bench, 2,000,000 cycles with
  full words and 2,000,000 with short ones, random stalls, finishes and
  resets) compared front, flags, fill, done, ready and start in every cycle
  and found no difference, at the unpacker's sizes and at the hybrid
  decoders' sizes. With the offered word's flags unmasked it failed at
  cycle 30.
* The unpacker with both windows side by side ran the twelve bench runs and
  found the same outputs and a one-hot count in every active cycle.
* ``signoff run signoff/pdec.toml --only rtl`` needs the final database
  (``build/pdec/final/pdec.odb``) and stopped without it. With a scratch
  configuration that names the synthesized database instead, the check
  proved all 441 outputs, 20,239 register next states and 1,069 macro inputs
  of the new netlist equal to the RTL (6 min 47 s, 3.2 GB peak).
* ``signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants``
  (``-j 4``) before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench runs
     - 12 of 12
     - 12 of 12
   * - ``bench_throughput_pct`` (workload cycles)
     - 95.72 (36,317)
     - 95.72 (36,317)
   * - coverage, lines
     - 97.31% (2,713 of 2,788)
     - 97.36% (2,767 of 2,842)
   * - coverage, branches
     - 96.82% (1,157 of 1,195)
     - 96.88% (1,179 of 1,217)
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

Every bench case took the same number of cycles as before. The mask by
``in_valid`` only clears flags of the word on offer, which lie at or above
the fill when it acts. With it removed, the side-by-side check flagged 18
cycles of the workload run, 5 of ``delta`` and 144 of ``stall_both``, and
those runs still passed in the same number of cycles. We kept the mask,
because nothing proves that the unpacker never reads a flag at or above the
fill. The uncovered
lines and branches are the same list. The survivors are mutants 10, 15 and
17 as before, and no mutant of the draw lies in the new branch of the
window.

Not run
-------

Placement, clock tree and routing were not run on the changed RTL, nor
were gatesim, equiv and the model tests. The fill path is the next one to
shorten, for example by comparing against the stored and the offered fill
apart and choosing by ``peek`` last.

Late select of the word on offer
--------------------------------

With the flags and the fill in registers, the paths into ``read_position``
still ran through the fill. ``peek`` (the FIFO head's valid, gated by the
window state) chose between the stored fill and the stored fill plus
``in_bytes``, and between the stored flags and the flags with the word on
offer, ahead of every compare in the unpacker. The valid from
``u_page_reader.stream_fifo[2]`` therefore waited for the whole step
decision, and the stored fill passed the adder and the same mux.

The unpacker now decides its step twice, in ``fill_view[0]`` from the held
words alone and in ``fill_view[1]`` with the word on offer, and the window's
new ``offer`` output (its ``peek``) selects at the end:

* The window gives ``held_fill``, ``held_flags`` and ``held_done`` beside
  ``offer_fill``, ``offer_flags`` and ``offer_done``. Its combined outputs
  are unchanged.
* Each view has its own fill compares (``fits``, the 4 and 8 byte tests of
  the DICTIONARY phase, ``varint_complete``, ``block_present`` and
  ``varint_overlong``), varint stop, ``data_select``, ``varint_select``,
  ``block_select`` and step decision, collected in a ``decision_t``.
* The window takes ``consume_select`` and ``offer_consume_select``. Each
  selects among the candidates of the read position, the slot flag and the
  stored fill, and ``offer`` picks one of the two results. The flag
  register's count is still chosen by ``peek`` ahead of its shift.
* The rest of the step (emit, finish, next phase, counts and loads) is
  selected by ``offer`` in the unpacker.
* The one-hot group ends (``end_select``) are decoded once from registers
  and shared by both views.

No register was added. The loaded varint and width fields still use the
window's combined flags. The hybrid decoders keep the plain window, where
``offer`` is tied low and the offered figures equal the held ones.

Unit timing
~~~~~~~~~~~

Same unit script and settings as above. The middle column is a fresh
synthesis of commit 53fb69d, which gave the same netlist figures as the
first run. Depth counts the cells of the path.

.. list-table::
   :header-rows: 1

   * - figure
     - plain window
     - flag register (53fb69d)
     - late select
   * - ``read_position`` to ``read_position``
     - +115.6 ps, 23 cells
     - +355.8 ps, 14 cells
     - +318.5 ps, 14 cells
   * - ``value_valid`` to ``read_position``
     - -91.7 ps, 23 cells
     - -103.0 ps, 23 cells
     - +95.2 ps, 17 cells
   * - ``value_mode`` to ``read_position``
     - not measured
     - -104.8 ps, 23 cells
     - +95.0 ps, 17 cells
   * - ``value_bytes`` to ``read_position``
     - not measured
     - -109.0 ps, 20 cells
     - -108.3 ps, 23 cells
   * - ``stored_fill`` to ``read_position``
     - n/a
     - +99.3 ps, 20 cells
     - +116.8 ps, 22 cells
   * - worst register to ``read_position``
     - +106.8 ps from ``newest_last``, 24 cells
     - +99.3 ps from ``stored_fill[1]``, 20 cells
     - +99.5 ps from ``bit_offset[1]``, 23 cells
   * - worst register to register
     - +105.1 ps, 26 cells
     - +97.0 ps, ``stored[1]`` to ``lane_offset[7]``, 22 cells
     - +93.7 ps, ``miniblocks[2]`` to ``stored_fill[5]``, 22 cells
   * - ``value_valid`` to the flag register
     - n/a
     - -106.8 ps, 23 cells
     - -67.9 ps, 21 cells
   * - cells, of which flops and clock gates
     - 29,379, 2,731
     - 31,466, 2,776
     - 32,171, 2,776
   * - cell area (um2)
     - 3,424.9
     - 3,643.1
     - 3,718.4

The valid now reaches the read position in 17 cells:

.. code-block:: text

  281.0  281.0 ^ input external delay
   28.2  314.3 ^ _32552_/Y (AND2x2_ASAP7_75t_L)
   29.3  343.5 ^ _39042_/Y (OA21x2_ASAP7_75t_SL)
   ...   seven BUFx2_ASAP7_75t_SL in a row
   36.6  649.9 v _42743_/Y (AO21x1_ASAP7_75t_R)
   ...
   18.6  805.3 v _58236_/Y (BUFx2_ASAP7_75t_SL)
          95.2   slack (MET)

The mapper drove the wide ``offer`` fanout through a chain of seven
buffers, and it merged the last mux into the OR of the position candidates,
so ``offer`` passes five gates instead of one. The flow's repair after
placement rebuilds such buffer chains as trees.

The worst register paths into ``read_position`` now start at the group
size registers (``bit_offset``, ``lane_offset``) and run through
``end_bits``, ``fits``, ``first_of`` and ``data_select``. They did not gain,
because the held-fill compare is a small part of that path. The stored fill
gained 17.5 ps. The worst register path of the unit lost 3.3 ps and now ends
at ``stored_fill`` from the header registers through ``block_present``.

``value_bytes`` is as long as before, because the offered word's byte count
is still added to the held fill ahead of the compares. In the block it
comes from the same FIFO head register as the valid, with a smaller fanout.
We tried subtracting the held fill from each byte count first, so that
``value_bytes`` met a compare alone. That gave -79.9 ps from ``value_bytes``,
but ABC merged the subtraction into a three-input compare that lengthened
the register side: ``bit_offset`` to ``read_position`` fell to +79.1 ps, the
worst register path to +73.2 ps, and the unit grew to 32,483 cells. We did
not keep it.

``value_valid`` to any register of the unit is now set by the index
decoder's window, which this step does not touch: -109.4 ps to
``index.window.slot_passed``, against -97.5 ps before. The logic there is
unchanged, so we take the difference as a change in how the valid was
buffered.

With the rough wire load of 0.5 fF per pin the figures moved as follows. The
loop lost 49 ps to the second set of candidates and the mux behind them.

.. list-table::
   :header-rows: 1

   * - figure, 0.5 fF per pin
     - flag register (53fb69d)
     - late select
   * - ``read_position`` to ``read_position``
     - +181.1 ps
     - +132.4 ps
   * - ``value_valid`` to ``read_position``
     - -372.9 ps
     - -101.6 ps
   * - ``stored_fill`` to ``read_position``
     - -169.6 ps
     - -138.4 ps
   * - worst register to ``read_position``
     - -191.4 ps
     - -162.3 ps
   * - ``value_bytes`` to ``read_position``
     - -381.4 ps
     - -328.3 ps
   * - worst register to register
     - -249.0 ps
     - -201.2 ps (index decoder)

Block synthesis
~~~~~~~~~~~~~~~

``make synth`` (yosys on one thread, 5 min 30 s, 1.29 GB peak):

.. list-table::
   :header-rows: 1

   * - figure
     - flag register (53fb69d)
     - late select
   * - cells
     - 124,715
     - 125,864
   * - flops, clock gates
     - 20,124, 112
     - 20,124, 112
   * - cell area, with scan flops (um2)
     - 15,826.1, 17,293.1
     - 16,004.7, 17,471.7
   * - share of the fixed core, macros in
     - 54.2%
     - 54.5%

Checks
~~~~~~

* The window's random stream bench against the plain window ran 2,000,000
  cycles with full words and 2,000,000 with short ones. It now draws the
  two byte counts apart, each within its own fill, gives the plain window
  the one that ``offer`` picks, and also compares ``offer`` with the plain
  window's ``peek`` and the held or offered figures with its fill, flags and
  page end. No difference was found, and the counts differed in 784,178 and
  882,405 cycles with the word on offer in use. A window with the two counts
  swapped failed at cycle 2.
* The unpacker of 53fb69d was bound beside the new one in the testbench, and
  every output, the read position and the phase were compared in every
  cycle of the twelve bench runs. In 352,472 cycles (120,717 with the word
  on offer in use, 7,664 of them with different counts) there was no
  difference. With the two views swapped, ``test=delta`` showed 16
  differences in its first 221 cycles and the testbench failed.
* Yosys ``equiv_make`` and ``equiv_simple -seq 1`` on the two unpackers at
  three lanes, registers paired by name and the clock gate cell modelled as
  an AND, proved all 24,546 paired outputs, register inputs and internal
  signals equal (5 min, 0.24 GB). Only the ``consume_select`` wires, which
  now carry the held count alone, were left unpaired. With the two views
  swapped, 441 stayed unproven (32 after ``equiv_induct``) and the check
  failed.
* ``signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants``
  (``-j 3``, 10 min 50 s, 1.88 GB peak): every bench case took the same
  cycles as before, and its case lines and figures are identical.

.. list-table::
   :header-rows: 1

   * - figure
     - flag register (53fb69d)
     - late select
   * - bench runs
     - 12 of 12
     - 12 of 12
   * - ``bench_throughput_pct`` (workload cycles)
     - 95.72 (36,317)
     - 95.72 (36,317)
   * - coverage, lines
     - 97.36% (2,767 of 2,842)
     - 97.38% (2,784 of 2,859)
   * - coverage, branches
     - 96.88% (1,179 of 1,217)
     - 96.92% (1,195 of 1,233)
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The uncovered lines and branches are the same list, moved by the edit. The
survivors are mutants 10, 15 and 17 as before, in ``pdec_value_queue``,
``pdec_step_counter`` and a clock gate of the ingress. No mutant of the draw
lies in the new code, so the late select is covered by the bench and the
two checks above, not by mutants.

``signoff run build/unit/pdec_synth_rtl.toml --only rtl`` (the scratch
configuration that names the synthesized database, ``-j 3``, 8 min 38 s,
2.9 GB peak) proved all 441 outputs, 20,239 register next states and 1,069
macro inputs of the new netlist equal to the RTL.

Not run
~~~~~~~

Placement, clock tree and routing were not run on the changed RTL, so the
effect on the routed -60.7 ps is not known. The wire-load figures are rough
and the netlist was not sized for them. The equivalence with 53fb69d was
checked on the RTL with a model of the clock gate, not on netlists.

Open points:

* ``value_bytes`` to ``read_position`` (-108.3 ps in the unit) is now the
  longest port path into the read position.
* ``value_valid`` still reaches the flag register through the slot enable
  and the flag shift (-67.9 ps).
* Registers to ``read_position`` are bounded by the group size decision
  itself (+99.5 ps), which the late select does not shorten.

Placement of the trial
----------------------

The trial (both steps) was placed with ``make place`` at 4 threads in its
own folder, beside the fourth routing's detailed route, and compared with
the placement of the present RTL (``make place``, 8 threads, same flow). Its
clock tree stage was stopped after a few minutes, because the router beside
it then had less than 1 GB of memory to spare. Ideal clocks, flow SDC, SS,
worst paths of the ``clk`` group:

.. list-table::
   :header-rows: 1

   * - figure
     - present RTL
     - trial
   * - WNS / TNS
     - -10.94 ps / -20.67 ps
     - -10.85 ps / -29.09 ps
   * - worst endpoint
     - ``u_value_unpacker.window.slot_passed``
     - ``u_rep_decoder.phase[1]``
   * - value unpacker window among the 12 worst
     - ``slot_passed`` -10.9 ps, ``read_position[2]`` -3.1 ps,
       ``read_position[3]`` and ``[4]`` +3.9 to +4.6 ps
     - none
   * - other endpoints among the 12 worst
     - repetition and definition decoders' ``run_left`` (-5.9 to +4.4 ps)
     - repetition decoder's ``phase``, window ``draining`` and outputs
       (-10.8 to +2.6 ps), the index decoder's window ``draining`` (-7.0 ps)
       and counts

On placement estimates the trial takes the value unpacker's window out of
the worst paths, and the limit moves to the level and index decoders, whose
windows keep the plain byte shift. The placement figure alone does not show
the routed gain, since the present RTL's loop grew from -10.9 ps here to
-47 ps at the clock tree stage and -60.7 ps after routing.

The trial's clock tree stage was then run at 8 threads (``make grt`` in its
folder, from the 4-thread placement), with the fourth routing stopped.
Against the present RTL at the same stage (fourth routing, 8 threads):

.. list-table::
   :header-rows: 1

   * - figure at the clock tree stage
     - present RTL
     - trial
   * - WNS / TNS at SS
     - -47.15 ps / -2.74 ns
     - -40.86 ps / -1.74 ns
   * - hold at SS and FF
     - +14.8 ps
     - +14.4 ps
   * - register skew of the tree, SS / FF
     - 41.4 / 39.1 ps
     - 35.6 / 30.5 ps
   * - worst path
     - stream FIFO head valid to ``u_value_unpacker.window.read_position[3]``
     - stream FIFO head valid to ``u_value_unpacker.index.window.read_position[4]``

At the global route stage, after its repair (same run):

.. list-table::
   :header-rows: 1

   * - figure at global route
     - present RTL
     - trial
   * - WNS / TNS at SS
     - -76.81 ps / -19.47 ns
     - -44.57 ps / -5.95 ns
   * - hold, worst
     - +3.32 ps
     - -2.66 ps (left to the post-route repair)
   * - overflow, usage
     - 0, 24.88%
     - 0, 26.02%
   * - cells
     - 132,487
     - 135,758

The value unpacker's own window leaves the worst paths here too. The same
stream FIFO valid now limits the index decoder's window (-40.9 ps, and
-36.3 ps into its ``draining``), and the repetition decoder's loop from its
read position follows at -27.5 ps. Both keep the plain window, so the same
late select in the index decoder is the next step. The worst paths at global
route were not listed in this run.

Coverage weakness
-----------------

In this work the zero-group branch of the bit-packed run header in the RLE
decoder (``case_short_packed`` with ``front[6:1]`` zero) was found to be
counted as covered only through evaluations between clock edges. In the
workload, ``stall_meta`` and ``nesting`` runs, instrumented on the RTL without
the change, it never holds at a clock edge. The dictionary case has since had a chunk
added with empty bit-packed runs in its repetition, definition and index
streams (one-byte and two-byte headers). With cover properties sampled at
the clock edge on a scratch copy of the decoder, ``test=dictionary`` now
takes the one-byte form 138 times in the level decoders and 64 times in the
index decoder, against none before in any run, and a planted fault in the
branch (an empty run read as one group) fails ``test=dictionary`` and the
three stall runs. Deleting the branch outright is still not seen by the
bench, since an empty run then costs one cycle more through the multi-byte
path and gives the same output. Empty RLE repeat runs, which the interface
document also accepts, were then added to the same chunk (one-byte and
two-byte headers, one and two value bytes). The same kind of cover
properties counted 240 of them at a clock edge in the level decoders and 112
in the index decoder in ``test=dictionary``, and two planted faults (an empty
repeat run read as one item, or as its header bytes alone) each fail
``test=dictionary`` and the three stall runs. No case has an empty repeat run
at width 0, and the cover for a header that waits for its value bytes was
never hit. The cover properties stay on scratch copies and are not in the
repository.

Late select in the hybrid decoders
----------------------------------

At the clock tree stage of the trial the limit moved to the index decoder's
window. ``u_page_reader.stream_fifo[2].fifo.head_valid_reg`` reached
``u_value_unpacker.index.window.read_position[*]`` at -40.9 ps and its
``draining`` at -36.3 ps, and the repetition decoder's loop from its own read
position back to it followed at -27.5 ps. The hybrid decoders still used
the plain window, in which the valid masks the word on offer ahead of the
byte shift, and the read position drives the shift, the fill subtract and
the whole run header decode on its way back to itself.

A trial, kept as runs/rtl_index_window.patch against commit b2ecce1 and not
applied, gives the hybrid decoders the unpacker's late select and moves
the shift out of their loop:

* Every window now registers its fill. The plain window's branch is gone.
* The word on offer is shifted in whether or not it is valid. The held
  front clears its bytes by ``read_position`` alone, so in_valid meets the
  front only at the last mux.
* The first front byte and the flags of the next cycle are taken from this
  cycle's shift (which now reaches ``CONSUME_MAX`` bytes past the front) by
  the late count into a head register, with the offered bytes joined in
  their own cycle by the registered one-hot position.
* ``pdec_rle_decoder`` decides its step in ``fill_view[0]`` and
  ``fill_view[1]`` from the head register, the flags and the fill, and
  ``offer`` selects the ``decision_t`` last. Run values, counts and packed
  items still come from the shifted front.

The mask first took ``shift_position``, whose fanout to the shift put five
buffers on the loop (+144.2 ps). Taking ``read_position`` gained 27 ps.

Two earlier versions were dropped. A register of the whole front, loaded
from the next stored word through its own shift, took the loop to +401.6 ps
but grew each decoder by about 50% (5,310 to 8,088 cells in the index
configuration). Doubling the decision on a shifted front without the head
register fixed the valid paths but left the loop at +96.8 ps (index) and
+123.1 ps (repetition), worse than before.

Unit timing
~~~~~~~~~~~

Same script and settings as above, ``pdec_rle_decoder`` at three lanes
synthesized alone with ``INDEX`` 1 and 0, and ``pdec_value_unpacker`` as a
whole. The before column is a fresh synthesis of commit b2ecce1.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - index: ``in_valid`` to ``read_position``
     - -100.5 ps, 19 cells
     - +275.2 ps, 10 cells
   * - index: ``in_valid`` to ``draining``
     - -63.8 ps, 18 cells
     - +314.6 ps, 10 cells
   * - index: ``read_position`` to ``read_position``
     - +141.2 ps, 22 cells
     - +155.5 ps, 21 cells
   * - index: worst register to ``read_position``
     - +118.0 ps from ``lane_offset[0]``, 19 cells
     - +110.4 ps from ``bit_offset[1]``, 19 cells
   * - index: ``in_data`` to ``read_position``
     - -36.4 ps, 19 cells
     - -40.6 ps, 19 cells
   * - index: cells, area (um2)
     - 5,310, 631.3
     - 6,449, 741.6
   * - repetition: ``in_valid`` to ``read_position``
     - -87.5 ps, 19 cells
     - +253.5 ps, 12 cells
   * - repetition: ``in_valid`` to ``draining``
     - -85.7 ps, 22 cells
     - +278.8 ps, 10 cells
   * - repetition: ``read_position`` to ``read_position``
     - +137.7 ps, 20 cells
     - +171.6 ps, 19 cells
   * - repetition: worst register to ``read_position``
     - +110.2 ps from ``stored``, 20 cells
     - +113.4 ps from ``stored_fill[3]``, 19 cells
   * - repetition: cells, area (um2)
     - 5,881, 670.0
     - 7,034, 802.9
   * - unpacker: ``value_valid`` to ``index.window.read_position``
     - -106.1 ps, 21 cells
     - +209.6 ps, 12 cells
   * - unpacker: ``value_valid`` to ``index.window.draining``
     - -81.8 ps, 23 cells
     - +253.5 ps, 10 cells
   * - unpacker: index ``read_position`` loop
     - +107.5 ps, 21 cells
     - +151.2 ps, 20 cells
   * - unpacker: ``value_valid`` to any index register
     - -109.4 ps, ``slot_passed``
     - -46.6 ps, ``items[30]``
   * - unpacker: worst register to register
     - +93.7 ps, ``miniblocks[2]`` to ``stored_fill[5]``
     - +98.6 ps, ``index.shift_position[4]`` to ``index.run_left[28]``
   * - unpacker: cells, area (um2)
     - 32,171, 3,718.4
     - 33,832, 3,903.5

The valid paths gain 270 to 400 ps and no longer bind. The loop gains
14.3 ps in the index configuration, 33.9 ps in the repetition one and
43.7 ps in the unpacker, because it still runs through the held-front mask,
the flag chain and the fill compares. The loops now start at
``read_position`` only, and ``shift_position`` no longer reaches it.
``in_valid`` to ``out_items`` (+11.9 and +7.9 ps) and ``in_data`` through
the head register's offered bytes are the longest port paths left.

Checks
~~~~~~

* A random stream bench compared the old and the new decoder in both
  configurations every cycle (outputs, ready, front, fill, the chosen byte
  count and finish), with random stalls, short last words, empty streams and
  resets. The final RTL ran seeds 1 and 2 for 2,000,000 cycles and seed 8
  for 1,000,000 in each configuration with no difference. The word on offer
  was in use in about 76% of cycles and the two counts differed in 21,000
  (repetition) and 38,000 (index) of them. A decoder with the two views
  swapped failed at cycle 332, and a window that staged by the held count
  alone failed at cycle 73. A head register that did not reload from
  in_data while the window held no word failed at cycle 977,751 of seed 5,
  which is where the empty-window rule came from.
* ``signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants``
  (``-j 3``, about 18 min): every bench run has the same case lines, cycles
  and figures as the CI run of b2ecce1, and ``lock`` was not applicable in
  this checkout. ``python3 -m pytest -q tests`` passed 179 tests.

.. list-table::
   :header-rows: 1

   * - figure
     - b2ecce1
     - after
   * - bench runs
     - 12 of 12
     - 12 of 12
   * - ``bench_throughput_pct`` (workload cycles)
     - 95.72 (36,317)
     - 95.72 (36,317)
   * - coverage, lines
     - 97.45% (2,786 of 2,859)
     - 97.48% (2,827 of 2,900)
   * - coverage, branches
     - 97.00% (1,196 of 1,233)
     - 97.06% (1,220 of 1,257)
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 26 of 30, 20 of 20

Survivors 10, 15 and 17 are the earlier ones. Survivor 29 is new: ``working``
inverted inside the offered view's ``ran_out`` of the repetition decoder.
It can change a step only while that decoder's output is held, or when its
stream runs short on the word on offer. Which bench case could reach that
was not worked out, and no test for it has been written yet.

Not run
~~~~~~~

``make synth`` on the change, ``signoff run ... --only rtl``, an equivalence
proof between the old and new decoder, and placement were not run, so the
block cell count and the gain in the routed block are not known. From the
unit figures the three decoders add about 3,450 cells and 376 um2, which
would put the fixed core near 55.3% (an estimate, before scan flops), above
the floorplan check's 55%. ``make synth`` was
later run on the trial (one thread): 130,132 cells against 125,864, a cell
area of 16,369.6 um2 (17,843.8 um2 with scan flops) against 16,004.7, which
puts the fixed core at about 55.3% with the macros, outside the floorplan
check's band of 53 +/- 2%. The window's ``newest_bytes`` register and its
``fill`` and ``done`` outputs are now read by no instance.

Block trial with the select copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch was applied on top of the page reader select copies
(runs/rtl_shift_trial.rst) and built from an empty build folder at
8 threads, first on the flow of commit e642fc9 and then again from the
clock tree with the split gate change (runs/clock_split_gates.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - select copies alone
     - with the late select
   * - cells after synthesis
     - 126,411
     - 130,054
   * - cell area with scan flops, share of the core
     - 17,478.3 um2, 54.5%
     - 17,859.4 um2, 55.4%
   * - placement, WNS / TNS
     - -31.62 ps / -2.93 ns
     - -4.44 ps / -14.3 ps
   * - clock tree stage, all paths
     - -66.20 ps / -5.37 ns
     - -76.40 ps / -2.80 ns (input skid, runs/clock_split_gates.rst)
   * - clock tree stage, register to register
     - -66.20 ps
     - -53.2 ps
   * - global route, after repair
     - -81.78 ps / -15.86 ns
     - stopped in the repair at -242.8 ps (input skid)

The worst register paths at the tree stage now run from the definition
decoder's ``window.shift_position[5]`` to its ``run_left`` (-53.2 ps with
the fix, -46.5 ps in the first tree), so the late select gains about 13 ps
on the decoders' loops at this stage and the shift position's fanout still
limits them. The floorplan check fails on the synthesized netlist
(``floorplan/utilisation``: 55.4% of the core against 53 +/- 2), which
would fail CI.

The bench passed 15 of 15 items with the same cycles, coverage was 97.49%
of lines and 97.06% of branches, and mutants 28 of 30 and 20 of 20. Mutant
29 (``working`` inverted in the offered view's ``ran_out`` of the
repetition decoder) is now caught by two repetition-level pages of the
errors case whose run header is cut at the end of a 33-byte stream, so that
the shortage is found on the word on offer. Those pages are in the bench of
every version.

The patch stays unapplied: it puts the core outside the floorplan band for
about 13 ps at the tree stage.
