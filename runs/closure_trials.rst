Closure trials at the clock tree stage
======================================

These runs judged the closure changes of the clock tree and global route
stages before a full routing: repair_design after the tree, the useful-skew
step, a Vt and sizing pass on every failing endpoint, the new synthesis that
keeps every register, the new grid and the trunk clock tree. Each ran the
stage scripts of its commit in a scratch folder at 4 threads, with the flow
SDC (clk driven by BUFx8) and the flow's libraries. Setup is at SS with
propagated clocks on placement estimates, hold with the stage's 15 ps
margin.

Runs
----

* t1: the second routing's tree (old netlist, old tree) through the new
  repair stage (commit ab63248).
* old tree: the netlist that keeps every register (commit 1a1c39d), placed
  on an early version of the new grid, the old tree stage (flow/cts.tcl
  before commit 0ce7ad9), and the new repair stage.
* new tree: the same placement, the trunk tree (commit 0ce7ad9) and the new
  repair stage.

.. list-table::
   :header-rows: 1

   * - step (SS, placement estimates)
     - t1
     - old tree
     - new tree
   * - register skew after the tree (ps)
     - 42.1 (second routing)
     - 43.3
     - 42.3
   * - repair_design
     - 210 buffers on 103 nets
     - 145 buffers on 71 nets
     - 142 buffers on 70 nets
   * - worst-path pass, WNS / TNS
     - -46.2 ps / -22.0 ns
     - -51.9 ps / -24.0 ns
     - -59.9 ps / -20.5 ns
   * - useful skew, stages on registers
     - 402
     - 414
     - 398
   * - Vt and sizing pass on every failing endpoint, WNS / TNS
     - -40.3 ps / -1.11 ns (130 endpoints)
     - -44.0 ps / -1.96 ns (180 endpoints)
     - -51.2 ps / -3.06 ns (268 endpoints)
   * - hold buffers
     - 3,123
     - 3,312
     - 1,517
   * - legalisation
     - clean
     - DPL-0036 on 17 hold buffers
     - clean
   * - stage result, WNS / TNS / hold
     - -43.1 ps / -1.68 ns / -10.8 ps
     - stopped
     - -52.0 ps / -2.84 ns / +14.0 ps

Findings
--------

* The Vt and sizing pass on every failing endpoint is the largest single
  gain: TNS falls from about -20 ns to -1 to -3 ns, while the worst-path
  pass alone had left it above -20 ns. On the trunk tree it took about
  2,600 iterations and over an hour at 4 threads.
* A fanout limit of 32 in repair_design (first version of t1) buffered
  1,309 nets and raised the failing endpoints from 2,141 to 7,722, so the
  stage repairs slew with a 40% margin instead.
* The trunk tree needs half the hold buffers of the old tree (1,517 against
  3,312) and legalised clean, where the old tree's hold buffers did not.
  Legalisation now widens its reach when it fails (commit 06772f2).
* The worst paths are in the value unpacker in every run (the index
  window's read position and slot flag, launched from the page order
  count). On the trunk tree they cross two trunk branches and pay about
  31 ps of derate, so the trunk tree reads 7 to 8 ps worse in WNS after
  repair than the old tree, though its TNS before repair is better. The
  RTL change of runs/rtl_unpacker_timing.rst cuts that path, which these
  runs do not include.

Global route of the trunk tree run
----------------------------------

``flow/global_route.tcl`` on the trunk tree run's clock tree stage needed
30 extra congestion iterations (the second routing needed 2) and then had
no overflow, with 1,090,546 um of global routes against 1,028,701. Setup
read -788.3 ps and hold -187.0 ps on the global routes, against -52.0 ps
and +14.0 ps on placement estimates::

   Startpoint: u_page_reader.a_word[84]_reg
   Endpoint: u_page_reader.stream_fifo[2].fifo.head_data[196]_reg
                         778.2  778.2   clock network delay (propagated)
        3   53.2  530.1  160.3  938.5 v u_page_reader.a_word[84]_reg/QN
        2   27.8  450.0  169.3 1634.7 ^ _138503_/Y (AO21x1_ASAP7_75t_R)
                         427.2 1364.2   clock network delay (propagated)
                                -788.3   slack (VIOLATED)

   Clock clk
    746.37 source latency u_header_parser.header_error_reg/CLK ^
   -320.75 target latency u_page_reader.slot_gate.gate/CLK ^
    421.02 setup skew

