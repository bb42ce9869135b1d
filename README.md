# Geneseo-PDEC

Geneseo-PDEC is a Parquet-to-Arrow page decoder. It takes decompressed Apache
Parquet data and dictionary pages (v1 and v2) on a 256-bit AXI4-Stream and
returns the column in Arrow layout: packed values on a 256-bit stream, and
validity bitmaps, 32-bit list offsets (up to four list levels) and status
words on a 128-bit stream. It decodes PLAIN, PLAIN_DICTIONARY, RLE_DICTIONARY
and DELTA_BINARY_PACKED values of INT32, INT64, FLOAT and DOUBLE columns. The
block is flat, in ASAP7, on one clock at 1.067 GHz (937 ps), with three value
lanes and nine SRAM macros.

The design is not signed off. The RTL is frozen at commit 25e1759 (see
Status). The flow runs through clock tree and global routing. Detailed
routing of the first full pass (RTL of commit 0d8b129) ran out of memory in
its second iteration, so no whole sign-off run, GDS, DRC, LVS or IR result
exists yet. The
block is flat, so there is one level (`pdec`) and no flat-timing script
across levels.

## Targets and results

Figures come from the runs named in the last column (records under runs/).
Nothing here has passed a whole sign-off run yet.

| target | specification | measured | run |
|---|---|---|---|
| clock, setup at SS | 937 ps, WNS 0 at sign-off; -47 ps or better at placement | placement, ideal clocks: -2.0 ps, TNS -0.003 ns (commit 25e1759); after the tree and repair on commit 0d8b129: -118 ps; after global routing: -152.6 ps, all on clock gate enables and the level decoders | runs/clock_gate_enables.rst, runs/clock_tree_first.rst, runs/routing_first.rst |
| clock gate enables after the tree | no violation | 45 of 109 failing (-214 ps worst) on commit 0d8b129; on commit 25e1759 every enable has 94 ps or more after the tree, before repair | runs/clock_tree_first.rst, runs/clock_gate_enables.rst |
| hold at SS and FF | no violation | -129 ps at SS after the tree and 15,415 hold buffers (0d8b129), -65 ps after global routing and port chains | runs/clock_tree_first.rst, runs/routing_first.rst |
| register skew | at most 50 ps at SS | 42.5 ps SS, 34.5 ps FF (0d8b129); 42.1 ps SS, 31.6 ps FF (25e1759); flow estimates, not extracted | `make cts` |
| SRAM clock | about 40 ps early at FF | 32 to 48 ps early | `make cts` |
| throughput (`bench_throughput_pct`) | at least 95% of ideal | 95.72% | bench, `test=workload` |
| bench runs | all pass | 12 of 12, also from random start states | signoff `--only bench` |
| coverage (lines, branches) | 90% | 97.3% of lines, 96.7% of branches (commit 25e1759) | signoff `--only coverage` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 (commit 25e1759) | signoff `--only mutants` |
| cells | about 50,000 placed (limit file: 100,000 planned, 1.5 times allowed after synthesis) | 119,985 after synthesis (commit 25e1759) | `make synth`, runs/lanes.rst |
| outline | 4:1, pins on the long edges, 53% utilisation | 436.3 x 109.1 um die, 53% with scan flops | `make floorplan`, `make check-floorplan` |
| global route overflow | 0 | 0 (M2 to M7) | `make route`, runs/routing_first.rst |
| detailed route | no violation | 39,175 after the first iteration, 21,544 at 70% of the second, then killed for lack of memory (47 GB at 8 threads) | runs/routing_first.rst |
| Vt mix | SLVT at most 35% of cells | 15.3% after synthesis (commit 25e1759) | `make synth` |
| routing layers | signals M1 to M7, supply M8 and M9 | grid on M1, M2, M5, M8, M9; signals on M2 to M7 in global routing | `make pdn`, `make route` |
| static IR drop | 2.4% at the workload (3% at 1.25 times) | not run yet | |
| DRC, LVS | no class of error beyond a stock block's | not run yet | |

## Layout

![Placed design](runs/placement_final.png)

The placed design of commit 0d8b129 (cells on M1 and M2, supply hidden). The
nine macros stand upright against the north edge: the four page-buffer
macros at the west end, then the two level queues and the three dictionary
copies. The turned bands of the first plan failed pin access on both fakeram
kinds (runs/r21_macro_trial.rst).

## Building and testing

