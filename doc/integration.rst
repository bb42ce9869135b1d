PDEC integration notes
======================

PDEC is a flat hard block, one in each of the sixteen slices. It sits between
the slice's LPDDR5X memory controller on its north edge and the DMA engine on
its south edge, and runs on the channel clock at 1.067 GHz (937 ps). The
outline is 440.64 x 110.16 um, with pins on the two long edges only. Inside
are three value lanes and nine SRAM macros, which stand in one row against
the north edge. The ports and the behaviour at them are specified in the
interface document. The block is not signed off yet, and the open items are
listed with their figures in the sign-off pending list.

The chip team receives the hand-off views below, the routed database, the
power-virus workload and the static drop results at the margin load.

Hand-off views
--------------

``make views`` builds every view from one final database into a ``views``
folder beside it. By default the source is the ECO's database
(``build/pdec_eco/final/pdec.odb``, made by ``make eco``) and the views go to
``build/pdec_eco/views/``. With ``VIEWS_SOURCE=build/pdec/final`` they are
taken from the frozen design into ``build/pdec/views/``. The views are never
committed.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - View
     - File
     - Made by
   * - layout
     - ``pdec.gds``
     - a copy of the GDS that the source stage streamed from the same
       database
   * - abstract
     - ``pdec.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the database
   * - netlist
     - ``pdec.v``
     - ``write_verilog`` on the database, without taps, decaps and fillers
   * - parasitics
     - ``pdec_ss.spef``, ``pdec_tt.spef``, ``pdec_ff.spef``
     - one OpenRCX extraction of the database, copied for each corner
   * - timing model
     - ``pdec_ss.lib``, ``pdec_tt.lib``, ``pdec_ff.lib``
     - ``write_timing_model``, one OpenROAD session for each corner
   * - constraints
     - ``pdec_func.sdc``, ``pdec_shift.sdc``
     - copies of the committed SDC of each mode

Every view has its own make rule, and its inputs are stamped by content, so a
view is rebuilt only when the database, the GDS, a script or an SDC changes.
The views never start the stages that make their source. A missing database
or GDS fails the target, and so does a GDS older than its database.

Parasitics
~~~~~~~~~~

ASAP7 ships one set of extraction rules (``rcx_patterns.rules``), with one
process corner and no separate minimum or maximum wire models. We therefore
extract the database once, with the flow's extraction script, and copy the
result to the SS, TT and FF files, which are byte for byte the same. The
corners differ only in the cell Liberty that the SPEF is read with. The
extraction stops on any signal net without wires, since such a net would
time as an ideal wire. On the frozen database the hand-off SPEF equals the
SPEF that sign-off extracted for itself, apart from the date line.

Timing model
~~~~~~~~~~~~

Each corner's model is written in an OpenROAD session with only that corner's
Liberty loaded, the SPEF and propagated clocks. With several corners loaded,
the fast model would take the slow corner's clock-to-output, and hold misses
at the top would not show. The model is written from the functional SDC with
its ``set_driving_cell`` lines removed. Otherwise the clock driver's delay,
about 25 ps, would be added to every arc, and hold into the block would look
better at the top than it is.

The clocked arcs are referred to the ``clk`` pin and include the block's
clock insertion, which the model also states as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk``. Each input has a scalar setup and
hold value for each edge, the worst over every register behind it. Each output
has a clock-to-output table over its load. The model leaves out:

- the 5% derates (10% on the SRAM arcs) and the clock uncertainty, which the
  integrating level applies (a model written with zero uncertainty was
  identical)
- the port delays, loads and driving cells of the SDC
- ``scan_en`` and the shift mode, because the functional SDC holds
  ``scan_en`` at 0 (the scan inputs keep their setup and hold arcs)
- a hold arc on ``rst_n``, whose hold check is cut in the SDC
- an early clock-to-output: each output has one value a corner, the late
  one, so hold at a receiving register reads a later launch than the
  block's earliest
