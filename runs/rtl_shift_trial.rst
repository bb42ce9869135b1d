Page reader shift select copies, global route
=============================================

The fifth routing's setup and slew misses start at one byte-shift select net
of the page reader's aligner (146 loads, over 500 ps of slew after routing).
The trial gives each 32-bit slice of the aligner its own copy of the shift
and source select registers (``a_shift_slice[0..7]``, ``a_source_slice[0..7]``)
and builds the rotator as five byte-rotate steps. It is kept on a branch of
its own (commit 484a84c) and is not merged, because it has no routed result.

On the RTL it gave 179 model tests passing, 15 of 15 bench items with the
same cycles (95.72%), coverage 97.46% and 97.00%, mutants 27 of 30 and 20 of
20 (same survivors), 125,405 cells after synthesis, and the `rtl` proof on
its synthesized netlist (every output and 20,295 register next states).

Flow
----

``make grt`` (8 threads) from an empty build folder on the present flow,
with the trial merged. Synthesis to global route took two hours
(synthesis 4 min, floorplan, grid and placement 29 min, tree 18 min, tree repair 38 min, global
route with repair 31 min). Figures at SS, flow SDC, propagated clocks:

.. list-table::
   :header-rows: 1

   * - stage
     - fifth routing's RTL (read-position trial)
     - with the select copies
   * - placement, WNS / TNS
     - -10.85 ps / -29.1 ps
     - -5.37 ps / -11.6 ps
   * - clock tree stage
     - -40.86 ps / -1.74 ns
     - -50.19 ps / -4.17 ns
   * - global route, after repair
     - -44.57 ps / -5.95 ns
     - -63.31 ps / -9.97 ns
   * - hold at global route
     - -2.66 ps
     - +4.79 ps
   * - overflow, usage, cells
     - 0, 26.02%, 135,758
     - 0, 25.99%, 135,827

A report on the saved global-route database (global routes again, same
layer adjustments, ``estimate_parasitics -global_routing``) read -65.47 ps
and TNS -10.42 ns. The 40 worst endpoints are all in the hybrid decoders'
loops: ``u_rep_decoder.run_left`` and ``out_count``,
``u_def_decoder.run_left`` and ``u_value_unpacker.index.run_left`` and
``items``, starting at their windows' read positions
(``u_rep_decoder.window.read_position[5]`` to ``run_left[6]``, -65.47 ps).
No page reader path is among them.

::

  u_rep_decoder.run_left[6]_reg/D (SDFHx1_ASAP7_75t_L) 1309.42 1374.89  -65.47 (VIOLATED)
  u_def_decoder.run_left[11]_reg/D (SDFHx1_ASAP7_75t_L) 1314.68 1376.15  -61.47 (VIOLATED)
  u_value_unpacker.index.window.active_reg/D (SDFHx1_ASAP7_75t_L) 1294.74 1355.02  -60.27 (VIOLATED)

So the select copies take the page reader off the worst paths at global
route, as the placement figure showed, and the hybrid decoders' loops, which
keep the plain window (runs/rtl_window_timing.rst, late select in the hybrid
decoders), limit the block. The global-route figure is 19 ps worse than the
fifth routing's RTL at the same stage, from those loops; the routed figure,
where the shift select net cost about 80 ps, is not known.

Not run
-------

Detailed routing, finish and sign-off were not run on the trial: routing
takes about five hours and did not fit the time left. The run's database
is kept only in the build folder.