The tools are the ones installed on the machine: Yosys (with read_slang),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest and pyarrow (`requirements-test.txt`), and the `signoff` command, which
is the project's sign-off and is not part of this repository. The ASAP7
platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make test` | model tests; `signoff --only lock,design,bench,coverage,mutants`; synthesis, floorplan, power grid, global placement and the scan stitch; the constraint check and its negative run; `signoff --early` on the placed database; the floorplan and scan-chain checks and their negative runs |
| `make synth` | Yosys synthesis to `build/pdec/synth/pdec.v` and the scan-flop database |
| `make floorplan`, `make pdn`, `make place` | the OpenROAD stages, each saved as a database under `build/pdec/`; `make place` adds setup repair and legalisation |
| `make cts` | the clock tree with its balance and SRAM taps (`5_1_tree.odb`), then setup and hold repair (`5_cts.odb`) |
| `make route`, `make finish`, `make gds` | global and detailed routing with decaps and fillers, then the final database, DEF, netlist, SPEF and a layout picture under `build/pdec/final/`, and the GDS |
| `make views` | the abstract LEF, a Liberty model for SS, TT and FF and the SDCs under `build/pdec/views/` |
| `make signoff` | everything above as needed, then `signoff run signoff/pdec.toml` and the project's own checks (`make own-checks`), whatever the first verdict |
| `make own-checks`, `make own-checks-negative` | Vt mix, clock skew and insertion, shift-mode timing behind the clock gates, a four-state reset simulation, outline, virus power against every workload run, scan chains and a scan shift simulation of the final netlist; the negative target plants one fault for each and expects it to fail |
| `python3 -m model.make_cases` | regenerates the bench cases in `tests/cases/` |

`make test` is the test command that CI runs (`.ci/run`). A clean clone of commit 4684b3e, run with an empty HOME, passed it in 11.6 minutes on this machine.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `pdec.sv` is the top |
| tb/ | the self-checking top-level testbench |
| model/ | the reference model, our page encoder and the case generator |
| tests/ | model tests and the generated bench cases |
| constraints/ | SDC by mode: `func`, `shift`, and the flow's own with `scan_en` free |
| flow/ | synthesis, scan, floorplan, power grid, placement, clock tree, routing, finishing, GDS and view scripts; flow/checks/ holds the own checks |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | the plan, the interface specification, integration notes, the design review |
| runs/ | run records and the table of runs |

## Status

Closed:

- The specification in doc/ (plan, interface, integration notes, design
  review table with R1 to R21 and S1 to S4).
- The reference model, checked against pyarrow-written files (172 tests).
- The full-size RTL at three lanes (runs/lanes.rst gives the choice).
- The testbench: twelve runs pass, including reset in mid-traffic and random
  start states; workload throughput 95.72% of ideal.
- Coverage at 90% of lines and branches, in CI.
- Mutants: 27 of 30 in the draw over all modules and 20 of 20 in control
  logic on the frozen RTL. The three survivors cannot be reached by a bench
  input: a count bit above the value queue's depth, a record counter bit that
  needs over two million records in one chunk, and a clock inverted at one
  gate, which zero-delay simulation does not show.
- Synthesis, scan swap and stitch (16 chains), floorplan, power grid with the
  bump map, placement with setup repair (-2.0 ps on the frozen RTL); the
  constraint, floorplan and scan checks, each with a negative run.
- The clock tree stage: SRAM clocks on their own early taps, gated and free
  branches balanced to 42 ps at SS, setup and hold repair.

Open:

- Detailed routing, fill, GDS, the whole sign-off run in both modes, IR drop
  under the workload and the virus, and the own checks on a routed design.
  The first detailed routing (RTL of commit 0d8b129) was killed for lack of
  memory in its second iteration, at 47 GB on 8 threads with 21,544
  violations (runs/routing_first.rst). The next pass is on the frozen RTL,
  with fewer router threads or fewer hold buffers.
- Timing after the tree: on the frozen RTL, before repair, setup is -69 ps at
  SS on the level and index decoders; hold needs 15,000 buffers, mostly on
  scan inputs whose chains cross clock branches. Chain ordering by clock leaf
  and a hold ECO on the routed database are planned.
- The macros stand upright against the north edge instead of the two turned
  bands of the plan, because the turned fakeram macros failed pin access.
- The design has about 120,000 cells after synthesis against the planned
  50,000, at three lanes, the smallest count that the plan allows.
- The hand-off views (`make views`) have been built only from a placed copy
  of the database.

RTL freeze is declared at commit 25e1759 (early clock gate enables). Later
RTL changes need a reason from a report, a review or a failing test. The
routing run of this session was started on the RTL of commit 0d8b129, before
the freeze.
