Sixth routing
=============

The present RTL (commit dbd57ed, unchanged since) with the clock groups by
unit (commit ad767c2, runs/clock_unit_groups.rst), routed in full and taken
through the post-route ECO stage for the first time on a database of this
design. The build started from the global-route database of the groups'
trial (build folder of commit 47c1405), whose tree scripts differ from the
checkout's only in comments; the content stamps of the tree, tree-repair
and global-route stages were written again by hand for that reason, and
the routing stage ran from there (``make route``, flow of commit 002ee82).
At global route the design stood at -66.07 ps and -12.13 ns at SS, hold
-24.59 ps at FF, 0 overflow and 136,693 cells, which is outside the rule of
starting detailed routing within about 10 ps of met. It was routed because
no routed database of the present design existed, and the ECO, the
sign-off and the hand-off views all need one.

Detailed route
--------------

Distributed mode, one local worker at 12 threads (flow/detail_route.sh):

.. list-table::
   :header-rows: 1

   * - step
     - violations after it
     - elapsed
   * - pin access (main session)
     -
     - 4.1 min
   * - iteration 0
     - 45,230
     - 27.4 min
   * - 1
     - 7,274
     - 37.5 min
   * - 2
     - 5,323
     - 24.3 min
   * - 3
     - 188
     - 14.2 min
   * - 4 to 7
     - 12, 3, 3, 0
     - 2.4 min

The step took 1 h 46 min (the fifth routing's took 4 h 52 min at the same
thread count), with 816,504 um of signal wire (M2 166,203, M3 291,020, M4
206,110, M5 85,759, M6 60,024, M7 7,386) and 1,484,682 vias. The main
session peaked at 9.8 GB.

The routed database, extracted (OpenRCX, flow SDC, propagated clocks), as
the ECO's first step read it:

.. code-block:: text

   eco before: slow     setup -63.6 ps, 327 ends, tns -8.0 ns  hold 0.0 ps, 0 ends, tns 0.0 ns  slew/cap 21 pins
   eco before: typical  setup 0.0 ps, 0 ends, tns 0.0 ns  hold -8.3 ps, 4 ends, tns -0.0 ns  slew/cap 23 pins
   eco before: fast     setup 0.0 ps, 0 ends, tns 0.0 ns  hold -16.2 ps, 41 ends, tns -0.2 ns  slew/cap 46 pins

Setup at SS reads 2.5 ps better than at global route and about 59 ps better
than the fifth routing's -122.3 ps. The SRAM clock pins came out 32.0 to
52.9 ps ahead of the register mean at FF, so no tap stage was removed.

Post-route ECO
--------------

``make gds`` from the routed database, ECO at 4 threads (flow/route_eco.tcl):

.. code-block:: text

   clock slew clknet_0_clkpart_100_net: 79.3 ps at TT, clkbuf_0_clkpart_100_net to BUFx12_ASAP7_75t_L
   clock slew clknet_2_3__leaf_clkgate_272_net: 63.3 ps at TT, clkbuf_2_3__f_clkgate_272_net to BUFx12_ASAP7_75t_L
   clock slew clknet_0_clkgate_254_net: 57.3 ps at TT, clkbuf_0_clkgate_254_net to BUFx12_ASAP7_75t_L
   clock slew clktrunk_330_net: 114.9 ps at TT, driver BUFx16f_ASAP7_75t_L left as it is
   [INFO RSZ-0038] Inserted 4 buffers in 5 nets.
   [INFO RSZ-0051] Resized 222 instances: 0 up, 0 up match, 0 down, 222 VT
   eco register swaps: round 1: 336 endpoints under 5.0 ps, worst -58.7 ps, 347 registers to SLVT, 0 undone
   eco register swaps: round 2: 215 endpoints under 5.0 ps, worst -39.7 ps, 4 registers to SLVT, 0 undone
   eco hold swaps: round 1: 84 endpoints under 6.0 ps, worst -16.2 ps, 82 swaps, 1 undone, 0 endpoints without a candidate
   eco hold swaps: round 2: 33 endpoints under 6.0 ps, worst -7.8 ps, 3 swaps, 0 undone, 30 endpoints without a candidate
   [INFO RSZ-0032] Inserted 30 hold buffers.
   eco cells: 34 new, 3 resized, 0 moved, 656 threshold swaps, 906 decap and filler placed again
   eco repaired: slow     setup -36.1 ps, 168 ends, tns -2.4 ns  hold 0.0 ps, 0 ends, tns 0.0 ns  slew/cap 21 pins
   eco repaired: typical  setup 0.0 ps, 0 ends, tns 0.0 ns  hold 0.0 ps, 0 ends, tns 0.0 ns  slew/cap 23 pins
   eco repaired: fast     setup 0.0 ps, 0 ends, tns 0.0 ns  hold 0.0 ps, 0 ends, tns 0.0 ns  slew/cap 30 pins

