Fifth routing
=============

The design with the value unpacker's read-position change (commits e2d0989
and 7618db1) was routed from the global-route database of its trial, which
make's content stamps took as up to date for the present checkout (same RTL
and the same scripts up to global route). It is the first run of the
routing stage in the router's distributed mode (``make route``, one local
worker at 12 threads, flow of commit b2ecce1).

At global route it stood at -44.57 ps and -5.95 ns at SS, with 0 overflow,
hold -2.66 ps and 135,758 cells (runs/rtl_window_timing.rst). That is still
outside the rule of starting detailed routing within about 10 ps. We routed
it to get the routed figures of the change, to try the post-route ECO on a
routed database of the present design, and because the next limit (the
index decoder's window) needs an RTL change that is not ready.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed
   * - pin access (in the worker)
     -
     - 10.6 min
   * - 0
     - 46,830
     - 67 min
   * - 1
     - 7,216
     - 92 min
   * - 2
     - 5,128
     - 77 min
   * - 3
     - 162
     - 49 min
   * - 4 to 6
     - 4, 4, 0
     - 7 min

The step took 4 h 52 min, with 816,191 um of signal wire (M2 163,918, M3
288,221, M4 204,126, M5 86,846, M6 65,870, M7 7,208) and 1,480,654 vias,
and the antenna check found no violation. The main session peaked at
7.6 GB, the worker at 6.4 GB and the balancer at 0.2 GB
(runs/router_memory.rst).

Timing after routing
--------------------

Extracted at the finish stage (OpenRCX, flow SDC, propagated clocks) and
read again by the post-route ECO's first step:

.. list-table::
   :header-rows: 1

   * - figure
     - global route (estimate)
     - routed, extracted
     - third routing, extracted
   * - setup WNS / TNS at SS
     - -44.6 ps / -5.95 ns
     - -122.3 ps / -19.5 ns (737 endpoints)
     - -60.7 ps / -11.1 ns (498 endpoints)
   * - hold, worst
     - -2.66 ps
     - +0.6 ps (finish); no endpoint under 0 at SS, TT, FF
     - met at every corner
   * - slew and capacitance pins, SS / TT / FF
     -
     - 151 / 151 / 159
     - 34 / 33 / 105

The worst path is a new one::

   u_page_reader.a_shift[1]_reg/QN           69.0  515.8
   place29776/Y (BUFx6f)                     32.2  548.2
   _144211_/Y (INVx4)                        31.1  591.6
   place28527/Y (BUFx24, fanout 146, 124.2 fF) 39.0  631.0
   _144630_/A (NOR2x1), slew 511.7 ps       170.5  801.6   (wire)
   ... 12 cells ...
   u_page_reader.stream_fifo[2].fifo.head_data[229]_reg/D   1429.7   slack -122.3

The page reader's byte-shift select leaves one BUFx24 for 146 loads, and
the routed net reaches its far loads 170 to 264 ps late with a slew of over
500 ps, far above the 320 ps limit (573.8 ps at ``_144630_/A`` in the finish
stage's electrical report). The repair after global routing buffered 38
slew nets on its estimates; whether this net was among the nets within the
limit there was not checked.
Its loads end in the stream FIFO heads, which hold 48 of the 737 failing
endpoints. The rest are the hybrid decoders' loops, as expected after the
read-position change: the repetition decoder's ``run_left`` and
``items_left`` (56), the index decoder's (44 and 11 ``items``), the
definition decoder's ``run_left`` (20), and the ingress configuration
decoder (12). The value unpacker's own window no longer appears.

The slew misses, this net included, are what the post-route ECO's
``repair_design`` is for, so the fifth routing's next step is that stage
rather than a sign-off run of the routed database as it stands.

Post-route ECO
--------------

``make route-eco`` (``ECO_THREADS=4``) ran on the routed database, first
with the edit session on the extracted SPEF:

.. code-block:: text

   eco before: slow     setup -122.3 ps, 737 ends, tns -19.5 ns  hold 0.0 ps, 0 ends  slew/cap 151 pins
   eco before: fast     setup 0.0 ps, 0 ends, tns 0.0 ns         hold 0.0 ps, 0 ends  slew/cap 159 pins
   sram taps: 0 delay stages removed
   clock slew clknet_0_clkpart_5_net: 64.4 ps at TT, clkbuf_0_clkpart_5_net to BUFx12_ASAP7_75t_L
   clock slew clknet_0_clkgate_236_net: 86.4 ps at TT, clkbuf_0_clkgate_236_net to BUFx12_ASAP7_75t_L
   clock slew u_ingress.config_fifo.slot\[0\].entry_clock: 58.1 ps at TT, driver ICGx1_ASAP7_75t_R left as it is
   [INFO RSZ-0034] Found 12 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 12 nets.
   [INFO RSZ-0051] Resized 231 instances: 0 up, 0 up match, 0 down, 231 VT
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco repaired: shift mode hold 5.0 ps, 0 ends under 5 ps
   eco cells: 13 new, 2 resized, 0 moved, 231 threshold swaps, 260 decap and filler placed again
   eco nets: 30 to reroute, 0 without a guide
   eco repaired: slow     setup -33.4 ps, 142 ends, tns -1.9 ns  hold 0.0 ps, 0 ends  slew/cap 0 pins
   eco repaired: fast     setup 0.0 ps, 0 ends, tns 0.0 ns       hold 0.0 ps, 0 ends  slew/cap 0 pins

Buffering the twelve slew nets, the shift select among them, took setup
from -122.3 ps to -33.4 ps and TNS from -19.5 ns to -1.9 ns, with the new
and changed nets on placement estimates until they are routed. Every slew
and capacitance miss went, and hold stayed met in both modes.

The reroute first ran in the distributed mode of the routing stage. Its
worker stopped in guide processing with an assertion
(``GuideProcessor::coverPins``, an index past the end of a pin's access
list) after the main session had found access for the 5,699 pins of the
changed cells, and the stage failed as it should when a helper process
dies. The ECO's reroute therefore runs the plain router
(``ECO_ROUTE_DISTRIBUTED`` is 0, 8 threads).

The picture runs/routed_fifth.png is the finish stage's
``build/pdec/final/pdec_large.png`` of this routing before the ECO, scaled
to 1,000 pixels wide (``convert -resize 1000x -colors 256``).

Sign-off of the routed database
-------------------------------

``signoff run signoff/pdec.toml --only
parasitics,corners,slack,clocks,electrical,routing -j 6`` on the finished
database before the ECO (``build/signoff/pdec_timing``):

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - slack
     - open (pending row)
     - setup -122.3 ps at SS, 737 of 41,286 endpoints, 19.48 ns in all;
       hold +20.8 / +13.6 / +0.6 ps at SS / TT / FF in both modes
   * - electrical
     - open (pending row)
     - slew 151 / 151 / 159 pins at SS / TT / FF, worst 578.3 ps at FF
   * - clocks
     - fails only on the pending row ``pdec:clocks:slew/*``, which no longer
       covers a miss and was removed
     - clock slew 51.2 ps at TT (limit 60); port registers at most 21.1 ps
       from the mean at SS; insertion 418.6 ps at SS
   * - routing, parasitics, corners
     - pass
     - 0 router violations, 816,192 um of wire, 1,480,654 vias

The clock slew miss of the third routing (68.5 ps) is gone without any
repair. ``signoff run ... --only drc,lvs -j 12`` on the same GDS: DRC passes
(3 of 3 items, 1,404 s, the deck on 108 of the die's 540 windows, with
261,648 markers in the 15 rules that stock blocks break too, which are not
judged), and LVS passes (7 of 7 items, 594 s; the macros are black boxes taken as their LEF
pins, and the kit has no LVS deck, so the GDS's metal and vias were traced
to the cells' pins). The bench on the netlists, power and IR were not run
on this database.

Own checks
----------

``make clock-skew vt-mix shift-timing outline-check`` on the finished
database before the ECO (extracted with flow/checks/extract.tcl):

.. code-block:: text

   clock_skew: SS insertion 400.0 to 442.8 ps, mean 418.6 ps, skew 42.8 ps over 20124 registers (balanced tree)
   clock_skew: SS useful skew on 219 registers, 18.7 to 38.0 ps behind their tree arrival; with them the registers span 45.9 ps
   clock_skew: SS port registers -10.6 to +21.1 ps around the mean (1024 registers)
   clock_skew: FF SRAM clock pins 31.9 to 48.6 ps ahead of the registers' mean (11 pins)
   clock_skew: FF PASS, insertion 257.0 ps mean, skew 36.3 ps
   CLOCK SKEW PASS: SS, TT and FF
   VT MIX PASS: SLVT 13.4% of 135758 cells, limit 35%
   shift_timing: FF PASS, 20122 SI pins, worst setup 5338.3 ps, worst hold 0.8 ps, parasitics extracted (pdec.spef)
   SHIFT TIMING PASS: SS and FF
   PASS floorplan/utilisation: 54.5% of the core (17472 um2 of cells, 8193 um2 of macros, 47061 um2 of core), target 53 +/- 2
   OUTLINE CHECK PASS

The balanced tree's skew at SS, 53.5 ps on the third routing, is 42.8 ps
here, inside the plan's 50 ps, and its pending row was removed.

ECO reroute with the plain router
---------------------------------

The plain router (8 threads) then started from the ECO's database with the
30 changed nets unrouted. It treats the ECO as a new routing of the whole
die: pin access over all 83,825 instance groups (19.4 min), track
assignment (1.3 min), and an iteration 0 over every clip, whose memory grew
as in a full routing:

.. code-block:: text

   Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:11:54, memory = 19144.80 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:24:16, memory = 38518.50 (MB).

At that rate iteration 0 alone would take about two hours and the full 40
to 47 GB, so the run was stopped at 44.6 GB, and there is no rerouted ECO
database yet. Neither router mode serves the ECO's reroute as it stands: the
distributed worker stops on the new pins, and the plain router needs the
memory and time of a full routing. Routing only a window around the changed
nets, or a distributed run of an ECO that adds no cell, was not tried.

The reroute was run once more to its end (``make build/pdec/6_2_eco.odb
ECO_ROUTE_THREADS=8``, plain router). Pin access took 15.0 min and found
access for every pin of the 674 unique instances (``#stdCellPinNoAp = 0``).
Iteration 0 then stopped 17.9 min in, at 20% of the clips and 38.6 GB:

.. code-block:: text

   Completing 10% with 0 violations.
   elapsed time = 00:09:40, memory = 19201.63 (MB).
   Completing 20% with 0 violations.
   elapsed time = 00:17:51, memory = 38604.74 (MB).
   [ERROR DRT-1231] Pin u_meta_packer.g_bitmaps\[2\].word\[122\]_reg/SE does not have access point

The ECO did not touch that pin. The register, its row neighbours, its
five signal nets and their wires are the same in ``6_route.odb`` and in
the ECO's database, its scan-enable net (``net30494``, 52 pins) is not
among the 30 rerouted nets, and the database holds a preferred access
point for the pin. In a stored copy of the router's source (``FlexDR::main``,
not necessarily the installed release), a run in which any net already
has wires rips up only nets with violations in iterations 0 to 2, and
ends at the first iteration with no marker. That is why iteration 0 reports
no violation, but every clip is still built, and the memory grows as in a
full routing. The sign-off command's closing notes describe the same stop
on untouched nets, with the cure of destroying those nets' wires and
running again. Here one such run costs 33 min to reach the point of
failure, and the number of pins like this one is not known, so it was not
tried. The memory, 38.6 GB at a fifth of the clips and 44.6 GB in the run
before, leaves no room on this machine either. The ECO stays out of the chain, and the
fifth routing's finished database, before the ECO, is the one signed off.
