Page reader shift select copies
==============================

The fifth routing's setup and slew misses start at one byte-shift select net
of the page reader's aligner (146 loads, over 500 ps of slew after routing).
The change gives each 32-bit slice of the aligner its own copy of the shift
and source select registers (``a_shift_slice[0..7]``,
``a_source_slice[0..7]``) and builds the rotator as five byte-rotate steps,
each byte's step selected by its slice's copy.

The first version was built to global route in an earlier session and kept
on a branch that did not survive the replacement of the build machine. The
change was written again from its description and built twice more. It is
merged with the clock tree change of runs/clock_split_gates.rst.

RTL checks
----------

.. list-table::
   :header-rows: 1

   * - figure
     - fifth routing's RTL
     - first version
     - present version
   * - bench items, workload cycles
     - 15 of 15, 36,317
     - 15 of 15, 36,317
     - 15 of 15, 36,317
   * - coverage, lines and branches
     - 97.45%, 97.00%
     - 97.46%, 97.00%
     - 97.45%, 97.00%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - cells after synthesis
     - 125,864
     - 125,405
     - 126,411
   * - cell area with scan flops, share of the core
     - 17,471.7 um2, 54.5%
     - not kept
     - 17,478.3 um2, 54.5%

The present figures are from ``signoff run signoff/pdec.toml --only
lock,design,bench,coverage,mutants -j 3`` on the change, with the errors
case's two new repetition-level pages in the bench. The survivors are
mutants 10, 15 and 17 as before. ``signoff run ... --only rtl`` with a
scratch configuration that names the synthesized database (the check needs
the final one otherwise) proved all 441 outputs, 20,295 register next
states, the clocks and resets of 20,023 registers and 1,069 macro inputs of
the new netlist equal to the RTL (440 s).

Flow
----

``make grt`` from an empty build folder. The first version ran at 8 threads
on the flow of commit e642fc9. The present version ran at 4 threads to the
end of placement, was stopped in the tree repair, and was built again from
the tree at 6 threads with the split gate change.

.. list-table::
   :header-rows: 1

   * - stage, WNS / TNS at SS
     - fifth routing's RTL
     - first version
     - present version
   * - placement
     - -10.85 ps / -29.1 ps
     - -5.37 ps / -11.6 ps
     - -31.62 ps / -2.93 ns
   * - clock tree stage
     - -40.86 ps / -1.74 ns
     - -50.19 ps / -4.17 ns
     - -66.20 ps / -5.37 ns
   * - global route, after repair
     - -44.57 ps / -5.95 ns
     - -63.31 ps / -9.97 ns
     - -81.78 ps / -15.86 ns
   * - hold at global route
     - -2.66 ps
     - +4.79 ps
     - -0.63 ps
   * - overflow, cells
     - 0, 135,758
     - 0, 135,827
     - 0, 137,383

Placement of the present version left the definition and repetition
decoders' windows as the worst paths (``u_def_decoder.window.draining`` at
-31.62 ps), where the first version had them within 6 ps; the two
placements differ from the start, since the rotator is built differently.
At the clock tree stage every path in the top 12 is a hybrid decoder's
loop: the repetition decoder from its window's ``read_position[5]`` to
``run_left`` and ``phase`` (-61.2 ps), and the stream FIFO head's valid to
the index decoder's window (-66.2 ps). No page reader path is among them.

At global route the repair ended at -81.78 ps. A report on the saved
database (global routes again with the same layer adjustments,
``estimate_parasitics -global_routing``) read -81.74 ps and TNS -18.38 ns,
and its 40 worst endpoints are all in the hybrid decoders: the repetition
decoder's ``phase``, ``run_left`` and window ``draining`` (-81.7 ps), the
index decoder's ``items_left``, ``run_left`` and ``draining`` (-73.6 ps),
and the definition decoder's (-69.1 ps), with one value unpacker register
(``u_values[100]``, -64.2 ps) among them. The page reader is off the list,
as in the first version. The global-route figure is 18 ps worse than the
first version's and 37 ps worse than the fifth routing's RTL at the same
stage, all of it in those loops, whose placement moves from run to run.

The worst path also pays for its clock paths. On the tree stage's database
(placement estimates, -61.2 ps on the same path) the launching
``u_rep_decoder.window.read_position[5]`` and the capturing ``phase[1]``
sit in two free-register groups (``clkgroup_191`` and ``clkgroup_197``,
426.1 to 431.8 and 423.6 to 428.7 ps at SS midway) whose clock paths part
at the trunk's second level. With the 5% derates the launch clock counts
453.9 ps and the capture clock 412.1 ps (with a useful-skew buffer), and the
common path gives back 19.5 ps, so about 22 ps of the miss is derate on the
clock paths that the two registers do not share. Keeping a decoder's
registers under one trunk tap, so that its paths share more of the tree,
was not tried.

Not run
-------

Detailed routing, finish and sign-off were not run on the change: routing
takes about five hours and did not fit the time left. The routed figure of
the shift select net, which cost about 80 ps at the fifth routing, is
therefore not known yet.
