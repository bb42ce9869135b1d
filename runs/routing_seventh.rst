Seventh build: register swaps at the tree stage
===============================================

The sixth routing's post-route ECO found its largest setup gain in moving
the scan registers at both ends of near-critical paths to SLVT, which the
resizer never does because its dont-use list bars every scan register
(runs/routing_sixth.rst). The seventh build makes the same move at the tree
stage, after the Vt and sizing pass and ahead of hold repair, so that hold
repair and routing see the faster registers. It is branch ``seventh``
(commit 55d3794 on the flow of commit 9163d5e), built in its own folder from
the sixth routing's tree database (``5_1_tree.odb``), at the flow's 8
threads.

Change
------

``flow/cts_repair.tcl`` calls ``setup_register_vt 10.0 5.0 3`` from
``flow/vt_swaps.tcl``: every endpoint under 10 ps of setup slack at SS has
its launch and capture registers swapped to SLVT while their hold slack at
FF stays at 5 ps or more, in up to three rounds. The port hold chains then
left the parasitics in a state that ``repair_timing -hold`` refused
(EST-0104), so the placement estimate is made again before it. The swap at
global route that the trial also had is left out, since it moved the worst
path by nothing (-62.4 to -62.6 ps) and stopped the next repair with
EST-0104.

.. code-block:: text

   cts register swaps: round 1: 609 endpoints under 10.0 ps, worst -42.7 ps, 515 registers to SLVT, 0 undone
   cts register swaps: round 2: 143 endpoints under 10.0 ps, worst -24.7 ps, 8 registers to SLVT, 0 undone
   cts register swaps: round 3: 140 endpoints under 10.0 ps, worst -24.7 ps, 3 registers to SLVT, 0 undone

Results
-------

The 8-thread build gave the same figures as the 4-thread trial at both
stages.

.. list-table::
   :header-rows: 1

   * - figure
     - sixth routing's flow
     - seventh build
   * - tree stage, setup WNS / TNS at SS
     - -43.67 ps / -2.93 ns
     - -25.68 ps / -0.64 ns
   * - tree stage, hold (15 ps margin)
     - +14.24 ps
     - +14.31 ps
   * - hold buffers
     - 2,580
     - 4,219
   * - global route, before repair
     - -91.00 ps
     - -72.08 ps
   * - global route, after repair, WNS / TNS
     - -66.07 ps / -12.13 ns
     - -50.84 ps / -7.10 ns
   * - overflow
     - 0
     - 0
   * - cells / design area with macros
     - 136,693 / 27,231 um2
     - 136,865 / 27,235 um2
   * - worst endpoint at global route
     - index decoder's ``run_left[18]``
     - value unpacker's index window ``draining``

The swaps gain 18 ps at the tree stage and 15 ps at global route, for 1,639
more hold buffers and four more um2 of design area. The routed result is
below (Seventh build, routed).

Eighth build
------------

Branch ``eighth`` adds two changes on top and rebuilds from synthesis in a
folder of its own:

- the hybrid decoders' one-slot staged windows (runs/rtl_window_cost.rst),
  which take the core to 54.84% and pass the bench with every cycle count
  unchanged
- a fanout limit of 80 loads in the tree stage's design repair. Every one of
  the worst slew pins of the sixth routing after its ECO sits on a placement
  buffer with 100 to 132 loads, and 80 nets of its tree database are over 80
  loads. A limit of 32 was tried on an earlier RTL and buffered 1,309 nets,
  which raised the failing setup endpoints from 2,141 to 7,722
  (runs/closure_trials.rst).

It was started at low priority beside the sign-off run and is to be judged at
global route against the seventh build.

At the tree stage the eighth build reads:

.. list-table::
   :header-rows: 1

   * - figure
     - seventh build
     - eighth build
   * - placement, setup WNS / TNS at SS
     - -31.62 ps / -2.93 ns
     - +8.02 ps / 0
   * - design repair at the tree stage
     - 186 buffers in 90 nets
     - 343 buffers in 160 nets (79 fanout violations)
   * - register swaps to SLVT
     - 526
     - 461
   * - tree stage, setup WNS / TNS at SS
     - -25.68 ps / -0.64 ns
     - -15.32 ps / -0.09 ns
   * - tree stage, hold (15 ps margin)
     - +14.31 ps
     - +14.61 ps
   * - hold buffers
     - 4,219
     - 3,963
   * - cells / design area with macros
     - 136,865 / 27,235 um2 (global route)
     - 136,490 / 27,254 um2 (tree stage)

The floorplan stage of the eighth build reports 17,615.0 um2 of cells and
54.8% of the core, as the window record found. At global route:

.. list-table::
   :header-rows: 1

   * - figure at global route
     - sixth routing
     - seventh build
     - eighth build
   * - setup before repair
     - -91.00 ps
     - -72.08 ps
     - -51.57 ps
   * - setup after repair, WNS / TNS
     - -66.07 ps / -12.13 ns
     - -50.84 ps / -7.10 ns
     - -35.30 ps / -1.73 ns
   * - hold (not repaired at this stage)
     - -24.59 ps
     - -24.47 ps
     - -1.26 ps
   * - overflow
     - 0
     - 0
     - 0
   * - cells / design area with macros
     - 136,693 / 27,231 um2
     - 136,865 / 27,235 um2
     - 136,513 / 27,267 um2
   * - worst endpoint
     - index decoder's ``run_left[18]``
     - index window's ``draining``
     - repetition decoder's ``run_left[13]``

The eighth build gains 31 ps over the sixth routing's flow at global route
and 15 ps over the seventh. Its detailed route was started at low priority.

Seventh build, routed
---------------------

The seventh build's detailed route (``make route``, distributed, 12
threads, at low priority beside the sign-off run) took 2 h 26 min and ended
with no violation after six iterations (45,129, 7,107, 5,337, 172, 8, 0),
816,421 um of wire and 1,484,261 vias.

The finishing stage on it without the post-route ECO (``make finish
ROUTE_ECO=0``, extracted parasitics, the stage's own timing report) reads
setup -42.09 ps and TNS -4.18 ns at SS, and hold -15.96 ps, which the
post-route ECO repairs. On the sixth routing the same report read
-54.83 ps with the ECO, and sign-off -54.8 ps. The seventh build without
its ECO is thus 21 ps better than the sixth routing without its ECO
(-63.6 ps in sign-off). Neither its post-route ECO nor a sign-off run was
started on it, because the eighth build is ahead of it at every stage.
