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
Status). The flow runs from synthesis to a routed database with no router
violation, and a whole sign-off run (both modes, every corner) was made on
it. That run passes DRC, LVS, routing, the bench on both netlists, coverage
and mutants, and fails setup, hold, slew, IR drop and the netlist-to-RTL
proof, each listed in signoff/pending. The block is flat, so there is one
level (`pdec`) and no flat-timing script across levels.

## Targets and results

Figures come from the runs named in the last column (records under runs/).
"Sign-off run" is the first whole run on the routed database
(runs/signoff_first.rst, figures in runs/signoff.csv).

| target | specification | measured | run |
|---|---|---|---|
| clock, setup at SS | 937 ps, WNS 0 at sign-off | -93.5 ps, 2,154 endpoints, TNS -53.45 ns (placement with ideal clocks: -2.0 ps) | sign-off run; runs/setup_after_tree.rst |
| hold at SS and FF | no violation | -24.5 ps at FF (145 endpoints), -0.8 ps at SS, on SRAM inputs first | sign-off run |
| clock gate enables after the tree | no violation | 94 ps or more on every enable before repair (flow SDC, placement estimates) | runs/clock_gate_enables.rst |
| register skew | at most 50 ps at SS | 59.7 ps (sign-off figure); 42.1 ps at SS when the tree was built | sign-off run; `make cts` |
| port registers | within 30 ps of the mean | 32.4 ps (sign-off passes at 5% of the period) | sign-off run |
| clock slew | at most 60 ps at TT | 32.0 ps | sign-off run |
| SRAM clock | about 40 ps early at FF | 35 to 48 ps early when the tree was built | `make cts` |
| slew, capacitance, fanout | Liberty's limits | 663 pins over the 320 ps slew limit at SS, worst 508 ps | sign-off run |
| throughput (`bench_throughput_pct`) | at least 95% of ideal | 95.72% | sign-off run |
| bench runs | all pass | 12 of 12 on the RTL, and on both netlists from random starts | sign-off run |
| coverage (lines, branches) | 90% | 97.3% of lines, 96.7% of branches | sign-off run |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | sign-off run |
| netlist against RTL | proved equal | equiv passes (final against synthesised); rtl fails on 3,674 unpartnered register next states | sign-off run |
| cells | about 50,000 placed (limit file: 100,000 planned, 1.5 times allowed after synthesis) | 119,985 after synthesis, 133,700 placed | sign-off run |
| outline | 4:1, pins on the long edges, 53% utilisation | 440.6 x 110.2 um die, 56.8% placed | sign-off run |
| global route overflow | 0 | 0 (M2 to M7) | runs/routing_second.rst |
| detailed route | no violation | 0 after six iterations | runs/routing_second.rst |
| Vt mix | SLVT at most 35% of cells | 10.7% of placed cells | `make own-checks` |
| routing layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7 | sign-off run |
| power at the workload | | 130.8 mW (SRAMs 89.8 mW, clock 13.3 mW) | sign-off run |
| static IR drop | 2.4% at the workload (3% at 1.25 times) | VDD 4.77%, VSS 3.84% | sign-off run |
| DRC, LVS | no class of error beyond a stock block's | pass (DRC on 108 of 540 windows) | sign-off run |

## Layout

![Routed design](runs/routed_first.png)