- power, and the supply pins' function (``VDD`` and ``VSS`` appear without
  arcs)

The model's ``area`` is a cell area (26,899.5 um2 in release 1.0), not the
outline.

Abstract
~~~~~~~~

The abstract gives the outline, the signal pins and the supply pins. Every
layer from M1 to M9 is blocked whole between x = 1.35 and 439.82 um over the
full height, so no chip wire can cross the block. Signals use M1 to M7. The
supply uses the M8 and M9 mesh, and also vertical M7 straps over the whole
cell area, which take about half of the M7 tracks there, and the virus ECO
adds further M7 straps at its hot spots (33 on release 1.0). This misses the
target of supply on M8 and M9 alone. Strips 1.35 um wide at the west edge and
0.82 um at the east edge are left open. The supply pins are the M9 straps
(1.5 um wide, 5 um pitch for each net, 88 of ``VDD`` and 87 of ``VSS`` on
the frozen database). The abstract carries no antenna data, so nets from the
chip into the block must be checked for antennas in the merged GDS.

Layout, netlist and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit has no layout for the fakeram and fakeregfile macros, so they are
empty cells in the GDS, and DRC and LVS of the merged layout see them as
black boxes. The
netlist contains the scan flops and the stitched chains, and the macros as
instances of ``fakeram_256x128``, ``fakeram_256x64`` and
``fakeregfile_64x64``. The kit's Verilog model of the register file has the
wrong ports, and the project's own model (``rtl/models/``) must be used in
simulation.

Both SDCs source the sign-off command's helper (``/opt/signoff/sdc.tcl``),
whose ``at_mean_arrival`` names the register nearest the mean clock arrival
as the reference pin of every port delay. They must be read where that
command is installed, after the netlist and the SPEF, and with
``::clock_tree_built`` set to 1.

Pins
----

Every signal pin is a 0.024 x 0.192 um shape on M5 at the die edge. The
positions below are those of the frozen database, and the ECO keeps the
pins. x counts from the west edge.

.. list-table::
   :header-rows: 1
   :widths: 24 36 10 10 20

   * - Interface
     - Ports
     - Pins
     - Edge
     - x (um)
   * - page input
     - ``s_axis_tdata[255:0]``, ``s_axis_tkeep[31:0]``,
       ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid`` (in),
       ``s_axis_tready`` (out)
     - 292
     - north
     - 58.2 to 114.1
   * - clock, reset and scan enable
     - ``clk``, ``rst_n``, ``scan_en`` (in)
     - 3
     - north
     - 218.8 to 220.4
   * - scan input
     - ``scan_in[15:0]`` (in)
     - 16
     - north
     - 15.0 to 425.6
   * - value output
     - ``m_axis_value_tdata[255:0]``, ``m_axis_value_tkeep[31:0]``,
       ``m_axis_value_tlast``, ``m_axis_value_tvalid`` (out),
       ``m_axis_value_tready`` (in)
     - 291
     - south
     - 276.6 to 332.3
   * - validity and offset output
     - ``m_axis_meta_tdata[127:0]``, ``m_axis_meta_tkeep[15:0]``,
       ``m_axis_meta_tuser[3:0]``, ``m_axis_meta_tlast``,
       ``m_axis_meta_tvalid`` (out), ``m_axis_meta_tready`` (in)
     - 151
     - south
     - 372.5 to 401.3
   * - scan output
     - ``scan_out[15:0]`` (out)
     - 16
     - south
     - 15.0 to 425.6

That is 311 pins on the north edge and 458 on the south edge. ``scan_in[k]``
and ``scan_out[k]`` stand within 0.1 um of the same x, above and below chain
k's strip.

Clock
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - ``clk`` in mode ``func``
     - 937 ps (1.067 GHz)
   * - ``clk`` in mode ``shift``
     - 10 ns (100 MHz), same pin
   * - driver at the chip
     - ``BUFx8_ASAP7_75t_R``
   * - uncertainty allowed for
     - 28 ps setup, 8 ps hold
   * - register insertion (mean), SS / TT / FF
     - 412.4 / 309.7 / 251.1 ps on the release database (own clock skew
       check)

