Scan order after the clock tree
===============================

The chains are stitched by location at global placement, before the tree
exists, so each chain steps back and forth between leaves of the tree. A step
is a bare QN-to-SI wire, and where the next register is clocked later than
the one before it, the step misses hold at FF. The first routing attempt on
commit 0d8b129 spent 15,415 hold buffers at the clock tree stage, most of
them on scan inputs, and its detailed routing ran out of memory.

We now order each chain again once the tree is built (flow/scan_order.tcl,
sourced by the clock tree repair stage). A chain keeps its registers, strip
and ports. Its leaves go in bands of falling FF arrival, 10 ps wide, so that
no step goes to a leaf clocked more than one band later. Within a band the
leaves, and within a leaf the registers, are taken nearest first. A step over
8 um gets a BUFx2 beside its launching register, so that the longer wire does
not load the register's functional fanout.

Trials
------

Each trial read the tree database of the frozen RTL (``5_1_tree.odb``, 4
threads), ordered the chains and re-estimated placement parasitics. Hold is
counted against the 15 ps margin of the hold repair, setup at SS.

.. list-table::
   :header-rows: 1

   * - order
     - chain wire (mm)
     - scan inputs under 15 ps
     - their sum short (ns)
     - hold endpoints failing
     - setup WNS (ps)
     - setup TNS (ns)
   * - by location (as stitched)
     - 31.1
     - 5,744
     - 66.0
     - 6,524
     - -69.2
     - -57.1
   * - bands of 10 ps, leaves north to south
     - 85.5
     - 865
     - 8.4
     - 1,627
     - -97.1
     - -90.2
   * - bands of 10 ps, nearest first
     - 52.2
     - 985
     - 10.3
     - 1,757
     - -84.4
     - -85.7
   * - bands of 20 ps, nearest first
     - 50.0
     - 1,223
     - 15.0
     - 2,002
     - -82.0
     - -75.8
   * - bands of 10 ps, nearest first, 796 buffers on steps over 8 um
     - 52.2
     - 914
     - 9.6
     - 1,691
     - -77.7
     - -64.5

Setup fell with the order alone because a long step loads the launching
register's QN, which also drives its functional fanout. The worst path after
ordering started at such a register. The buffers on long steps took back most
of that loss, and the last row is what the flow runs.

The worst remaining scan-input misses are the chain heads. The port's minimum
input delay counts from the mean clock arrival, and a chain now starts at its
latest register, so the head misses by that register's lead over the mean.
The hold repair of ``repair_timing`` stalls on these endpoints: in the first
run of this stage it mended hold TNS from -9.2 ns to -1.5 ns in 1,600
iterations and then added buffers with no gain, and once more at -0.19 ns.
It was stopped by hand. Port endpoints now get their delay chains
(flow/port_hold.tcl) before the hold repair.

Clock tree stage
----------------

``make cts`` (4 threads) on the same tree, with the new order and the port
chains ahead of the hold repair::

   scan_order: 16 chains, steps to a clock over 5 ps later 129 (was 1767),
     latest step 9.8 ps (was 20.2), length 52208 um (was 31127 um),
     11 buffers swept, 796 isolation buffers
   port hold: 2011 delay buffers on 599 endpoints
   [INFO RSZ-0032] Inserted 2961 hold buffers.
   tns max -31504.40
   worst slack max -55.98
   worst slack min -15.24

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - hold and scan buffers
     - setup WNS (ps)
     - setup TNS (ns)
     - cell area (um2)
   * - commit 0d8b129, stitched order
     - 15,415
     - -118
     - -21.1
     - 26,894
   * - frozen RTL, new order
     - 5,768 (2,961 hold, 2,011 port, 796 on long steps)
     - -56.0
     - -31.5
     - 26,738

The hold repair still went on adding buffers after hold TNS had stopped
moving (at -0.91 ns, for about 1,500 endpoints), but it then reached a worst
hold slack of +6 ps and ended by itself. The worst hold left (-15.2 ps) is on a
port path. The worst setup paths are the same decoder paths as before the
order.

Not done: the shift-mode timing and the scan shift simulation on the routed
netlist with the new order. Both run in ``make signoff``.
