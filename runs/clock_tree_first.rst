First clock tree
================

``make cts`` (8 threads) on the placement of commit 0d8b129 with the scripts
of commit caadb50. The tree stage took 8 minutes and the repair stage 36.

Tree
----

The tree builder alone left 142 ps of register skew at SS. The SRAM clock
pins were taken off ``clk`` first and hung on taps of their own afterwards.
The balance step then delayed early clock gates and early leaves::

   clock tree slow: 19485 registers, latency min 369.0 mean 440.6 max 511.1 ps, skew 142.1 ps
   clock balance gate: target 498.9 ps, stage 22.0 ps, 219 delay buffers
   clock balance gate: target 499.5 ps, stage 17.9 ps, 58 delay buffers
   clock balance leaf: target 490.0 ps, stage 17.9 ps, 1045 delay buffers
   clock balance leaf: target 490.0 ps, stage 16.6 ps, 165 delay buffers
   clock balance leaf: target 490.0 ps, stage 17.9 ps, 23 delay buffers
   clock final slow: 19485 registers, latency min 476.7 mean 492.3 max 519.2 ps, skew 42.5 ps
   clock final fast: 19485 registers, latency min 271.3 mean 283.7 max 305.8 ps, skew 34.5 ps

The SRAM clocks arrive 32 to 48 ps before the register mean at FF (the plan
asks for about 40). The level-queue register files are the latest, at 32 ps.
These figures are the flow's placement estimates with clock wires on M5, not
extracted ones.

Setup and the clock gates
-------------------------

With propagated clocks the worst setup slack fell from -22.9 ps (ideal
clocks) to -214 ps, and 45 of the 109 clock gate enables failed. Each
gate's clock pin arrives 110 to 180 ps before the registers that launch its
enable, because the gate sits above its own sub-tree and the balance step
delays the free leaves up to the gated ones::

   u_value_unpacker.raw_gate.gate/ENA                  -214.4  (clock at the gate 349 ps)
   u_header_parser.window_gate.gate/ENA                -210.2  (338 ps)
   u_page_buffer.head_half[1].head_beat[0].beat_gate   -178.3  (311 ps)
   u_rep_decoder.output_gate.gate/ENA                  -164.5  (385 ps)

Sizing cannot recover this. The bounded repair (150 passes on the worst
endpoint) ended at -118 ps with TNS -22.1 ns, all four worst endpoints on
clock gate enables. The fix belongs in the RTL: each gate's enable must come
from registers or a short early function, with the exact load condition kept
as a data enable, so that it has about 300 ps of slack at placement.

The reset synchroniser's first stage also failed by 99 ps, because the
functional and flow SDCs bounded it with ``-ignore_clock_latency`` while its
input delay counts from the mean clock arrival. The functional SDC now keeps
the latency at both ends. The flow SDC takes the same change with the next
RTL, since a change to it rebuilds the placement.

Hold
----

Hold repair (15 ps margin, both corners) found 14,308 failing endpoints, most
of them scan inputs fed straight from the previous flop's output, and
inserted 15,415 buffers (4.4% of the area). Utilisation rose from 54% to 58%.
It left the scan chain heads of the ingress skid register at up to -129 ps at
SS, fed from ``scan_in`` with a minimum input delay of 0 against a late
gated branch. The routing stage gives such port endpoints delay chains.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after repair
   * - setup WNS, SS (ps)
     - -214
     - -118
   * - setup TNS (ns)
     - -44.6
     - -22.1
   * - hold WNS (ps)
     - -110
     - -129 (SS, port paths)
   * - hold TNS (ns)
     - -84.2
     - -10.1
   * - design area (um2, macros included)
     - 24,966 at placement
     - 26,894 (58%)