"Repaired" is before the reroute, with the new and changed nets on
placement estimates and every other net on the extraction. The resizer's
threshold swaps took setup from -63.6 to -58.7 ps; the new register swaps
(flow/vt_swaps.tcl) took it to -39.7 ps after one round, and the figure
before the reroute is -36.1 ps (TNS -8.0 to -2.4 ns). Hold swaps mended 55
of the 84 endpoints under 6 ps without a cell, and 30 hold buffers took the
rest. Each round of swaps costs two full timing updates of 138 to 141 s
with the SPEF read again at each corner; the first run of the stage, with
four rounds allowed, had not finished its first round after 15 minutes and
was stopped, and the rounds were cut to two.

The slew and capacitance pins that the extraction shows (21 at SS) are not
mended: ``repair_design`` estimates every net from placement here and found
only 5 slew violations. One trunk net of the tree, clktrunk_330_net (13
loads over 66 x 55 um behind a BUFx16f), read 114.9 ps of slew at TT at its
far sink against 22 ps at its driver, so its wire's resistance sets it.

Reroute
-------

The ECO added and resized cells, so its database must be routed again.
Four attempts on this database:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - every wire taken off, guides as kept in the database, distributed run
     - the worker stopped in guide processing: 126 nets whose guides no
       longer reached their pins (DRT-0218)
   * - every wire taken off, a new global routing (4,106 clock nets, no
       overflow), distributed run
     - the worker stopped on 142 nets (DRT-0218) and then read past the end
       of a pin's access list (an assertion in
       ``GuideProcessor::coverPins``), as on the fifth routing's ECO
   * - as the second, with the stored pin access cleared from every master
       pin and instance terminal
     - 960 nets (DRT-0218); then, with each instance's pattern index unset
       (-1) as well, the same assertion
   * - the design without wires written as DEF and read into a new
       database, the clock trunk at twice the width and spacing, a new
       global routing, distributed run
     - pin access and guide processing passed; the router then stalled
       (below)

