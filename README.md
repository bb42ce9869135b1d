# Geneseo-PDEC

Geneseo-PDEC is a Parquet-to-Arrow page decoder. It takes decompressed Apache
Parquet data and dictionary pages (v1 and v2) on a 256-bit AXI4-Stream and
returns the column in Arrow layout: packed values on a 256-bit stream, and
validity bitmaps, 32-bit list offsets (up to four list levels) and status
words on a 128-bit stream. It decodes PLAIN, PLAIN_DICTIONARY, RLE_DICTIONARY
and DELTA_BINARY_PACKED values of INT32, INT64, FLOAT and DOUBLE columns. The
block is flat, in ASAP7, on one clock at 1.067 GHz (937 ps), with three value
lanes and nine SRAM macros.

The design is not signed off. The RTL was frozen at commit 25e1759, and it
has changed since with timing reports as the reason: the value unpacker's
issue buffers (commit ded4fad) and read-position loop (commits e2d0989 and
7618db1), and the page reader aligner's select copies (commit cc982e0). The
last whole sign-off run is the sixth routing's, the present RTL with the
clock groups by unit, finished without its post-route ECO (`make signoff
ROUTE_ECO=0` at commit 787f34b, runs/routing_sixth.rst). It gives SIGNOFF
FAIL on `pdec`: DRC, LVS, routing, equivalence, the bench on the RTL and
both netlists, coverage, mutants, crossings and the port skew pass; setup at
SS (-63.6 ps), hold at TT and FF (-16.2 ps on 41 endpoints) and clock slew
(63.3 ps at TT) fail, signal slew (21 pins at SS) is open, and the power,
IR and rtl rows are faults of the sign-off command (`tool:` rows in
signoff/pending). The post-route ECO repairs hold and takes setup to
-36.1 ps before its reroute, and that reroute has not yet finished. The
virus IR ECO's level, `pdec_eco`, was not signed off on this routing (its
routing check ran out of memory), and no release is tagged. The block is
flat, so there is one level (`pdec`) and no flat-timing script across
levels.

## Targets and results