The block has one clock domain and no generated clock. Its tree is built
from the ``clk`` pin and contains the block's clock gates. The port
delays count from the mean clock arrival at the block's registers, not from
the pin, so the chip's tree must balance the neighbours' registers against
the block's insertion, and any skew left between them comes out of the port
budgets. The timing models of release 1.0 (the sixth routing with both
ECOs) give the insertion range as 308.9 to 491.6 ps at SS, 234.7 to
371.9 ps at TT and 192.3 to 304.9 ps at FF (earliest and latest clock pin,
rise and fall).

Reset
-----

``rst_n`` is active low and may change at any time relative to ``clk``. It
enters only the two-flop synchroniser (``pdec_reset_sync``), whose flops are
not scanned, so ``clk`` must run while ``rst_n`` is low, and ``rst_n`` must
stay low for at least three rising edges. Its path to the first flop is held
within one functional period and has no hold requirement. The outputs are
undefined from power-up until the first reset has acted.

The block can be reset alone while its neighbours run. Up to three transfers
can still complete on each port after the reset is captured, and none then
completes until the block is out of reset. The memory controller must then
start again with a packet boundary and a chunk start. No port marks the reset
to the DMA engine, so the system that drives ``rst_n`` must tell it, and it
must drop the chunk that each stream had open. The interface document gives
the cycles.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 36

   * - Ports
     - Outside delay
     - Inside budget at SS
     - Neighbour
   * - ``s_axis_*`` inputs, ``m_axis_*_tready``
     - 420 ps
     - 489 ps, less derates
     - memory controller (north), DMA engine (south)
   * - ``s_axis_tready``, ``m_axis_*`` outputs
     - 375 ps
     - 534 ps, less derates
     - memory controller (north), DMA engine (south)
   * - scan inputs in ``shift``
     - 4.5 ns
     -
     - test controller
   * - scan outputs in ``shift``
     - 4.0 ns
     -
     - test controller

The inside budget is the period less the outside delay and the setup
uncertainty. The minimum outside delay is 0 for hold. Every input is
modelled as driven by a ``BUFx2_ASAP7_75t_R`` and every output as loaded by
5 fF. Every input lands in a register and every output comes from one, and
there is no combinational path from an input to an output. The ready inputs
are held to the same 420 ps as the page input, although they come from the
south edge.

The timing models of release 1.0 give these ranges (ps, rising ``clk`` at
the pin, clock insertion included, clock-to-output at 5.76 fF):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - SS
     - TT
     - FF
   * - input setup, worst
     - -37.0
     - -31.1
     - -29.4
   * - input hold, worst
     - 334.9
     - 254.0
     - 208.4
   * - clock to output
     - 484.7 to 589.7
     - 363.1 to 431.5
     - 293.5 to 340.6

The large hold values come from the insertion, because the capturing
registers are clocked that much after the pin. A neighbour whose registers
the chip's tree balances to the block's registers launches later than that.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``scan_en``
     - 0 in mode ``func``, 1 in mode ``shift``, where it also opens every
       clock gate
   * - ``scan_in[k]``
     - input of chain k, north edge
   * - ``scan_out[k]``
     - output of chain k, south edge

Sign-off holds ``scan_en`` by case analysis in each mode. There are 16 chains
of equal length to within one flop, each over one vertical strip of the die.
The flops have a QN output only, so each chain inverts at every stage. The
SRAM macros are not tested through the chains. The chain order is in the
hand-off netlist.

Power and bumps
---------------