The routed design of the frozen RTL (layers up to M4, supply hidden). The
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
| `make cts` | the clock tree with its balance and SRAM taps (`5_1_tree.odb`), then the scan chains ordered by clock arrival, setup repair, port hold chains and hold repair (`5_cts.odb`) |
| `make grt`, `make route` | global routing with port hold chains, decaps and fillers (`6_1_grt.odb`), then detailed routing at `ROUTE_THREADS` (6) threads (`6_route.odb`); the router peaks at about 44 GB |
| `make finish`, `make gds` | the final database, DEF, netlist, SPEF and a layout picture under `build/pdec/final/`, and the GDS |
| `make views` | the abstract LEF, a Liberty model for SS, TT and FF and the SDCs under `build/pdec/views/` |
| `make signoff` | everything above as needed, then `signoff run signoff/pdec.toml` and the project's own checks (`make own-checks`), whatever the first verdict |
| `signoff run signoff/pdec_virus.toml --only power,ir` | power and static drop of the same database under the virus run |
| `make own-checks`, `make own-checks-negative` | Vt mix, clock skew and insertion, shift-mode timing behind the clock gates, a four-state reset simulation, outline, virus power against every workload run, scan chains and a scan shift simulation of the final netlist; the negative target plants one fault for each and expects it to fail |
| `python3 -m model.make_cases` | regenerates the bench cases in `tests/cases/` |

`make test` is the test command that CI runs (`.ci/run`). A clean clone of commit 4181581, run with an empty HOME, passed it in 14.0 minutes on this machine.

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
- The testbench: twelve runs pass on the RTL and on both netlists, including
  reset in mid-traffic and random start states; workload throughput 95.72%
  of ideal.
- Coverage at 90% of lines and branches, in CI.
- Mutants: 27 of 30 in the draw over all modules and 20 of 20 in control
  logic on the frozen RTL. The three survivors cannot be reached by a bench
  input: a count bit above the value queue's depth, a record counter bit that
  needs over two million records in one chunk, and a clock inverted at one
  gate, which zero-delay simulation does not show.
- Synthesis, scan swap and stitch (16 chains, ordered again by clock arrival
  after the tree), floorplan, power grid with the bump map, placement, clock
  tree, routing with no router violation, GDS; DRC, LVS, routing, grid,
  placement, macros, clocks, constraints and exceptions pass in the sign-off
  run (runs/signoff_first.rst).

Open (each in signoff/pending):

- Setup: -93.5 ps at SS after routing. The gate tree and the register tree
  share no clock path, which costs about 48 ps between them. A shared tree
  read -51.7 ps before repair against -69.2 ps, and a useful-skew step took
  the repaired TNS from -31.5 to between -9.2 and -23.6 ns, depending on how
  far registers may move (runs/setup_after_tree.rst). Neither is in the flow yet.
- Hold: -24.5 ps at FF on SRAM inputs, where one page-buffer SRAM tap
  came out 9 ps late instead of 40 ps early after routing. A first ECO trial
  on the routed database (runs/eco_trial.rst) trimmed the taps but was
  stopped in detailed routing, which reruns a whole first iteration.
- Slew: 663 pins over the limit on a few high-fanout value-unpacker nets;
  design repair does not run after placement.
- IR drop: 4.77% on VDD against 2.4%, at an SRAM.
- Netlist against RTL: the rtl proof fails where synthesis merged or renamed
  registers; equiv and gatesim pass.
- The virus run draws 136.8 mW against 130.8 mW for the workload and drops
  4.79% (signoff/pdec_virus.toml). The SRAMs' fixed 89.9 mW dominates both.
- Own checks on the routed design: Vt mix, reset simulation, outline, scan
  chains, the scan shift simulation and the virus power check pass (virus
  73.1 mW against 56.1 mW for the workload, with SRAM power scaled by
  accesses); clock skew fails (59.7 ps at SS, one page-buffer SRAM clocked
  late at FF) and shift-mode hold misses by 0.5 ps on 3 scan inputs.
- The macros stand upright against the north edge instead of the two turned
  bands of the plan, because the turned fakeram macros failed pin access.
- The design has about 120,000 cells after synthesis against the planned
  50,000, at three lanes, the smallest count that the plan allows.
- The hand-off views (`make views`) have been built only from a placed copy
  of the database.
- Detailed routing needs about 44 GB of memory; on this 47 GB machine a swap
  file was added for it (not used in the run).

RTL freeze is declared at commit 25e1759 (early clock gate enables). Later
RTL changes need a reason from a report, a review or a failing test.