The figures are from the sixth routing's sign-off run without its ECO
(`make signoff ROUTE_ECO=0` at commit 787f34b, whose `--record` wrote
runs/signoff.csv) unless the last column names another run; the own checks
ran on the same database. Power and IR come from
signoff/pdec_ir_estimate.toml and signoff/pdec_virus.toml, which have every
value of the specification's limits but the register file's `macro_mw`
(0.001 mW for 0.0). The SRAM and register-file models are the platform's
typical-only abstracts, so the power and drop figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock, setup at SS | 937 ps, WNS 0 at sign-off | -63.6 ps, 327 of 41,398 endpoints, TNS -7.97 ns (TT +117.0 ps, FF +179.6 ps); -36.1 ps after the post-route ECO's repairs, before its reroute | signoff `slack` (fails); ECO: runs/routing_sixth.rst |
| hold at SS, TT and FF, both modes | no violation | +6.9, -8.3 (4 endpoints) and -16.2 ps (41 endpoints); met at every corner after the ECO's repairs, before its reroute | signoff `slack` (fails) |
| register skew of the balanced tree | at most 50 ps at SS | 68.9 ps at SS, 57.6 ps at TT, 54.2 ps at FF | own clock-skew check (fails at SS) |
| port registers | within 30 ps of the mean | -26.3 to +8.6 ps at SS; 27.4 ps at most in sign-off | own clock-skew check, signoff `clocks` |
| clock slew | at most 60 ps at TT | 63.3 ps, 9 of 20,180 clock pins over | signoff `clocks` (fails) |
| clock insertion | | 420.2 ps at SS | signoff `clocks` |
| SRAM clock | about 40 ps early at FF | 32.0 to 52.9 ps early | post-route ECO's first step |
| slew, capacitance, fanout | Liberty's limits | 21 pins over 320 ps at SS, 23 at TT, 46 at FF, worst 361.3 ps, on two nets | signoff `electrical` (open) |
| throughput (`bench_throughput_pct`) | at least 95% of ideal | 95.72% (36,317 cycles) | signoff `bench` |
| bench runs | all pass | 15 of 15 bench items on the RTL, 24 of 24 runs on the two netlists | signoff `bench`, `gatesim` |
| coverage (lines, branches) | 90% | 97.45%, 97.00% | signoff `coverage` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | signoff `mutants` |
| netlist against RTL | proved equal | final netlist equal to the synthesized one (`equiv`); on the synthesized netlist every output and register next state proved (`rtl` on a configuration naming it, 6 of 6 items); on the final one 179 registers without a partner and one next state reported different | signoff `equiv`, `rtl` (`tool:` row) |
| cells | 240,000 at most | 126,411 after synthesis, 136,693 placed | signoff `design` |
| outline | 440.6 x 110.2 um, at most 48,600 um2 | 48,540.9 um2, 57.9% utilisation | signoff `design`, own outline check |
| Vt mix | SLVT at most 35% of cells | 13.4% of 136,693 cells | own vt-mix check |
| shift-mode hold | no violation | +6.9 ps at SS, -16.2 ps at FF | own shift-timing check (fails at FF) |
| detailed route | no violation | 0 after 8 iterations, 816,505 um of wire, 1,484,682 vias | signoff `routing` |
| power at the workload | | 104.57 mW | signoff/pdec_ir_estimate.toml (`tool:` row) |
| static IR drop | 2.4% at the workload | VDD 2.06%, VSS 1.51% | signoff/pdec_ir_estimate.toml (`tool:` row) |
| power and drop under the virus | | 130.89 mW, VDD 2.29%, VSS 1.83% | signoff/pdec_virus.toml |
| static IR drop at 1.25 times | 3% | VDD 2.58%, VSS 1.89% at the workload; under the virus 2.89% (third routing) | own ir-margin check (the ECO level's half did not run) |
| power virus | more than any legal workload | 101.44 mW; one legal stream draws 101.70 mW over the steady window (26 runs compared) | own power check (fails) |
| DRC, LVS | no class of error beyond a stock block's | pass (0 violations) | signoff `drc`, `lvs` |

## Layout

![Routed design](runs/routed_sixth.png)

The sixth routing without its ECO (runs/routing_sixth.rst). The nine macros
stand upright against the north edge: the four page-buffer macros at the
west end, then the two level queues and the three dictionary copies.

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
| `make cts` | the trunk clock tree with its gate-level balance and SRAM taps (`5_1_tree.odb`), then the scan chains ordered by clock arrival, design repair, setup repair, useful skew, a Vt and sizing pass, port hold chains and hold repair (`5_cts.odb`) |
| `make grt`, `make route` | global routing with setup and slew repair on the routed wires, port hold chains, decaps and fillers (`6_1_grt.odb`), then detailed routing in the router's distributed mode, one local worker at `ROUTE_THREADS` (12) threads (`6_route.odb`), under 12 GB in all (`ROUTE_DISTRIBUTED=0` runs the plain router, which needs 38 to 47 GB) |
| `make finish`, `make gds` | the post-route ECO (below), then the final database, DEF, netlist, SPEF and a layout picture under `build/pdec/final/`, and the GDS (`ROUTE_ECO=0` finishes the routed database without the ECO) |
| `make views` | from the ECO's final database (or `VIEWS_SOURCE=build/pdec/final`): the GDS, the abstract LEF, the netlist, SPEF and a Liberty model for SS, TT and FF, and the SDC of each mode, under `build/pdec_eco/views/` (doc/integration.rst) |
| `make signoff` | everything above as needed, then `signoff run signoff/pdec.toml`, power and static drop under `signoff/pdec_ir_estimate.toml` (workload) and `signoff/pdec_virus.toml` (virus), the virus IR ECO (`make eco`) and its sign-off under `signoff/pdec_eco.toml` and `signoff/pdec_eco_ir_estimate.toml`, and the project's own checks (`make own-checks`), whatever each verdict |
| `make eco` | the power-virus IR ECO on the frozen final database: M7 straps and V7 arrays at the virus's hot spots, connection, fill and the GDS under `build/pdec_eco/final/` (runs/virus_eco.rst) |
| `make route-eco` | the post-route ECO on the extracted routed database: clock drivers upsized where a clock pin is over 55 ps at TT, slew repair where the extraction shows a miss, setup by threshold swaps, the scan registers of near-critical paths moved to SLVT, hold by threshold swaps and then buffers; when a cell was added or resized, the design is read again from DEF and routed globally and in full (`ECO_REROUTE=0` allows threshold swaps only) |
| `make own-checks`, `make own-checks-negative` | Vt mix, clock skew and insertion, shift-mode timing behind the clock gates, a four-state reset simulation, outline, virus power against every bench run and the model's heavy streams, input toggles and dictionary reads of the virus, static drop at 1.25 times the power, scan chains and a scan shift simulation of the final netlist; the negative target plants one fault for each and expects it to fail |
| `python3 -m model.make_cases` | regenerates the bench cases in `tests/cases/` |

`make test` is the test command that CI runs (`.ci/run`). A clean clone of commit ce30e32, run with an empty HOME, passed it in 13.3 minutes beside the sixth routing's sign-off run (a clone of commit cc982e0 took 24.6 minutes beside a global-route build on 6 threads).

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
  review with R1 to R21, S1 to S4 and C1 to C7 on the clock tree).