The block has one supply pair, VDD and VSS, at 0.7 V nominal (0.63 V at SS and
0.77 V at FF), with no power domains or switches. It is fed from bumps on the
chip's 50 um grid, in two rows at y = H/2 - 25 um and H/2 + 25 um, with VDD
and VSS alternating along each row and between the rows. Each bump's 16 um
landing pad covers three M9 straps of its net, and sign-off takes each
strap crossing inside a pad as a source (``signoff/pdec.bumps.toml``).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Row (y of the feed points)
     - VDD bumps, x (um)
     - VSS bumps, x (um)
   * - lower (30.08 um)
     - 44.07, 144.07, 244.07, 344.07
     - 96.57, 196.57, 296.57, 396.57
   * - upper (80.08 um)
     - 94.07, 194.07, 294.07, 394.07
     - 46.57, 146.57, 246.57, 346.57

The x values are the middle of each pad's three feed points.

The limit is a static drop of at most 3% of the supply at 1.25 times the
block's power, under the sustained workload for the frozen design and under
the power virus after the ECO. Drops add across the hierarchy, so the chip's
package, bumps and grid must fit in their own share of the supply budget,
outside the block's 3%. Sign-off judges the drop at the measured power
against 2.4%, which is the same limit because static drop is linear in
current.

Every power figure below rests on the typical-only Liberty views of the SRAM
macros and is an estimate. All were read in the sign-off run of release 1.0
(``make signoff`` at commit 6f0c36c, the sixth routing with its post-route
ECO, and the virus IR ECO on it).

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Figure
     - Value
     - Run
   * - power, ``test=workload``
     - 104.63 mW
     - ``signoff run signoff/pdec_ir_estimate.toml --only power,ir``
   * - static drop, ``test=workload``
     - VDD 2.06% (14.4 mV), VSS 1.51% (10.6 mV)
     - same run
   * - power, ``test=virus``
     - 130.95 mW
     - ``signoff run signoff/pdec_virus.toml --only power,ir``
   * - static drop, ``test=virus``
     - VDD 2.29% (16.1 mV), VSS 1.83% (12.8 mV)
     - same run
   * - static drop, ``test=virus``, after the ECO
     - VDD 2.27% (15.9 mV), VSS 1.81% (12.7 mV)
     - ``signoff run signoff/pdec_eco_ir_estimate.toml --only power,ir``
   * - drop at 1.25 times the workload, frozen design
     - VDD 2.58%, VSS 1.89%
     - ``make ir-margin`` on the workload run
   * - drop at 1.25 times the virus, after the ECO
     - VDD 2.83%, VSS 2.26%
     - ``make ir-margin`` on the ECO's virus run

The sign-off runs use stand-in configurations that give the register file
0.001 mW in place of the specification's zero, because sign-off stops on a
zero macro power. Over the steady windows at TT (the project's power check
on the release database), the virus draws 101.35 mW and the heaviest
legal stream found, the virus's own plain pages played as a model stream,
101.62 mW, so the virus does not yet draw the most.

Other hand-off items
--------------------

- The routed database: ``build/pdec_eco/final/pdec.odb`` after the ECO, and
  ``build/pdec/final/pdec.odb`` with its DEF for the frozen design.
- The power-virus workload: the testbench's ``test=virus`` run, whose page
  stream and expected outputs are in ``tests/cases/virus/`` (``input.hex``,
  ``value.hex``, ``meta.hex``, ``ideal.hex``), written by
  ``python3 -m model.make_cases``.
- The static drop at the margin load: ``make ir-margin`` reads a sign-off
  run's power and ir results and scales each rail's drop to 1.25 times the
  power, against 3%. ``IR_SIGNOFF`` names the run folder.

Views of release 1.0
--------------------

``make views`` ran on the virus IR ECO's database of release 1.0 at 2
threads, in the checkout of the release's sign-off run, and took 5 min 25 s
with a peak of 2.41 GB.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Size (bytes)
   * - ``pdec.gds``
     - 197,543,592
   * - ``pdec.lef``
     - 137,916
   * - ``pdec.v``
     - 17,449,494
   * - ``pdec_{ss,tt,ff}.spef``
     - 209,985,941 each
   * - ``pdec_ss.lib``, ``pdec_tt.lib``, ``pdec_ff.lib``
     - 681,379, 680,027, 679,561
   * - ``pdec_func.sdc``, ``pdec_shift.sdc``
     - 3,181, 3,148

