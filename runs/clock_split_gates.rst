Split clock gates and port hold
===============================

Two builds of this session (the page reader select copies, and the same
with the hybrid decoders' late select) reached the clock tree stage with
setup far worse than the earlier runs: -215.92 ps and TNS -4.84 ns at SS on
the late select build. Every failing path ran from an ``s_axis_tdata`` or
``s_axis_tkeep`` port into the input skid registers
(``u_ingress.skid_entry[*]``), through a chain of hold buffers.

Cause
-----

The input skid has two clock gates of 290 registers each. A gate of more
than 128 registers was split into parts: the gate drove a BUFx8 beside it,
which drove a BUFx8 part buffer at the centre of each group of at most 128
registers. That is one stage more than a gate of up to 128 registers, and
the balance can only add delay, so these registers stayed late. In the late
select build's tree the skid parts sat at 448.0 to 465.8 ps at SS against a
mean of 429.0 ps, and a skid register's clock came 72 ps after the port
reference at FF::

   u_ingress.skid_entry[0].entry_gate.gate/GCLK (ICGx1)   49.4 ps at SS
   clkgate_200/Y (BUFx8, 4 loads, 16.1 fF)                37.7 ps
   clkpart_203/Y (BUFx8)                                  37.3 ps
   hold at FF, s_axis_tdata[245] to the skid register      -74.2 ps

The input ports' minimum delay of 0 counts from the mean arrival, so 583
skid endpoints missed hold at FF (worst -79.2 ps). The port hold step then
added 2,655 delay buffers on 602 endpoints. Its guard let a chain in where
the setup slack had room for 40 ps a stage, but once legalised a stage took
48 to 84 ps at SS, and the six to eight stages on each path left setup at
-215.9 ps.

Fix
---

* A split gate is an ICGx5 and drives its part buffers itself, with no
  BUFx8 between (flow/cts.tcl). The kit's clock gate model for the netlist
  simulations gained the ICGx5.
* The port hold step's guard reckons 90 ps a stage at SS
  (flow/port_hold.tcl).

Neither change was put to a reviewer before it was built.

Results at the clock tree stage
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - late select, first tree
     - late select, with the fix
     - select copies, with the fix
   * - skid parts at SS (register mean)
     - 448.0 to 465.8 ps (429.0)
     - 450.5 to 468.9 ps (426.0)
     - 414.0 to 433.0 ps (423.0)
   * - register skew, SS and FF
     - 59.9 ps, 54.0 ps
     - 66.3 ps, 56.7 ps
     - 49.6 ps, 31.7 ps
   * - port hold buffers (endpoints)
     - 2,655 (602)
     - 689 (176)
     - 1,791 (597)
   * - setup WNS / TNS after the tree repair
     - -215.92 ps / -4.84 ns
     - -76.40 ps / -2.80 ns
     - -66.20 ps / -5.37 ns
   * - worst path
     - ``s_axis_tdata[245]`` to the skid
     - ``s_axis_tdata[231]`` to the skid
     - stream FIFO head valid to the index decoder's window

In the select copies build the change did what it was meant to do. The
skid gate's ICGx5 drives its four parts in 57.2 ps at SS with the early
derate, where the ICGx1 and its BUFx8 had taken 87.1 ps with the late
derate (about 60 against 83 ps without the derates). The skid registers came
within 10 ps of the mean, and no port path is among the worst paths. The first tree of that
build, before the fix, had put 1,766 port hold buffers on 610 endpoints;
its repair was stopped before the end, so there is no setup figure for it.

In the late select build the skid stayed late. Its placement puts the skid
gate 65 um from its trunk tap, and the trunk buffer above that tap drives
13 loads (41.7 fF), so the path to the gate is about 35 ps slower than in
the other build, and the ICGx5 sees a slow input edge (82.2 ps at SS). The
guard then kept the port hold step to 176 endpoints, and
``repair_timing -hold`` put up to nine buffers on some of the others
instead, which left -76.4 ps. A trunk tap that weighs a gate by its register count,
or a tap of its own for a wide gate, is the next step. Neither was tried.

At global route the select copies build ended its repair at -81.78 ps
with hold at -0.63 ps, and no port path among the worst
(runs/rtl_shift_trial.rst). The late select build's global route read
-312.07 ps before its repair, from the input skid's hold buffers, and it was
stopped during the repair at -242.8 ps.
