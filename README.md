# Geneseo-PDEC

Geneseo-PDEC is a Parquet-to-Arrow page decoder. It takes decompressed Apache
Parquet data and dictionary pages (v1 and v2) on a 256-bit AXI4-Stream and
returns the column in Arrow layout: packed values on a 256-bit stream, and
validity bitmaps, 32-bit list offsets (up to four list levels) and status
words on a 128-bit stream. It decodes PLAIN, PLAIN_DICTIONARY, RLE_DICTIONARY
and DELTA_BINARY_PACKED values of INT32, INT64, FLOAT and DOUBLE columns. The
block is flat, in ASAP7, on one clock at 1.067 GHz (937 ps), with three value
lanes and nine SRAM macros.

The design is not signed off. The RTL, testbench, reference model, constraints
and the flow through placement are in place; clock tree, routing and the
whole sign-off run are still open (see Status). The figures below are for the
RTL of commit 0d8b129, the last change to rtl/, unless the run record says
otherwise.

## Targets and results

Figures come from the runs named in the last column (records under runs/).
Nothing here has passed a whole sign-off run yet.

| target | specification | measured | run |
|---|---|---|---|
| clock, setup at SS | 937 ps, WNS 0 at sign-off; -47 ps or better at placement | -22.9 ps, TNS -0.31 ns after placement and two setup repair passes, ideal clocks (commit 0d8b129) | `make place`, runs/placement_final.rst |
| hold at SS and FF | no violation | not run (no clock tree yet) | |
| throughput (`bench_throughput_pct`) | at least 95% of ideal | 95.72% | bench, `test=workload` |
| bench runs | all pass | 12 of 12, also from random start states | signoff `--only bench` |
| coverage (lines, branches) | 90% | passes | signoff `--only coverage` |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 20 of 20 | signoff `--only mutants` |
| cells | about 50,000 placed (limit file: 100,000) | 118,218 after synthesis (107,003 without buffers and ties) | `make synth`, runs/lanes.rst and runs/placement_final.rst |
| outline | 4:1, pins on the long edges, 53% utilisation | 434.2 x 108.5 um die, 53.0% with scan flops | `make floorplan`, `make check-floorplan` |
| global route overflow | 0 | 0 (M2 to M7) | `make place` |
| Vt mix | SLVT at most 35% of cells | 14.7% after synthesis | `make synth` |
| routing layers | signals M1 to M7, supply M8 and M9 | grid on M1, M2, M5, M8, M9; signals not routed yet | `make pdn` |
| static IR drop | 2.4% at the workload (3% at 1.25 times) | not run yet | |
| DRC, LVS | no class of error beyond a stock block's | not run yet | |

## Layout

![Placed design](runs/placement_final.png)

The nine macros stand upright against the north edge: the four page-buffer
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
| `python3 -m model.make_cases` | regenerates the bench cases in `tests/cases/` |

`make test` is the test command that CI runs (`.ci/run`). It took about 15 minutes on this machine from a clean checkout.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `pdec.sv` is the top |
| tb/ | the self-checking top-level testbench |
| model/ | the reference model, our page encoder and the case generator |
| tests/ | model tests and the generated bench cases |
| constraints/ | SDC by mode: `func`, `shift`, and the flow's own with `scan_en` free |
| flow/ | synthesis, scan, floorplan, power grid and placement scripts |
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
- Coverage at 90% of lines and branches.
- Mutants: 26 of 30 in the draw over all modules and 20 of 20 in control
  logic. The four survivors cannot be reached by a bench input.
- Synthesis, scan swap and stitch (16 chains), floorplan, power grid with the
  bump map, placement with setup repair; the constraint, floorplan and scan
  checks, each with a negative run.

Open:

- Placed setup timing: -22.9 ps after two repair passes on commit 0d8b129
  (the goal at placement is -47 ps or better, met); sign-off needs 0 after
  routing.
- Clock tree, routing, fill, GDS, the whole sign-off run in both modes, and IR
  drop under the workload and the virus. The project's own sign-off scripts
  (`make own-checks`: Vt mix, skew and insertion, four-state reset
  simulation, shift-mode timing behind clock gates, outline, virus power
  against the workload) exist with their negative runs, but have run only on
  placed and clock-tree stand-in databases, not on a routed design.
- The macros stand upright against the north edge instead of the two turned
  bands of the plan, because the turned fakeram macros failed pin access.
- The design has about 116,000 cells after synthesis against the planned
  50,000, at three lanes, the smallest count that the plan allows.

RTL freeze has not been declared.