The abstract has 771 pins, with 88 ``VDD`` and 87 ``VSS`` straps on M9, and
each model has 771 pin bits. The figures of the Clock and Port timing sections
above are read from these models. The models were not read back into a
top-level timing run for this release, and the checks below were made on
the second routing's views only.

Views of the second routing
---------------------------

We built the views once from the second routing's database, with
``make BUILD=<scratch> VIEWS_SOURCE=<scratch>/pdec/final THREADS=3 views`` in
a checkout of commit 33b178e with this version of the view scripts. The
scratch folder's ``pdec/final`` held links to the second routing's final
files. The whole target took 5 min 7 s.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - File
     - Size (bytes)
     - Time
     - Peak memory
   * - ``pdec.gds``
     - 182,621,764
     - copy
     -
   * - ``pdec.lef``
     - 137,914
     - 12.7 s
     - 0.9 GB
   * - ``pdec.v``
     - 17,572,525
     - 3.2 s
     - 0.5 GB
   * - ``pdec_{ss,tt,ff}.spef``
     - 221,569,863 each
     - 51.7 s, one extraction
     - 0.9 GB
   * - ``pdec_ss.lib``
     - 681,347
     - 73.8 s
     - 2.3 GB
   * - ``pdec_tt.lib``
     - 680,022
     - 81.8 s
     - 2.3 GB
   * - ``pdec_ff.lib``
     - 679,554
     - 82.1 s
     - 2.3 GB

The checks that we ran on them:

- The netlist equals the one that the finishing stage wrote.
- The technology LEF, ``pdec.lef`` and each model were read in OpenROAD with
  a top netlist that holds one ``pdec`` instance, and ``report_checks``
  timed the model's setup, hold and clock-to-output arcs at each corner. The
  LEF has 771 pins and the model 771 pin bits, with the same names.
- In OpenSTA, the netlist with ``pdec_ss.spef`` and then ``pdec_ff.spef``
  left 0 drivers unannotated. The table compares its worst slack with
  sign-off's run on the same database. We have not traced the two
  differences. The worst hold at FF is on a page-buffer SRAM's write data
  and rests on the macros' typical-only view, so it is an estimate.

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - Mode, corner, check
       - OpenSTA on the views
       - sign-off
     * - ``func``, SS, setup
       - -87.1 ps (TNS -41.9 ns)
       - -93.5 ps (TNS -53.45 ns)
     * - ``func``, SS, hold
       - -0.80 ps
       - -0.80 ps
     * - ``func``, FF, hold
       - -24.50 ps
       - -24.50 ps
     * - ``shift``, FF, setup
       - 920.25 ps
       - 920.25 ps
     * - ``shift``, FF, hold
       - -13.43 ps
       - -24.50 ps

- ``make views`` stopped with its message when the database was missing,
  when the GDS was missing, when the GDS was older than the database, and
  when the database had no wires (the clock tree stage's database).

Known limits
------------

* Physical types are INT32, INT64, FLOAT and DOUBLE only. BOOLEAN, INT96 and
  byte arrays are not decoded.
* Pages must arrive decompressed. The header's CRC and statistics are not
  checked.
* Nesting is limited to four list levels and definition levels to 15.
* A dictionary holds at most 256 entries of 64 bits or 512 of 32 bits.
* A page holds at most 8,192 body bytes behind a header of at most 128 bytes.
* After an error the rest of the chunk is discarded, because its offsets
  cannot be resynchronised.
* Offsets are 32-bit, and a chunk that would pass 2^31 - 1 ends in error.
* With three lanes, plain 64-bit pages decode at 24 bytes a cycle, below the
  32 bytes a cycle of the input, and delta pages at 97% of the lane rate.
* Runs of single values decode at one run a cycle, which is a third of the
  lane rate.
* A delta block may have at most 16 miniblocks.
* Holding one output can stop the other output and the input.
