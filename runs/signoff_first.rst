First whole sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record`` (12 cores) on the routed database of
the second routing (routing_second.rst), frozen RTL of commit 25e1759, flow
of commit 446e266. It rebuilt the final database, netlist, SPEF and GDS, ran
``signoff run signoff/pdec.toml`` whole in both modes (``func`` and
``shift``) at SS, TT and FF, and then the project's own checks. The run's
figures are in runs/signoff.csv. The verdict::

   SIGNOFF FAIL pdec (not signed off): 25 passed; failed: rtl, ir, slack,
   electrical; not applicable: frozen, antenna, levels, faults, record

Each failing item now has a row in signoff/pending.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - lock, rebuilt, design, bench, coverage, mutants, goals
     - pass
     - coverage 97.3% of lines, 96.7% of branches; mutants 27 of 30 and 20 of
       20; throughput 95.72%
   * - size, structure, crossings, equiv, gatesim
     - pass
     - 119,985 cells after synthesis; the bench passes on both netlists
   * - rtl
     - fail
     - 17 outputs, 3,674 register next states and 28 SRAM inputs not shown
       equal to the RTL; 100 RTL registers and 22 netlist registers have no
       partner
   * - placement, macros, grid, routing, antenna
     - pass (antenna not applicable)
     - 133,700 placed cells, 56.8% utilisation, 0 router violations,
       786,761 um of wire
   * - drc, lvs
     - pass
     - DRC on 108 of the die's 540 windows; the three SRAM kinds are black
       boxes
   * - power
     - pass
     - 130.8 mW at the workload, 89.8 mW of it in the SRAMs, clock 13.3 mW
   * - ir
     - fail
     - VDD 4.77%, VSS 3.84% against 2.4%, worst at the level queue's
       definition SRAM
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
     - clock slew 32.0 ps at TT; port registers within 32.4 ps of the mean;
       register skew 59.7 ps
   * - slack
     - fail
     - setup -93.5 ps at SS (2,154 endpoints, TNS -53.45 ns); hold -24.5 ps
       at FF (145 endpoints), -15.6 ps at TT, -0.8 ps at SS, the same in
       shift mode
   * - electrical
     - fail
     - 663 pins over the 320 ps slew limit at SS, worst 508 ps, on a few
       high-fanout nets in the value unpacker

Causes
------

- Setup: the tree builder makes one tree for the 109 clock gates and another
  for the free registers, both from the port, so a path between them has no
  common clock path and the derates cost about 48 ps (setup_after_tree.rst).
  The flow's own timing at the finish stage (flow SDC) read -93.5 ps as well.
- Hold: repaired at the clock tree stage on placement estimates, with a
  15 ps margin. The worst endpoints are SRAM write-data inputs, which need
  50 ps.
- Slew: repair_design last ran at placement. The 170-load net ``net28031``
  in the value unpacker has far more routed wire than its estimate.
- IR: the SRAMs draw 69% of the power at one access a cycle, and the worst
  drop sits at one of them.
- rtl: synthesis merges and renames registers, and the proof falls back on
  random runs that do not align them. The bench passes on the final netlist.

Virus
-----

``signoff run signoff/pdec_virus.toml --only power,ir`` on the same database
took the virus run as the workload::

   PASS  power        3 of 3 items passed, 440 s
   FAIL  ir           0 of 2 items passed, 802 s
         fail drop/VDD: 4.7874 % (at most 2.4), 33.5 mV at u_level_queue.definition.memory.memory (257.062, 94.704)
         fail drop/VSS: 3.8574 % (at most 2.4), 27 mV at u_level_queue.definition.memory.memory (257.062, 94.704)

.. list-table::
   :header-rows: 1

   * - run
     - power (mW)
     - SRAMs (mW)
     - clock (mW)
     - VDD drop
     - VSS drop
   * - workload
     - 130.8
     - 89.8
     - 13.3
     - 4.77%
     - 3.84%
   * - virus
     - 136.8
     - 89.9
     - 13.0
     - 4.79%
     - 3.86%

The limits fix each SRAM's power at one access a cycle, so the virus adds
only its logic's 6 mW and the drop barely moves.

Own checks
----------

``make own-checks`` ran after the sign-off command, on the final database
with its own extraction:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - Vt mix
     - pass
     - SLVT 10.7% of 133,700 cells
   * - clock skew and insertion
     - fail at SS and FF
     - skew 59.7 ps at SS (48.8 TT, 42.1 FF), insertion 456.5 ps mean at SS;
       port registers to 32.4 ps from the mean at SS; the page-buffer SRAM
       ``sram_half[0].high_slice`` clocked 9.3 ps late at FF instead of about
       40 ps early
   * - shift-mode timing behind the clock gates
     - fail at FF
     - hold -0.5 ps on 3 scan inputs; setup has 5.17 ns to spare at SS
   * - four-state reset simulation
     - pass
     - 8 control outputs known in all 300 cycles after reset
   * - outline, floorplan and scan chains
     - pass
     - 17 of 17; 16 chains of 1,218 to 1,219 flops

The late SRAM clock is the cause of the worst hold miss, on that SRAM's
write-data input ``wd_in[61]`` (FF, extracted, func SDC)::

   53.7   11.8   25.9   93.2 ^ clkbuf_1_0_1_clk/Y (BUFx12_ASAP7_75t_L)
    3.6   16.9   84.0  177.2 ^ clkdelay_1303/Y (BUFx2_ASAP7_75t_L)
   ...                  (four more BUFx2 stages)
    5.5   19.0   19.4  265.8 ^ clkdelay_1357/Y (BUFx2_ASAP7_75t_L)
   25.2   24.3   28.3  294.1 ^ sramclk_4/Y (BUFx8_ASAP7_75t_L)
          18.7    2.1  296.2 ^ u_page_buffer.sram_half[0].high_slice.memory/clk
                      -24.5   slack (VIOLATED)

The tap's six delay stages were sized on placement estimates at the clock
tree stage. After routing, the first stage alone takes 84 ps, so the pin
arrives after the launching registers (255 ps) instead of about 40 ps
before them.

The negative runs (``make <check>-negative``, one planted fault each) failed
their checks as planted for shift timing, reset simulation, outline, scan
chains, the scan shift simulation (one flop stopped) and the power check (a
light run taken as the virus) on the routed database. The Vt-mix and clock-skew negative runs first
stopped for other reasons (a swap refused on dont_touch tree cells, and
planted cells without parasitics), were fixed in commit 2d1c4c2, and then
failed as planted (SLVT 53.7%; skew over 50 ps from the planted cells).

The virus-against-workload power check simulated every bench run on the
final netlist and took each run's power at TT with the extracted parasitics.
It scales the SRAMs' power by the accesses that each run makes, where the
sign-off power check takes one access a cycle::

   run           cells mW  SRAM mW  total mW  annotated %   cycles  active %
   virus            46.76    26.30     73.06        100.0    11454        98
   workload         40.84    15.26     56.10        100.0    36585        99
   stall_both       24.25     6.05     30.30        100.0    91710        97
   POWER CHECK PASS: virus 73.06 mW, strongest workload workload 56.10 mW, margin +16.96 mW

The scan shift simulation pushed a pattern through all 16 chains of the
final netlist (19,503 flops, 1,283 cycles) with no error. ``make own-checks``
ended with 6 passed and 2 failed (clock skew, shift timing).
