Runs
====

One row for each run that decided something. Setup figures are at SS with
the flow SDC (5% derates, 28 ps setup uncertainty) and ideal clocks unless the
stage has a clock tree. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - turned macro trial
     - detailed route stopped
     - n/a
     - n/a
     - not run
     - 0
     - DRT-0073 on 4 pins
     - test design
     - r21_macro_trial.rst
   * - upright macro trial
     - detailed route
     - n/a
     - n/a
     - not run
     - 0
     - 0
     - test design
     - r21_macro_trial.rst
   * - lane count, first full synthesis
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,432 (3 lanes), 16,157 (4 lanes)
     - lanes.rst
   * - first placement (netlist of 05:22)
     - placement, no timing repair
     - -393
     - -785
     - not run
     - 0
     - not run
     - 15,648 with scan flops
     - placement_first.rst
   * - second placement (RTL of 06:50)
     - placement, no timing repair
     - -333
     - -290
     - not run
     - 0
     - not run
     - 15,994 with scan flops
     - placement_repair.rst
   * - second placement with setup repair
     - placement, repair_timing
     - -168
     - -109
     - not run
     - 0
     - not run
     - 16,638
     - placement_repair.rst
   * - third placement (RTL of 08:50, mapping-only ABC script)
     - placement, repair_timing
     - -50.7
     - -11.4
     - not run
     - 0
     - not run
     - 16,262 with scan flops before repair
     - placement_repair.rst
   * - third placement, second setup repair pass
     - placement, two repair_timing passes
     - -23.7
     - -0.8
     - not run
     - not rerun
     - not run
     - see record
     - placement_repair.rst
   * - placement, commit 7cb994d
     - placement, two repair_timing passes
     - -61.5
     - -12.9
     - not run
     - 0
     - not run
     - 115,765 cells after synthesis
     - placement_final.rst
   * - placement, commit 0d8b129
     - placement, two repair_timing passes
     - -22.9
     - -0.31
     - not run
     - 0
     - not run
     - 24,966 (54%, macros included)
     - placement_final.rst
   * - first clock tree, commit 0d8b129
     - clock tree, setup and hold repair
     - -118
     - -22.1
     - -129 ps at SS (ports), 15,415 hold buffers
     - not run
     - not run
     - 26,894 (58%, macros included)
     - clock_tree_first.rst
   * - placement, commit 25e1759 (early clock gate enables)
     - placement, two repair_timing passes
     - -2.0
     - -0.003
     - not run
     - 0
     - not run
     - 25,274 (54%, macros included)
     - clock_gate_enables.rst
   * - first routing, commit 0d8b129
     - global route; detailed route killed for lack of memory
     - -152.6 (global route)
     - -93.3
     - -65 ps after port chains
     - 0
     - 39,175 after the first iteration, 21,544 at 70% of the second
     - 169,983 decaps and fillers placed
     - routing_first.rst
   * - clock tree, commit 25e1759, scan chains ordered by clock arrival
     - clock tree, setup and hold repair
     - -56.0
     - -31.5
     - -15.2 ps (port path), 5,768 hold, port and scan buffers
     - not run
     - not run
     - 26,738 (57%, macros included)
     - scan_order.rst
   * - second routing, commit 25e1759
     - detailed route, 0 router violations after six iterations
     - -103.5 (global route)
     - -110.4
     - -17.1 ps after port chains (global route)
     - 0
     - 0 (router)
     - 26,740 (57%, macros included); 170,855 decaps and fillers
     - routing_second.rst
   * - ECO trial on the second routing (taps, hold)
     - detailed route stopped at 30% of its first iteration
     - -93.47 (before the edits)
     - n/a
     - 51 hold buffers on placement estimates
     - not run
     - not run
     - 10 tap stages removed
     - eco_trial.rst
   * - repair trial on the second routing's tree (t1), commit ab63248
     - clock tree stage repair
     - -43.1
     - -1.68
     - -10.8 ps on estimates, 3,123 hold buffers
     - not run
     - not run
     - n/a
     - closure_trials.rst
   * - netlist keeping every register, old tree, commit 1a1c39d
     - clock tree stage; legalisation failed (DPL-0036 on 17 hold buffers)
     - -44.0 (before hold repair)
     - -1.96
     - 3,312 hold buffers
     - not run
     - not run
     - n/a
     - closure_trials.rst
   * - netlist keeping every register, trunk tree, commit 0ce7ad9
     - clock tree stage, then global route (early grid version)
     - -52.0 (clock tree stage); -788 (global route)
     - -2.84 (clock tree stage)
     - +14.0 ps on estimates, 1,517 hold buffers; -187 ps at global route
     - 0 after 30 extra iterations
     - not run
     - 26,725 (57%, macros included)
     - closure_trials.rst
   * - value unpacker issue buffers, commit ded4fad
     - placement, ideal clocks
     - -10.9
     - -0.02
     - not run
     - not run
     - not run
     - 122,712 cells after synthesis
     - rtl_unpacker_timing.rst
   * - post-route ECO on the second routing, commit 4146d3f
     - ECO reroute in five strips, spliced and extracted
     - -101.6
     - -44.9
     - +2.8 ps at FF, both modes
     - n/a
     - 142 spacing markers (signoff routing)
     - 293 cells added
     - eco_stage.rst
   * - integrated run, commit ded4fad (``make grt``, 8 threads)
     - global route with repair
     - -47.2 (clock tree stage); -76.8 (global route)
     - -2.74 (clock tree stage); -19.47 (global route)
     - +14.8 ps on estimates; +3.3 ps at global route
     - 0 after 4 extra iterations, 1,020,924 um
     - not run
     - see closure_trials.rst
     - closure_trials.rst
   * - third routing, commit ded4fad (``make route``, 6 threads)
     - detailed route, finish, sign-off
     - -60.7 (extracted)
     - -11.1
     - met at SS, TT and FF in both modes (+3.0 ps at FF)
     - 0
     - 0 (router); signoff drc pass
     - see routing_third.rst
     - routing_third.rst
   * - value unpacker flag register trial (unit alone, then ``make synth``)
     - synthesis, not applied
     - +99.3 (unit, ideal clock, no wires)
     - n/a
     - not run
     - n/a
     - not run
     - 15,826.1 (124,715 cells after synthesis)
     - rtl_window_timing.rst
   * - value unpacker late select of the word on offer (unit alone, then ``make synth``)
     - synthesis, not applied
     - +93.7 (unit, ideal clock, no wires); -108.3 from ``value_bytes`` at 281 ps input delay
     - n/a
     - not run
     - n/a
     - not run
     - 16,004.7 (125,864 cells after synthesis)
     - rtl_window_timing.rst
   * - read-position trial, both steps (``make grt``, placement at 4 threads, then 8)
     - global route with repair, not routed
     - -40.86 (clock tree stage); -44.57 (global route)
     - -1.74 (clock tree stage); -5.95 (global route)
     - +14.4 ps at the clock tree stage; -2.66 ps at global route
     - 0
     - not run
     - 135,758 cells at global route
     - rtl_window_timing.rst
   * - fifth routing, commit 7618db1's RTL (``make route``, distributed, 12 threads)
     - detailed route, finish, sign-off of parasitics, corners, slack, clocks, electrical and routing
     - -122.3 (extracted)
     - -19.48
     - met at SS, TT and FF in both modes (+0.6 ps at FF)
     - 0
     - 0 (router); signoff drc and lvs pass
     - 135,758 cells
     - routing_fifth.rst
   * - post-route ECO on the fifth routing (``make route-eco``, 4 threads)
     - edits and new guides; reroute stopped
     - -33.4 (placement estimates on 30 changed nets)
     - -1.9
     - met in both modes
     - n/a
     - not run
     - 13 cells added, 2 resized, 231 threshold swaps
     - routing_fifth.rst
   * - page reader select copies, first version (``make grt``, 8 threads, from an empty build folder; its branch was lost with the build machine)
     - global route with repair, not routed
     - -50.19 (clock tree stage); -63.31 (global route)
     - -4.17 (clock tree stage); -9.97 (global route)
     - +4.79 ps at global route
     - 0
     - not run
     - 135,827 cells at global route
     - rtl_shift_trial.rst
   * - page reader select copies with the hybrid decoders' late select (``make grt``, 8 threads, from an empty build folder)
     - clock tree stage, then stopped
     - -4.44 (placement); -215.92 (clock tree stage, input skid hold buffers)
     - -0.01 (placement); -4.84 (clock tree stage)
     - 583 skid endpoints under 0 at FF before the port hold step
     - n/a
     - not run
     - 17,859.4 um2 with scan flops, 55.4% of the core
     - clock_split_gates.rst, rtl_window_timing.rst
   * - the same, tree built again with the split gates as ICGx5 (8 threads)
     - global route; stopped in its repair
     - -76.40 (clock tree stage); -312.07 before and -242.8 during the global route repair
     - -2.80 (clock tree stage)
     - -56.46 ps at global route before repair
     - 0
     - not run
     - as above
     - clock_split_gates.rst, rtl_window_timing.rst
   * - page reader select copies, present version, tree with the split gates as ICGx5 (``make grt``, 4 threads to placement, 6 from the tree)
     - global route with repair, not routed
     - -31.62 (placement); -66.20 (clock tree stage); -81.78 (global route)
     - -2.93 (placement); -5.37 (clock tree stage); -15.86 (global route)
     - -0.63 ps at global route
     - 0
     - not run
     - 137,383 cells at global route
     - rtl_shift_trial.rst, clock_split_gates.rst
   * - clock groups by unit, present RTL, from the placement of the select copies build (``make grt``, 8 threads to placement, 4 from the tree)
     - global route with repair, not routed
     - -31.62 (placement); -43.67 (clock tree stage); -66.07 (global route)
     - -2.93 (placement); -2.93 (clock tree stage); -12.13 (global route)
     - -24.59 ps at global route (not repaired there)
     - 0
     - not run
     - 136,693 cells at global route
     - clock_unit_groups.rst
   * - hybrid decoders' shift copies (four copies of the window's read position), present flow of commit dbd57ed (``make grt``, 8 threads, from an empty build folder)
     - global route with repair, not routed
     - -27.28 (placement); -50.26 (clock tree stage); -79.69 (global route)
     - -1.60 (placement); -4.25 (clock tree stage); -15.92 (global route)
     - -3.38 ps at global route
     - 0
     - not run
     - 17,552.6 um2 with scan flops, 54.7% of the core; 136,692 cells at global route
     - rtl_decoder_windows.rst
   * - hybrid decoders' staged windows, flow of commit dbd57ed (``make grt``, 4 threads, from an empty build folder)
     - global route with repair, not routed
     - +5.91 (placement); -27.17 (clock tree stage); -54.81 (global route)
     - 0 (placement); -1.16 (clock tree stage); -7.65 (global route)
     - +2.49 ps at global route
     - 0
     - not run
     - 17,708.8 um2 with scan flops, 55.04% of the core (outside the floorplan band); 137,688 cells at global route
     - rtl_decoder_windows.rst
   * - repetition and index decoders staged, definition decoder with shift copies, clock groups by unit (6 threads)
     - clock tree, stopped
     - -10.15 (placement); tree skew 83.8 ps at SS (groups of one register)
     - -0.05 (placement)
     - n/a
     - n/a
     - not run
     - 17,709.2 um2 with scan flops, 55.04% of the core
     - rtl_decoder_windows.rst, clock_unit_groups.rst
   * - index decoder staged, level decoders with shift copies, clock groups by unit; four trees on one placement (6 then 8 threads)
     - global route with repair (fourth tree), not routed
     - -38.00 (placement); -71.17 (first tree stage); -70.87 (fourth tree stage); -107.55 (global route)
     - -1.10 (placement); -8.52 (first); -6.67 (fourth); -15.48 (global route)
     - +0.24 ps at global route
     - 0
     - not run
     - 17,603.9 um2 with scan flops, 54.8% of the core
     - rtl_decoder_windows.rst, clock_unit_groups.rst
   * - present RTL, clock groups halved for span from 16 registers (4 threads, from the reference placement)
     - clock tree stage, stopped
     - -47.59 (clock tree stage); tree skew 57.1 ps at SS
     - -3.12 (clock tree stage)
     - +14.67 ps at the tree stage
     - n/a
     - not run
     - as the reference
     - clock_unit_groups.rst
   * - present RTL, clock groups by unit with split-gate parts halved to 40 um (4 threads, from the reference placement)
     - clock tree stage, stopped
     - -54.35 (clock tree stage); tree skew 42.2 ps at SS
     - -4.76 (clock tree stage)
     - +14.67 ps at the tree stage
     - n/a
     - not run
     - as the reference
     - clock_unit_groups.rst
   * - staged windows on all three decoders with clock groups by unit, from the staged build's placement (4 threads)
     - global route with repair, not routed
     - -38.39 (clock tree stage, tree skew 79.2 ps at SS); -59.34 (global route)
     - -2.45 (clock tree stage); -9.48 (global route)
     - -3.11 ps at global route
     - 0
     - not run
     - 17,708.8 um2 with scan flops, 55.04% of the core
     - rtl_decoder_windows.rst, clock_unit_groups.rst
   * - clock groups by unit with groups of under 8 registers merged into the nearest group, present RTL and staged decoder RTL, from their placements (6 and 5 threads)
     - clock tree, stopped
     - tree skew 55.9 ps (present RTL) and 66.3 ps (staged) at SS
     - n/a
     - n/a
     - n/a
     - not run
     - as their placements
     - clock_unit_groups.rst
   * - sixth routing (groups by unit)
     - detailed route, sign-off without ECO
     - -63.6
     - -7.97
     - -16.2 ps at FF
     - 0
     - 0
     - 18,856.5
     - routing_sixth.rst
   * - sixth routing, post-route ECO
     - ECO repairs; reroute stalled (wide trunk rule)
     - -36.1 (estimate)
     - -2.4
     - met (estimate)
     - 0
     - 187 (stopped)
     - n/a
     - routing_sixth.rst
   * - register swaps at the tree stage
     - tree stage (trial)
     - -25.68
     - -0.64
     - +14.31 ps
     - n/a
     - n/a
     - n/a
     - routing_sixth.rst
   * - sixth routing, post-route ECO rerouted through DEF (default trunk rule)
     - detailed route, sign-off with ECO
     - -54.8
     - -4.19
     - +3.17 ps
     - 0
     - 0
     - 18,860
     - routing_sixth.rst
   * - seventh build: register swaps at the tree stage (8 threads)
     - global route
     - -50.84
     - -7.10
     - -24.47 ps (not repaired at this stage)
     - 0
     - n/a
     - 27,235 with macros (sixth routing: 27,231)
     - routing_seventh.rst
   * - seventh build, routed (distributed, 12 threads, low priority)
     - detailed route, finishing stage without ECO
     - -42.09 (finishing report, extracted)
     - -4.18
     - -15.96 ps (no ECO)
     - 0
     - 0
     - n/a
     - routing_seventh.rst
   * - eighth build: seventh with the one-slot staged decoder windows and a fanout limit of 80
     - global route
     - -35.30
     - -1.73
     - -1.26 ps (not repaired at this stage)
     - 0
     - routing started
     - 27,267 with macros
     - routing_seventh.rst
   * - delta header read with the closing group, commit 78a421f, against commit 3f69384 (``make place``, 3 threads each)
     - placement, ideal clocks
     - -25.16 (3f69384: -31.62)
     - -0.54 (3f69384: -2.93)
     - not run
     - not run
     - not run
     - 17,627.4 um2 with scan flops, 54.9% of the core (3f69384: 17,478.3, 54.5%)
     - rtl_delta_header.rst
   * - ninth build: repaired RTL (d897f81), tree-stage swaps and fanout limit
     - global route, detailed route started
     - -27.48
     - -2.19
     - +1.05 ps
     - 0
     - not run
     - 27,531 with macros
     - routing_ninth.rst
   * - long delta header take on registers, commit c4539ce (``make place``, 8 threads)
     - placement, ideal clocks
     - -53.50
     - -11.44
     - not run
     - not run
     - not run
     - not kept
     - rtl_delta_header_long.rst
   * - tenth build: long-form field ids and the INT32 header take, commit b3b94c0 (``make grt``, 8 threads)
     - placement, ideal clocks
     - -35.67
     - -0.57
     - not run
     - not run
     - not run
     - 17,910.4 um2 with scan flops (16,431.3 without)
     - rtl_delta_header_long.rst
   * - tenth build with up to eight delay buffers in the tree balance, commit 2029e9e (``make grt``, 8 threads)
     - global route, detailed route started
     - -76.13
     - -10.29
     - -4.45 ps
     - 0
     - not run
     - 17,910.4 um2 with scan flops
     - rtl_delta_header_long.rst
   * - every delta block header taken with the closing group, commit 292bda3, tree with the split gate raised, commit 399588d (``make grt``, 8 threads, from an empty build folder)
     - clock tree stage, stopped in its repair
     - -73.85 (placement); -160.57 after the tree, -116.90 in its repair
     - -25.60 (placement); -137.9 (tree stage, in its repair)
     - n/a
     - n/a
     - not run
     - 18,834.3 um2 with scan flops, 57.4% of the core
     - rtl_delta_header_any.rst
   * - header skip from registers and offered-count room tests, commit 918aed9 (``make grt``, 8 threads)
     - global route with repair, not routed
     - -83.19 (placement); -112.59 (clock tree stage); -125.52 (global route)
     - -15.12 (placement); -8.96 (clock tree stage); -13.59 (global route)
     - +14.42 ps at the tree stage; -31.21 ps at global route
     - 0
     - not run
     - 18,211.6 um2 with scan flops, 56.1% of the core
     - rtl_delta_header_any.rst
   * - every byte window's view ungated, commit 347754c (``make place``, 4 threads)
     - placement
     - -68.87
     - -10.94
     - n/a
     - n/a
     - not run
     - 16,700.2 um2 without scan flops, 56.1% of the core
     - rtl_delta_header_any.rst
   * - the same, 8 threads, merged (``make grt``, commit 0a99908)
     - clock tree stage; stopped in global route
     - -68.87 (placement); -150.58 (clock tree stage, tree skew 62.8 ps at SS)
     - -10.94 (placement); -11.99 (clock tree stage)
     - +12.53 ps at the tree stage
     - n/a
     - not run
     - 18,211.6 um2 with scan flops, 56.1% of the core
     - rtl_delta_header_any.rst
   * - hybrid decoders' room tests against the offered count, commit 2bbfe0c (``make place``, 4 threads)
     - placement
     - -55.63
     - -5.21
     - n/a
     - n/a
     - not run
     - 18,585.4 um2 with scan flops, 56.9% of the core
     - rtl_delta_header_any.rst
   * - three-word unpacker window, commit 3975344 (``make place``, 8 threads, from an empty build folder)
     - clock tree stage; stopped in tree repair
     - -99.18 (placement); -157.12 (tree repair's setup pass)
     - -16.56 (placement)
     - not read
     - n/a
     - not run
     - 17,199.6 um2 after synthesis, 58% of the core
     - routing_eleventh.rst
   * - eleventh build: the same RTL with the window fences, commit 5398112 (``make place``, 6 threads, from synthesis; ``make grt THREADS=8``)
     - global route; detailed route started
     - -27.80 (placement); -43.45 (clock tree stage, tree skew 62.7 ps at SS); -53.58 (global route)
     - -0.73 (placement); -1.00 (clock tree stage); -6.22 (global route)
     - +13.09 ps at the tree stage; -19.32 ps at global route
     - 0
     - not run
     - 18,705 um2 with scan flops, 57.2% of the core
     - routing_eleventh.rst
