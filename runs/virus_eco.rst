Virus IR ECO on the second routing
==================================

The ECO stage (``make eco``) adds supply metal at the static-IR hot spots
of the power virus on the frozen design's final database. We tried it on
the second routing's database, which still has the old grid (M8 and M9 at
1.5 um on a 5 um pitch, M5 at 5.4 um in the cell area, no M7 straps). The
virus map came from sign-off's power and IR checks on that database, run
with the stand-in limits (0.001 mW for the register file) at
``test=virus``. The new grid's database was not ready, so the stage has not
run on it.

Stage
-----

- ``eco/hotspots.py`` reads ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
  of the virus run. It refuses a run that was not made on the start
  database (by checksum) or not at ``test=virus``. A pin is hot when its
  drop is over the limit of the ECO level's limits (2.4% at the run's power,
  which is 3% at 1.25 times). When no pin is over it, the worst 1% of pins
  are taken. Hot pins are binned on 5 um tiles, and touching tiles make one
  region.
- ``eco/supply_straps.py`` tries M9, then M8, at 2.0 to 0.5 um, on the
  layer's tracks across each region and 5 um beside it. Regions that get no
  M8 or M9 metal then get vertical M7 straps of 0.544 um (the widest width
  in the M7 width table) at 2.688 um for each net, on M7 tracks. A strap
  is cut wherever it would come within the layer's spacing of any shape
  (0.08 um beside and 0.1 um at the ends on M7), and the longest piece that
  reaches into a hot region and crosses at least two straps of its own net
  on M8 is kept. Each crossing gets a V7 array at a cut pitch of 0.08 um
  (V8 at 0.114 um for M8 and M9 straps).
- ``eco/finish.tcl`` runs ``global_connect`` and ``check_power_grid``,
  writes the database, DEF and netlist, and runs the router's checker
  (``drt::check_drc``) over the new straps. A marker on M7 to M9 that
  touches a new strap stops the stage. The GDS is streamed by
  ``flow/stream_gds.py`` as for the frozen design.

The straps take only free M7 space and cut no signal wire, so no signal net
has to be rerouted, and the stage has no reroute step.

Why M8 and M9 get nothing
-------------------------

Both meshes already stand at the deck's limits on both grids. On the old
grid a VDD and a VSS strap of 1.5 um share each 5 um of M8 and of M9, which
leaves 1.0 um between them. The technology LEF asks for 1.0 um beside any
strap wider than 1.0 um over a run longer than 1.8 um, and it takes the
wider of the two wires, so even a narrow strap in the gap would need 1.0 um
on each side. On the new grid M8 is at the deck's widest strap (2.0 um on
6 um) and M9 is unchanged. On the second routing's database the stage found
no M8 or M9 position in any region, which agrees with the plan (Power,
Grid): with M8 and M9 at the deck's limits the ECO can add metal only lower
down.

Hot spots
---------

The trial on the second routing's database, with the virus map of the
present testbench (130.2 mW):

.. list-table::
   :header-rows: 1

   * - net
     - worst pin
     - pins over 16.8 mV
     - regions
     - largest regions (um)
   * - VDD
     - 27.5 mV at ``clkdelay_1311`` (246.4, 106.4)
     - 2,107
     - 3
     - 240 to 260 x 80 to 110 (the level queue macros and the channel
       between them), 55 to 70 x 95 to 110 (channel between two page buffer
       macros)
   * - VSS
     - 22.6 mV at ``clkdelay_1312`` (246.4, 106.7)
     - 3,388
     - 10
     - 290 to 305 x 75 to 110 (channel between the dictionary copies of
       lanes 0 and 1), 100 to 115 x 75 to 100 and 55 to 70 x 70 to 110
       (channels between page buffer macros)

The first trial read the map of an earlier virus run on the same database
(109.8 mW, an older testbench) and found one VDD region (240 to 260 x 85 to
110 um, 503 pins over 16.8 mV) and three small VSS regions around the
level queue macros.

Metal added
-----------

.. list-table::
   :header-rows: 1

   * - trial
     - M7 straps (VDD, VSS)
     - length (um)
     - area (um2)
     - V7 arrays, cuts
     - M8, M9
   * - first map, earlier strap choice
     - 12, 11 (x from 235.1 to 265.2 um)
     - 983.0, 886.5
     - 534.8, 482.3
     - 390, 42,120
     - none
   * - present map
     - 24, 47 (x from 29.9 to 309.9 um)
     - 1,996.0, 3,515.5
     - 1,085.8, 1,912.4
     - 1,152, 124,416
     - none

