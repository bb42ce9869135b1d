Third routing
=============

The integrated run of commit ded4fad (trunk clock tree, useful skew, the
rebuilt supply grid and the value unpacker's issue buffers) was routed from
its global-route database as it stood (``make route``, 6 router threads) and
finished with the flow of commit 6a9a0e6 (the supply-pin fix below). It
is the first routing on the rebuilt grid.

Global route was at -76.8 ps and -19.47 ns at SS, against the rule of
starting detailed routing within about 10 ps. We routed anyway: the worst
paths are the value unpacker's read-position loop, which no repair at the
clock tree stage moved past -46.6 ps on placement estimates, and the ECO,
the IR runs and the hand-off all need a routed database of the present grid
and tree.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed
     - memory (GB)
   * - 0
     - 44,629
     - 55 min
     - 44.1
   * - 1
     - 6,584
     - 77 min
     - 44.1, peak 46.8
   * - 2
     - 5,108
     - 53 min
     - 43.4
   * - 3
     - 240
     - 33 min
     - 42.8
   * - 4 to the end
     - 7, 2, 2, 0
     - 6 min
     - 42.8

Pin access took 7 min 41 s. The whole step took 3 h 44 min (the second
routing, on the old grid, 2 h 48 min), with 780,421 um of signal wire and
1,425,388 vias. The router's peak of 46.8 GB is 3.1 GB above the second
routing's, and the machine swapped about 5 GB while other jobs ran beside
it. The rebuilt grid doubles the M2-to-M5 via stacks (52,441 against
26,023, from the M5 pitch of 2.688 um) and adds the M7 straps, and iteration
0 left 17% more violations than on the old grid. On a 48 GB machine without
swap the router alone would have about 1 GB to spare.

Supply pins of held cells
-------------------------

The first sign-off run of this database stopped its grid check::

   FAIL  grid  6 of 7 items passed
     fail pins: 576 supply pins are on no net of their kind (global_connect
     ties cells that were added late): clkdelay_740/VDD, clkdelay_740/VSS, ...

``global_connect`` skips dont_touch instances (ODB-0383 in every stage's
log), and the clock tree's delay and skew buffers are dont_touch. Their
supply pins sit on the drawn rails, so only the database's connectivity was
missing. flow/finish.tcl now frees them for its ``global_connect`` and stops
when any supply pin is left on no net. The rerun found 0.

Timing after routing
--------------------

Extracted at the finish stage with the flow SDC (OpenRCX, one rules file):

.. list-table::
   :header-rows: 1

   * - figure
     - second routing
     - third routing
   * - setup WNS / TNS at SS
     - -87.1 ps / -41.9 ns
     - -60.7 ps / -11.1 ns (498 endpoints)
   * - hold, SS / TT / FF, both modes
     - -0.8 / -15.6 / -24.5 ps
     - met at every corner (ECO stage's report, below)
   * - slew and capacitance pins, SS / TT / FF
     - 663 / 625 / 754
     - 34 / 33 / 105
   * - SRAM clock pins at FF, before the register mean
     - -9.3 to 55 ps
     - 38.9 to 46.0 ps

Global route read -76.8 ps and routing gave -60.7 ps, 16 ps better, as
expected from the detours that the global router's estimate carries.

The post-route ECO's repair step (flow/route_eco.tcl, 4 threads) on this
database trimmed no SRAM tap, added 17 buffers for 15 slew nets, swapped the
threshold of 281 cells for setup, and found no hold endpoint under its 5 ps
margin in either mode. That took setup to -59.8 ps and 420 endpoints (TNS
-9.6 ns) on estimates, with 34 nets to reroute.
