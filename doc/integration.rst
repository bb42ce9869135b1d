PDEC integration notes
======================

PDEC is a flat hard block, one in each of the sixteen slices. It sits between
the slice's LPDDR5X memory controller, on its north edge, and the DMA engine,
on its south edge, and runs on the channel clock at 1.067 GHz. Its outline is
a 4:1 rectangle with pins on the two long edges only. It has three value
lanes and nine SRAM macros, and the first synthesis gives a core near
106 x 425 um. The final outline and every measured
figure are in the run records and the README. The ports and the behaviour at
them are specified in the interface document.

Clock
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - ``clk`` in mode ``func``
     - 937 ps (1.067 GHz), the memory channel's clock
   * - ``clk`` in mode ``shift``
     - 10 ns (100 MHz) on the same pin
   * - uncertainty allowed for
     - 28 ps setup, 8 ps hold
   * - clock pin
     - centre of the north edge

The block has one clock domain and no generated clock. Its tree is built
inside, from the ``clk`` pin, and it contains its own clock gates. The port
budgets below count from the mean clock arrival at the block's registers,
not from the ``clk`` pin. The chip's clock tree must therefore balance the
neighbours' registers against the block's insertion delay, and any skew
left between them comes out of the port budgets.

Reset
-----

``rst_n`` is active low and can change at any time relative to ``clk``. Both
edges are synchronised inside by two flops, so ``clk`` must run while
``rst_n`` is low, and ``rst_n`` must stay low for at least three rising edges.
Its path from the pin to the first flop is held within one clock period, and
it has no hold requirement. The outputs are undefined from power-up until
the first reset has acted, so the chip must apply a reset with the clock
running before it uses the block.

The block can be reset alone while its neighbours run. Up to three transfers
can still complete on each port after the reset is captured, and none then
completes until the block is out of reset. The memory controller must then
start again with a packet boundary and a chunk start, and the DMA engine must
drop a chunk that ended without ``tlast``. The interface document gives the
cycles.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Ports
     - Outside delay
     - Inside budget
     - Neighbour
   * - ``s_axis_*`` inputs, ``m_axis_*_tready``
     - 420 ps
     - 489 ps, less derates
     - memory controller (north) and DMA engine (south)
   * - ``s_axis_tready``, ``m_axis_*`` outputs
     - 375 ps
     - 534 ps, less derates
     - memory controller (north) and DMA engine (south)
   * - scan inputs in ``shift``
     - 45% of 10 ns
     -
     - test controller
   * - scan outputs in ``shift``
     - 40% of 10 ns
     -
     - test controller

The inside budget is the period less the outside delay and the setup
uncertainty. The minimum outside delay is taken as 0 for hold. Every input
is modelled as driven by a ``BUFx2_ASAP7_75t_R`` and every output as loaded by
5 fF. Every input lands in a register and every output comes from one, and
there is no combinational path from an input to an output. The ready inputs
are held to the same 420 ps as the page input, although they come from the
DMA engine on the south edge.

Pins and edges
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Edge
     - Ports
     - Pins
   * - north
     - ``s_axis_*`` (centred on the edge), ``clk`` and ``rst_n`` (at the
       centre), ``scan_en`` (beside the input bus), ``scan_in[15:0]`` (one
       above each scan strip)
     - 311
   * - south
     - ``m_axis_value_*`` (under the dictionary copies),
       ``m_axis_meta_*`` (east of them), ``scan_out[15:0]`` (one below each
       scan strip)
     - 458
   * - east, west
     - none
     - 0

Every pin is on M5 at the die edge. The block uses every metal layer,
signals on M1 to M7 and its power mesh on M8 and M9, so no chip wiring can
cross it. The exact pin positions are in the hand-off LEF. The SRAM macros
stand in one row along the north edge, so the block's supply current is
highest in its northern half.

Power and bumps
---------------

The block has one supply pair, VDD and VSS, at 0.7 V nominal (0.63 V at SS and
0.77 V at FF), with no power domains or switches. It is fed from bumps on the
chip's 50 um grid, in two rows at y = H/2 - 25 um and H/2 + 25 um, centred in
x, with VDD and VSS alternating along each row and between the rows. A row
holds ``floor(W / 50)`` bumps for a die W wide, which is eight at the 428 um of
the first synthesis. The block's grid lands on each bump through the three M9
straps of that bump's net inside a 16 um square landing pad.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Estimate at three lanes, eight bumps a row
     - Workload
     - 1.25 times
   * - power (SRAMs at one access a cycle, 25 mW of logic)
     - 82 mW
     - 103 mW
   * - current a rail
     - 117 mA
     - 146 mA
   * - current a bump
     - 15 mA
     - 18 mA

The block's static drop, measured from the landing pads, is at most 3% of
the supply at 1.25 times its power, under the sustained workload for the
frozen design and under the power virus after the ECO. Drops add across the
hierarchy, so the chip's package, bumps and any chip-level grid must fit in
their own share of the supply budget, outside the block's 3%. The measured
power and drop are in the run records.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``scan_en``
     - 0 in function and 1 to shift, when it also opens every clock gate
   * - ``scan_in[k]``
     - input of chain k, north edge
   * - ``scan_out[k]``
     - output of chain k, south edge

There are 16 chains of equal length to within one flop, each over one
vertical strip of the die. The flops have a QN output only, so each chain
inverts at every stage. The two reset synchroniser flops are not scanned,
and the SRAM macros are not tested through the chains. Shift runs at 100 MHz
on ``clk``. The chain order is in the hand-off netlist.

Hand-off views
--------------

``make views`` builds the abstract, the timing models and the constraints
from the final database into ``build/pdec/views/``. The layout, netlist and
parasitics come from the finishing stages into ``build/pdec/final/``. After
the virus ECO the same views are built from the ECO database. The timing
models are written one corner a session, from the functional SDC without its
driving cell, and carry neither the derates nor the port budgets, which the
integrating level applies.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - File
   * - layout
     - ``pdec.gds``
   * - abstract
     - ``pdec.lef``
   * - timing model
     - ``pdec_ss.lib``, ``pdec_tt.lib``, ``pdec_ff.lib``
   * - netlist with scan
     - ``pdec.v``
   * - parasitics
     - ``pdec.spef``
   * - constraints
     - ``pdec_func.sdc``, ``pdec_shift.sdc``

The hand-off also includes the power-virus page stream, which is the
testbench's ``test=virus`` case in ``tests/cases/virus``, and the static drop
results, which sign-off writes for each level under ``build/signoff/``.
Sign-off judges the drop at the measured power against 2.4% of the supply,
which is the 3% limit at 1.25 times that power, because static drop is linear
in current.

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
* Figures that rest on the SRAM macros are estimates, because the PDK has
  only a typical Liberty view for them.