- The reference model, checked against pyarrow-written files (179 model tests).
- The full-size RTL at three lanes (runs/lanes.rst gives the choice).
- The testbench: all 15 bench items pass on the RTL and 24 of 24 runs on
  both netlists of the sixth routing, including reset in mid-traffic and
  random start states; workload throughput 95.72% of ideal.
- Coverage at 90% of lines and branches, and mutants, in CI. The three
  surviving mutants cannot be reached by a bench input: a count bit above the
  value queue's depth, a record counter bit that needs over two million
  records in one chunk, and a clock inverted at one gate, which zero-delay
  simulation does not show.
- Synthesis keeps every register and its state encoding, and the rtl proof
  passes on the sixth routing's synthesized netlist (6 of 6 items, no
  register without a partner).
- The trunk clock tree (runs/clock_tree_trunk.rst), with the port registers
  within 30 ps of the mean and the SRAM clock pins about 40 ps early at FF
  after routing.
- Vt mix, outline, the four-state reset simulation, the scan shift
  simulation, the virus's input toggles and dictionary reads, and the drop
  at 1.25 times the workload (VDD 2.58%) on the sixth routing; hold at every corner in both modes and shift-mode timing on the
  fifth (on the sixth they wait for the ECO's reroute).
- The grid is designed to a drop budget by layer (runs/ir_grid.rst), and the
  third routing's drop is 2.09% on VDD at the workload and 2.89% at 1.25
  times the virus's power.
- DRC, LVS and routing with no violation on the third, fifth and sixth
  routings.
- The virus toggles every input bit, nests four list levels and reads every
  dictionary copy on every cycle of its window, each shown by an own check
  that fails on a planted fault (runs/virus_power.rst).

Open (each in signoff/pending, or as an own check that fails):

- Setup at SS: -63.6 ps on 327 endpoints on the sixth routing (the fifth
  was -122.3 ps), from the index decoder's read position to its items_left
  registers: the hybrid decoders' run_left and items_left loops limit the
  block. The post-route ECO's new register swaps (flow/vt_swaps.tcl) move
  both registers of each near-critical path to SLVT, which the resizer's
  dont-use list never allowed, and took the routed design to -36.1 ps
  before its reroute; the same swaps at the tree stage gave -25.68 ps there
  against -43.67 ps (a trial, not yet in the flow, runs/routing_sixth.rst).
  Earlier attempts are recorded in runs/signoff_first.rst,
  runs/closure_trials.rst, runs/routing_third.rst, runs/routing_fifth.rst,
  runs/clock_unit_groups.rst and runs/rtl_decoder_windows.rst; the
  decoders' staged windows (-54.81 ps at global route) put the core 0.04
  points outside the floorplan band and are kept as a patch.
- Hold at TT and FF (-16.2 ps on 41 endpoints), shift-mode hold and clock
  slew (63.3 ps at TT) on the sixth routing without its ECO. The ECO mends
  every hold endpoint (55 of 84 by threshold swaps, 30 buffers) and
  upsizes three clock drivers, but its database must be routed again: the
  routed database cannot be routed again in place (stored pin access that
  threshold swaps leave pointing at old masters), so the stage now writes
  the design without wires as DEF, reads it into a new database, routes it
  globally and in full. That run passed pin access and then stalled at 187
  violations, 180 of them RECTONLY on a wide rule given to the clock trunk
  for its 114.9 ps net; the rule is taken out and the reroute without it
  has not been run (about two hours at 12 threads).
- The tree's register skew at SS is 68.9 ps on the sixth routing (50 ps
  allowed), latest at the value unpacker's r_min_delta registers.