The first trial ran an earlier version of ``supply_straps.py``, which kept
the longest free piece of a line even when it did not reach the hot region.
Four of its 23 straps (all VSS) end below the hot regions. The present
version keeps only pieces that reach into a region.

Drop before and after
---------------------

Both columns are ``signoff run --only power,ir`` at ``test=virus`` with the
present testbench, on a configuration equal to
``signoff/pdec_eco_ir_estimate.toml`` but for its files, at ``-j 3``. The
power is 130.21 mW in both runs.

.. list-table::
   :header-rows: 1

   * - rail
     - frozen database
     - after the first trial
   * - VDD
     - 27.5 mV (3.93%) at ``clkdelay_1311``
     - 26.1 mV (3.72%) at ``clkdelay_1311``
   * - VSS
     - 22.6 mV (3.22%) at ``clkdelay_1312``
     - 21.4 mV (3.06%) at ``clkdelay_1312``

::

   FAIL  ir           0 of 2 items passed, 656 s      (frozen database)
   drop/VDD  3.9291 % (at most 2.4), 27.5 mV at clkdelay_1311 (246.429, 106.38)
   FAIL  ir           0 of 2 items passed, 609 s      (after the first trial)
   drop/VDD  3.7216 % (at most 2.4), 26.1 mV at clkdelay_1311 (246.429, 106.38)

The straps lower the whole column by about 1.3 mV but leave its shape.
Along x = 245 to 248 um the VDD drop rises from 3.6 mV at the bump row
(y = 30 um) to 18.2 mV at y = 80 um and 19.4 mV at y = 100 um, and then
jumps by 8 mV in the top row. That last step is on the rails: the worst cell
sits 3.2 um from the channel's only VDD strap on M5 (x = 249.6 um, 5.4 um
pitch on the old grid). M7 straps cannot reach it. Clearing it needs M5
straps in the channel with stacks down to the rails, which cut M3 and M4
signal tracks and would need the incremental reroute that the stage does
not have. The new grid's M5 pitch of 2.688 um addresses the same step.

Runs
----

Every run used a scratch build folder that holds the second routing's
final database, on commit 33b178e with this stage added, at 3 threads,
timed by ``/usr/bin/time -v``. The detailed router of another run held up
to 46 GB at the same time.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - ``supply_straps.py`` (first map, present map)
     - 1 min 27 s, 2 min 4 s
     - 0.57 GB
   * - ``finish.tcl`` up to the written database, DEF and netlist
     - 1 min 59 s
     - 2.1 GB
   * - router check with the route guides in place
     - about 3 min
     - 16.6 GB
   * - GDS
     - 13 s
     - 0.77 GB
   * - ``signoff run ... --only power,ir`` (each)
     - 10 to 11 min
     - 2.5 GB
   * - ``signoff run ... --only frozen``
     - 3 min 12 s
     - 4.7 GB

The router check found 183 markers in its window on the first trial's
straps, all on M2 to M4 (125 end-of-line keep-out, 32 metal spacing, 10
end-of-line spacing, 8 corner spacing, 8 minimum width) and none on M7 to
M9. The same window of the frozen database was not checked, so we do not
know how many of them the checker reports there too. Twice the check was
ended by the machine while the router of the other run held most of the
memory, once right after it had printed its count. ``finish.tcl`` now drops
the route guides before the check, and without them the check had reached
5.2 GB when it was ended.

The frozen check on the first trial passed with the table of
``signoff/pdec_eco.toml`` (start database and files pointed at the scratch
folder)::

   PASS  frozen       21 of 21 items passed, 190 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2

The two rerouted nets are the supply nets, the only nets that the stage
changes. ``hotspots.py`` refused the workload's IR run (``not the workload
test=virus``) and a start database other than the one that the run read.

Not checked
-----------

- The present map's straps were laid (table above) but not written out,
  streamed or signed off, because the other run's router held the memory
  until the end of this work. The drop after the ECO is therefore known
  only for the first trial.
- ``make eco`` has not run through in one piece. The first run stopped on a
  Tcl error in the marker listing, which now reads the checker's report,
  and the next two were ended by the machine in the router check. The
  first trial's database, DEF and netlist were then written by the steps of
  ``finish.tcl`` before the check, and its GDS by the stage's stream
  command (``stream_gds: wrote ..., 240 cells``).
- Timing after the ECO. The straps add coupling to M7 wires beside them and
  area capacitance to M6 wires below them. No cell or signal wire changed.
- The DRC deck and sign-off's routing check on the ECO database.
- The stage on the new grid, where M7 already carries straps at 2.688 um
  in the cell area but not over the macros.