Both the data nets and some clock branches were routed far beyond their
span. The launching register's output net spans 45 x 0.8 um and got
366 um of guides, 157 um of them on vertical M5, and a three-pin net of
21 um got 192 um. Their pins lie in the cell area at y = 42 to 47 um, well
south of the macro row. That placement was built on an early version of the
new grid, with M6 and M7 straps over the macros as well as the denser M5
and the M7 straps of the cell area. The M2 to M5 stacks at every crossing
of a rail and an M5 strap put landings on M3 and M4, and twice as many M5
straps put twice as many of them in the cell area.

The final grid is not the cause. The trunk tree run's clock tree stage was
stripped of its supply and wiring, given the grid again by pdngen, and
routed globally with the flow's layer settings but without the stage's
repairs (4 threads each):

.. list-table::
   :header-rows: 1

   * - grid on the same placement
     - extra iterations
     - global routes (um)
     - setup WNS / TNS at SS
     - hold WNS
   * - old grid (before commit 696ed6b)
     - 2
     - 1,020,321
     - -122.3 ps / -80.2 ns
     - +26.0 ps
   * - final grid (commit 696ed6b)
     - 3
     - 1,024,695
     - -123.2 ps / -82.3 ns
     - +27.0 ps

The final grid costs 0.4% of wire and 1 ps of setup on this placement. The
-788 ps came from the early version's straps over the macros. The larger
gap is between the placement estimate and the global routes: about 70 ps
of WNS and 80 ns of TNS before the global route stage's own repair. The
placement estimate takes M4 and M5 wire, while M2 and M3 carry 55% of the
global routes' demand.

Integrated run
--------------

``make BUILD=... grt THREADS=8`` on commit ded4fad puts every change
together: the synthesis that keeps every register, the value unpacker's
issue buffers, the final grid, the trunk tree and the new repair steps.

.. list-table::
   :header-rows: 1

   * - stage (SS)
     - setup WNS / TNS
     - hold
   * - placement, ideal clocks
     - -10.9 ps / -0.02 ns
     -
   * - tree: skew 41.4 ps at SS, 39.1 ps at FF
     -
     -
   * - clock tree stage, after repair
     - -47.2 ps / -2.74 ns
     - +14.8 ps (with the 15 ps margin)
   * - global route, before its repair
     - -104.2 ps
     - +3.3 ps
   * - global route stage, after its repair
     - -76.8 ps / -19.47 ns
     - +3.3 ps
   * - second routing's global route stage, for comparison
     - -103.5 ps / -110.4 ns
     - -17.1 ps

Global routing had no overflow after 4 extra iterations, with 1,020,924 um
of routes. Its repair (Vt and sizing on every failing endpoint, the
worst-path pass, 44 buffers from repair_design) took TNS from about -38 ns
to -19.5 ns and WNS to -76.8 ps, and the stage wrote its database with 132,487
cells placed and 57% utilisation. The worst endpoints at the clock tree stage are the value
unpacker's data window read position (-47.2 ps) and the definition
decoder's output count (-40.8 ps). The issue buffers cut the index window's
path, but the data window's path from the page reader's stream FIFO is of
the same kind. With the gap of about 60 ps between placement estimates and
global routes, this is well short of the 10 ps that detailed routing waits
for, so the run was not routed.

Placement estimates against global routes
-----------------------------------------

The integrated run's global-route database was timed three ways in one
session (4 threads, scratch script): placement estimates with the flow's M4
and M5 resistance, placement estimates with the platform's average signal
resistance (3.23e-2, which matches the global routes' layer mix of 55% on
M2 and M3), and the global routes themselves.

.. list-table::
   :header-rows: 1

   * - parasitics
     - WNS at SS
     - TNS at SS
   * - placement, M4 and M5
     - -43.6 ps
     - -3.80 ns
   * - placement, platform average
     - -47.4 ps
     - -6.87 ns
   * - global routes
     - -74.3 ps
     - -16.81 ns

The resistance moves the worst path by 4 ps. On the same path the clock
arrivals moved by 6 ps (GRT 18.0 ps later at the launch register, 12.2 ps
at the capture register), and the other 17 ps is in the data path's detours
and vias. Across all 20,191 clock pins the global routes are 13 ps later on
average, between 1.2 ps earlier and 23.2 ps later. Calibrating the placement
resistance would not have let the clock tree stage see the gap, so it was
not changed. The worst paths end at the value unpacker's read position,
from the page reader's stream FIFO head (the window's ``in_valid``, which
masks the word on offer) and from ``read_position`` itself, through the
byte shift, the byte-count decode and ``consume_select`` (29 cells on the
worst one). The second is a register's loop onto itself, which useful skew
cannot help, and at the clock tree stage no repair took these paths past
-46.6 ps. The run was routed in spite
of the 10 ps rule (runs/routing_third.rst).