The routed database keeps the first routing's pin access and each cell's
pattern index, and a threshold swap gives a cell a new master while its
index still points at patterns of the old one. A database read from DEF
holds no pin access, like the global-route stage's database that the first
routing started from. The 35 trunk nets above the gate level (the clock
port's net and the clkroot, clkrep and clktrunk nets) had no routing rule
of their own and were given twice the width and spacing of each layer for
this run, against the 114.9 ps trunk net.

The fourth attempt's detailed route (12 threads, distributed):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10 to 14
   * - violations
     - 47,164
     - 7,975
     - 6,133
     - 666
     - 382
     - 296
     - 258
     - 241
     - 223
     - 200
     - 187 each

Iteration 0 took about 45 minutes and iteration 2 34.6 minutes, slower than
the first routing's with the register-swap trial beside it at 4 threads.
Of the 187 markers at iteration 10, 180 were LEF58 RECTONLY on the wide
trunk nets (clktrunk_343_net 22, clktrunk_330_net 16 and the others), on
M5 and other layers: M2 to M7 take rectangles only, and a wide wire that
meets a via is not one. The run was stopped after iteration 14, and the
trunk rule was taken out of the flow (flow/eco_regrt.tcl); the next run of
``make gds`` routes the ECO's database again without it. The trunk net's
slew stays open, and a buffer placed between its far sinks, which keeps
the default width, is the next attempt.

Signal slew
-----------

The 46 slew pins of the routed database lie on two nets: net22569 (a
BUFx24, 132 loads over 34.4 x 13.5 um, up to 361.3 ps at SS) and net25114
(a BUFx10, 93 loads over 8.2 x 23.8 um, up to 328.5 ps). Both were buffered
by the placement stage and are judged there on estimates that read them
within the limit.

Register swaps before routing (trial)
-------------------------------------

The register swaps found the largest setup gain of the ECO, so the same
step was tried at the tree stage and at global route on a branch
(``trial-register-vt``), from the groups' tree database (``5_1_tree.odb``)
at 4 threads, beside the reroute. At the tree stage, after the Vt and
sizing pass, the registers of every path under 10 ps went to SLVT while
their hold slack stayed at 5 ps or more:

.. code-block:: text

   cts register swaps: round 1: 609 endpoints under 10.0 ps, worst -42.7 ps, 515 registers to SLVT, 0 undone
   cts register swaps: round 2: 143 endpoints under 10.0 ps, worst -24.7 ps, 8 registers to SLVT, 0 undone
   cts register swaps: round 3: 140 endpoints under 10.0 ps, worst -24.7 ps, 3 registers to SLVT, 0 undone

.. list-table::
   :header-rows: 1

   * - figure at the end of the tree stage
     - flow of this routing
     - with register swaps
   * - setup WNS at SS
     - -43.67 ps
     - -25.68 ps
   * - setup TNS
     - -2.93 ns
     - -0.64 ns
   * - hold (15 ps margin)
     - +14.24 ps
     - +14.31 ps
   * - hold buffers
     - 2,580
     - 4,219

The faster registers cost 1,639 more hold buffers. The first run stopped
after the port hold chains with EST-0104 (inconsistent parasitics state) in
``repair_timing -hold``; a placement estimate made again after the chains
cured it. At global route the swaps took the first figure on the global
routes from -72.08 ps (-91.00 ps on this routing's flow) only to -62.6 ps,
since the worst paths' registers were already SLVT, and the stage stopped
in the next repair with EST-0104 again. The trial was not finished, and
nothing of it is in the flow before routing: a change there rebuilds the
tree, the global route and the routing. It is the first change for the
next build.

Sign-off without the ECO
------------------------

The reroute was stopped and the routed database finished as it is
(``make gds ROUTE_ECO=0``, then ``make signoff ROUTE_ECO=0
SIGNOFF_FLAGS=--record`` at commit 787f34b in a copy of the build folder):
SIGNOFF FAIL on ``pdec``.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - slack
     - fail
     - setup -63.6 ps at SS, 327 of 41,398 endpoints, TNS -7.97 ns (pending
       row); hold +6.9 / -8.3 / -16.2 ps at SS / TT / FF in both modes, 41
       endpoints at FF, from u_value_unpacker.u_values[127]_reg to
       r_min_delta[58]_reg/SI
   * - clocks
     - fail
     - clock slew 63.3 ps at TT (9 of 20,180 pins); port registers at most
       27.4 ps from the mean at SS; insertion 420.2 ps at SS
   * - electrical
     - open
     - slew 21 / 23 / 46 pins at SS / TT / FF, worst 361.3 ps
   * - power, ir
     - open (``tool:``)
     - the register file's zero macro_mw stops the check again; the stand-in
       configurations read 104.57 mW, VDD 2.06%, VSS 1.51% at the workload
       and 130.89 mW, VDD 2.29%, VSS 1.83% under the virus, all passing
   * - rtl
     - open (``tool:``)
     - 179 registers without a partner on the final netlist and one next
       state reported different; on the synthesized netlist (a
       configuration naming ``build/pdec/1_synth.odb``) 6 of 6 items pass
   * - drc, lvs, routing, equiv, gatesim, bench, coverage, mutants,
       crossings, macros, grid, placement, sdc, constrained, exceptions
     - pass
     - DRC 1,355 s on 108 of 540 windows; gatesim 24 of 24 runs

Own checks on the same database (``make own-checks ROUTE_ECO=0``): Vt mix
passes (SLVT 13.4% of 136,693 cells), outline passes (54.5% of the core),
the reset simulation, the input toggles of the virus (all 295 judged input
bits), the dictionary reads (all 3 copies on 256 edges) and the scan shift
simulation (16 chains, 20,178 flops) pass, and the drop at 1.25 times the
workload's power passes for the frozen design (VDD 2.58%, VSS 1.89%, limit
3%). Four fail. The clock skew check fails at SS (68.9 ps over 20,180
registers, latest at u_value_unpacker.r_min_delta[11]_reg; 57.6 ps at TT and
54.2 ps at FF pass). The shift-timing check fails at FF (-16.2 ps, the hold
miss above). The power check fails with 26 runs compared: the virus draws
101.44 mW and the model's virus_pages_long stream 101.70 mW (margin -0.27
mW), as on the second routing. The IR margin check fails on its second
half, because the ECO level's IR run did not run (no ECO database).