- The clock tree's split gates now drive their part buffers as ICGx5s
  (commit 162a12f, runs/clock_split_gates.rst), which brought the input
  skid registers to the mean in the select copies build. In the late select
  build the skid gate's trunk tap lay 65 um off and the skid stayed 24 to
  43 ps late, so a tap weighted by register count is still open. In every
  build of this kind one or more split-gate parts come out 25 to 45 ps
  after the mean (the stream FIFO heads' and the page buffer beats'), which
  the balance cannot correct; in the decoder trials that put the tree's
  skew at 57.6 to 77.0 ps at SS. The clock groups' span rule can also cut
  scattered registers into groups of one, 40 ps early, on other RTL
  (runs/clock_unit_groups.rst). A clock gate cloned for each part is the
  next attempt.
- Signal slew: 21 pins at SS, 23 at TT and 46 at FF, worst 361.3 ps, on two
  placement-buffered nets of 132 and 93 loads. The ECO's `repair_design`
  judges nets on placement estimates and does not see them.
- Power and IR: signoff 1.6d stops the power and ir checks on the
  specification's zero `macro_mw` for the register file (a `tool:` row), so
  signoff/pdec_ir_estimate.toml stands in with 0.001 mW for that macro and
  every other value the specification's. It passes.
- The own power check: on the sixth routing the virus's steady window draws
  101.44 mW and a legal stream of its own plain pages 101.70 mW, because the
  dictionary window that reads every copy leaves the page reader and value
  unpacker mostly idle.
- The virus IR ECO (`make eco`, runs/virus_eco.rst) ran on the fifth
  routing, whose `pdec_eco` level was OPEN with the `frozen` check, LVS,
  equivalence and crossings passing. On the sixth routing its routing check
  was killed out of memory at 43.8 GB, twice, so `pdec_eco` was not signed
  off on it. The views (`make views`) have not been built, and no release
  has been tagged.
- A rebuild from an empty build folder takes about two hours to global
  route, 1 h 46 min of detailed routing (sixth routing), the post-route ECO
  with its reroute (about three hours), and then the sign-off run.
- Detailed routing runs in the router's distributed mode with a local
  worker, because the plain router held a whole checkerboard colour of clips
  and needed 38 to 47 GB at 6 threads. The sixth routing ended with 0
  violations in 1 h 46 min at 12 threads, its main session at 9.8 GB.
- The bench: empty bit-packed and repeat runs are now played at a clock
  edge in the dictionary case, shown by cover properties on a scratch copy
  of the decoder, which are not in the repository. Deleting the decoder's
  empty bit-packed branch would not be seen, since the multi-byte path then
  takes the run one cycle later with the same output. No case has an empty
  repeat run at width 0, or one whose header waits for its value bytes
  (runs/rtl_window_timing.rst).
- The design has about 123,000 cells after synthesis against the 50,000 of
  the first estimate, at three lanes, the smallest count that the plan
  allows.

RTL freeze is declared at commit 25e1759. Later RTL changes need a reason
from a report, a review or a failing test; the value unpacker's issue
buffers (commit ded4fad) have the placed timing report as theirs.