The virus IR ECO's routing check (eco/finish.tcl) was killed by the kernel
out of memory at 43.8 GB resident, once beside the sign-off run and once
with only the own checks beside it, so ``pdec_eco`` was not signed off on
this routing, and runs/signoff.csv holds only its bench and synthesis
figures from this run.

Reroute without the trunk rule
------------------------------

``make gds`` at commit 9163d5e routed the ECO's database again through DEF,
with the clock trunk on the default rule (distributed, 12 threads, the tree
stage of the next build beside it at low priority from the second hour):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 44,955
     - 7,236
     - 5,226
     - 234
     - 9
     - 1
     - 1
     - 0

It finished in 1 h 41 min with no violation, 816,454 um of wire and
1,484,592 vias, and a peak of 9.46 GB. The finishing stage then stopped on
1,106 supply pins on no net: a database read from DEF holds no global
connection rules, so ``global_connect`` connected nothing. The stage now
declares the two rules itself (commit 159764c), and the rerun of the
finishing stage alone passed. Its report on the extracted database reads
setup -54.83 ps and TNS -4.19 ns at SS and hold +3.17 ps, against -36.1 ps
estimated before the reroute, so about 19 ps of the ECO's gain was lost to
the new routes.

The virus IR ECO's router check is out of the stage (commit 9163d5e). The
check loaded the whole routed block before it looked at its window and was
killed at 43.8 GB. Without it, ``make eco`` on the sixth routing without its
post-route ECO ran in 2 min 29 s at 2.45 GB and laid 34 supply shapes. The
straps are laid against the technology LEF's spacing tables, and the ECO
level's own sign-off judges them with the DRC deck and the routing check.

``make views`` ran once on that ECO database (2 threads, 7 min 8 s,
2.48 GB). It wrote the GDS, the abstract (``SIZE 440.64 BY 110.16``, supply
pins VDD and VSS on M9), the netlist, three SPEF copies, the Liberty models
at SS, TT and FF, and both SDCs. The FF model gives ``clk`` a
``min_clock_tree_path`` of 200.1 ps. The views were not read back into a
top-level run.

Sign-off with the ECO
---------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 6f0c36c, in a second
checkout of that commit on the same build folder. A checkout of its own
would have rebuilt the ECO's first extraction, since that rule followed
file dates; it is stamped by content now, and its stamp was written by hand
for this build folder, whose extraction came first. SIGNOFF FAIL on
``pdec``:

.. list-table::
   :header-rows: 1

   * - check
     - without the ECO
     - with the ECO
   * - setup at SS
     - -63.6 ps, 327 endpoints, TNS -7.97 ns
     - -54.8 ps, 221 endpoints, TNS -4.19 ns
   * - hold, worst corner
     - -16.2 ps at FF, 41 endpoints
     - +3.17 ps, met at every corner in both modes
   * - clock slew at TT
     - 63.3 ps, 9 pins over
     - 64.7 ps, 9 pins over
   * - signal slew, pins over at SS / TT / FF
     - 21 / 23 / 46, worst 361.3 ps
     - 74 / 96 / 112, worst 375.8 ps at SS
   * - power and drop at the workload (stand-in)
     - 104.57 mW, VDD 2.06%, VSS 1.51%
     - 104.63 mW, VDD 2.06%, VSS 1.51%
   * - power and drop under the virus (stand-in)
     - 130.89 mW, VDD 2.29%, VSS 1.83%
     - 130.95 mW, VDD 2.29%, VSS 1.83%

The worst setup path now runs from the value unpacker's staged window
(``stored_fill[3]``) to its ``widths[7]`` register. DRC, LVS, routing,
equivalence, gatesim (24 of 24), bench, coverage, mutants, crossings,
macros, grid and the constraint checks pass. The power, ir and rtl rows
fail as before, on the faults of the sign-off command.

The slew misses grew. Every one of the worst pins sits on a placement
buffer with 100 to 132 loads (``place28572``, a BUFx24 for 108 loads,
``place21480`` for 100, ``place22569`` for 132), whose new routes through
the DEF round trip came out longer than the first. The ECO's
``repair_design`` judges these nets on placement estimates and leaves them.
The clock pin over the limit is the same register as before, now 1.4 ps
worse, after the leaf wires were routed again.

The own checks of the same run, on the ECO's frozen database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Vt mix
     - pass, SLVT 13.8% of 136,727 cells
   * - clock skew
     - fails at SS (66.3 ps, latest at u_value_unpacker.r_min_delta[1]_reg);
       TT 54.6 ps and FF 47.1 ps pass; 520 useful-skew registers 18.5 to
       22.4 ps late at SS; SRAM clock pins 30.9 to 52.6 ps early at FF;
       port registers -24.9 to +7.9 ps around the mean at SS
   * - shift timing
     - pass, hold +19.9 ps at SS and +6.9 ps at FF on 20,178 scan inputs
   * - reset simulation, outline
     - pass
   * - drop at 1.25 times the power (``flow/checks/ir_margin.py`` by hand
       on the run's two stand-in IR results)
     - pass, VDD 2.58% and VSS 1.89% for the frozen design at the workload,
       VDD 2.83% and VSS 2.26% for the ECO under the virus
   * - power check
     - fails, 26 runs compared in 1 h 38 min: the virus 101.35 mW,
       virus_pages_long 101.62 mW (margin -0.27 mW), nested_pair_flip_long
       101.20 mW
   * - input toggles, dictionary reads, scan shift
     - pass: all 295 judged input bits toggle, all 3 copies read on 256
       edges, 16 chains of 20,178 flops shift in 1,326 cycles
   * - scan chains (``flow/check_scan.py``)
     - fails: ``block property scan_strip_edges missing or not 17 edges``.
       The reroute through DEF builds a new database, and DEF carries no
       block properties, so the stitch stage's record is lost. The chains
       themselves are reported intact (16 chains of 1,261 to 1,262 flops)

``make own-checks`` ended with 8 passed and 3 failed (clock skew, power
check, scan chains).

The virus IR ECO laid 11 M7 straps for VDD with 55 V7 arrays (8,250 cuts)
at the virus's VDD hot spot (230 to 275 um, 80 to 110 um) and 22 for VSS
with 151 arrays (22,650 cuts) over its six VSS regions, and took the
virus's drop from VDD 2.29% to 2.27% and VSS 1.83% to 1.81%. The worst
VDD node stays at the SRAM clock buffer sramclk_357 on the rails, which M7
straps do not reach.

``make views`` on that ECO database then took 5 min 25 s at 2 threads
(2.41 GB); doc/integration.rst gives the models' figures.
