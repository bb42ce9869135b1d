# Geneseo-PDEC

Geneseo-PDEC is a Parquet-to-Arrow page decoder. It takes decompressed Apache
Parquet data and dictionary pages (v1 and v2) on a 256-bit AXI4-Stream and
returns the column in Arrow layout: packed values on a 256-bit stream, and
validity bitmaps, 32-bit list offsets (up to four list levels) and status
words on a 128-bit stream. It decodes PLAIN, PLAIN_DICTIONARY, RLE_DICTIONARY
and DELTA_BINARY_PACKED values of INT32, INT64, FLOAT and DOUBLE columns. The
block is flat, in ASAP7, on one clock at 1.067 GHz (937 ps), with three value
lanes and nine SRAM macros.

![Routed design](runs/routed_ninth_eco.png)

The ninth build with its post-route ECO (runs/routing_ninth.rst). The nine
macros stand upright against the north edge: the four page-buffer macros at
the west end, then the two level queues and the three dictionary copies.

The design is not signed off, and the figures below are the ninth build's,
the last layout taken through sign-off. The RTL has changed since: long-form
field ids keep bit 16 of their varint (commit 2e56799), the value unpacker
takes every delta block header with the block's closing group and skips it
in the next cycle by a registered length (commits b3b94c0 to 347754c), the
hybrid decoders test their room in the word on offer against thresholds
from registers (commit 2bbfe0c), and the unpacker's window holds three
stored words, so that a header is in view at its closing group whenever
the input keeps up (commit 3975344, runs/routing_eleventh.rst). The
eleventh build is the first layout of that RTL, with a placement fence
beside each hybrid decoder's read position for its window word (commit
5398112). Its placement (`make place`, 6 threads) reads -27.80 ps and TNS
-0.73 ns at 57.2% of the core, and its tree stage (`make grt THREADS=8`)
-43.45 ps, TNS -1.00 ns, hold +13.09 ps, with a tree that spreads 62.7 ps
at SS. Global route (no overflow) reads -53.58 ps, TNS -6.22 ns and hold
-19.32 ps before the post-route ECO. Detailed routing of that database was
started and had not finished when these records were written, so no part of
this layout is signed off yet.
The ninth build is the first layout of the RTL of commit d897f81, which
mends three defects (a failed or discarded page
was decoded to its `num_values`, i32 header fields lost bit 32 of their
varint, and each delta block spent a cycle on its header). Its sign-off run
(`make signoff-frozen` at commit f1e6a51, one of the pieces of `make
signoff`, whose `--record` wrote runs/signoff.csv) gives SIGNOFF FAIL on
`pdec`. DRC, LVS, routing, equivalence, hold at every corner in both modes,
clock slew, port skew, power, static IR drop, the bench on the RTL and
gatesim on both netlists, coverage, mutants and crossings pass. Setup at SS
(-35.4 ps) and signal slew (15 pins at SS) are open on their pending rows,
and so is the rtl proof's one register (a `tool:` row). The check fails
only because the pending row on clock slew is still listed while nothing
fails under it, and that row is now removed. The RTL was frozen at commit
25e1759, and it has changed since with timing reports and these three
defects as the reason. The block is flat, so there is one level (`pdec`)
and no flat-timing script across levels.

## Targets and results

The figures are from the ninth build's sign-off run with its post-route ECO
(`make signoff-frozen` at commit f1e6a51, whose `--record` wrote
runs/signoff.csv) unless the last column names another run, and the own
checks ran beside it on the same database. The SRAM and register-file models
are the platform's typical-only abstracts, which timing reads at every
corner, so the power and drop figures and the timing figures marked
(estimate) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock, setup at SS | 937 ps, WNS 0 at sign-off | (estimate) -35.4 ps, 105 of 41,502 endpoints, TNS -0.80 ns (TT +128.9 ps, FF +188.3 ps); -26.3 ps before the post-route ECO (flow extraction) | signoff `slack` (open, pending row) |
| hold at SS, TT and FF, both modes | no violation | (estimate) +19.8, +10.3 and +0.6 ps | signoff `slack` |
| register skew of the balanced tree | at most 50 ps at SS | 66.7 ps at SS, 53.3 ps at TT, 47.9 ps at FF; 232 registers clocked 18.9 to 22.3 ps late by the useful-skew step at SS, reported apart | own clock-skew check (fails at SS, listed miss `own:clock-skew`) |
| port registers | within 30 ps of the mean | 40.0 ps at SS, 27.7 at TT, 21.4 at FF over 1,052 port registers (sign-off's limit 46.9 ps passes; the plan's 30 ps is missed at SS by the second stream FIFO's head, the tree's latest part) | signoff `clocks` |
| clock slew | at most 60 ps at TT | 53.6 ps, no clock pin over | signoff `clocks` |
| clock insertion | | 422.9 ps mean at the port registers at SS | signoff `clocks` |
| SRAM clock | about 40 ps early at FF | (estimate) 33.5 to 48.0 ps ahead of the registers' mean at FF (11 pins) | own clock-skew check |
| slew, capacitance, fanout | Liberty's limits | 15 pins over 320 ps at SS, none at TT, 12 at FF, worst 326.9 ps; capacitance passes | signoff `electrical` (open, pending row) |
| throughput (`bench_throughput_pct`) | at least 95% of ideal | 96.02% (36,200 cycles) | signoff `bench` |
| bench runs | all pass | 15 of 15 bench items on the RTL; 24 of 24 runs on both netlists from four start states | signoff `bench`, `gatesim` |
| coverage (lines, branches) | 90% | 97.54%, 97.00% | signoff `coverage` |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 20 of 20; the four survivors have no reach from the ports | signoff `mutants` |
| netlist against RTL | proved equal | final netlist equal to the synthesized one (`equiv`, 20,232 registers); against the RTL every output, clock, reset and macro input and all but one register next state proved, `u_value_unpacker.window.staged.offer_position` reported different | signoff `equiv`, `rtl` (`tool:` row) |
| cells | 240,000 at most | 128,917 after synthesis, 116,339 in the final netlist without buffers and ties | signoff `design`, `size` |
| outline | 440.6 x 110.2 um, at most 48,600 um2 | 48,540.9 um2 | signoff `goals`, own outline check |
| starting utilisation | 53% (the check allows 53 +/- 2%) | 55.06% with scan flops on the repaired RTL (54.5% before) | own floorplan check (waived, listed miss `own:utilisation`) |
| routing layers | signals on M1 to M7, power on M8 and M9 | signals on M2 to M7; supply straps also on M7, covering 38.6% of the cell area there (49.6% of its track length), and 33 more M7 straps from the virus IR ECO on the sixth routing | own floorplan check (waived, listed miss `own:routing-layers`) |
| Vt mix | SLVT at most 35% of cells | 13.7% of 139,482 cells | own vt-mix check |
| shift-mode hold | no violation | +19.5 ps at SS, +3.0 ps at FF on all 20,230 scan inputs | own shift-timing check |
| detailed route | no violation | 0 after 8 iterations, 843,706 um of wire | signoff `routing` |
| power at the workload | | 105.17 mW at TT | signoff `power` |
| static IR drop | 2.4% at the workload | VDD 2.06%, VSS 1.55% | signoff `ir` |
| power and drop under the virus | | 132.0 mW, VDD 2.29%, VSS 1.84% | `signoff run signoff/pdec_virus.toml --only power,ir` in `make signoff-eco-level` at commit f1e6a51 |
| static IR drop under the virus after its ECO | 2.4% | VDD 2.27%, VSS 1.81% under the virus (11 VDD and 24 VSS straps on M7 at the hot spots) | signoff `ir` of `pdec_eco` (`signoff run signoff/pdec_eco.toml -j 8 --record` at commit f1e6a51) |
| static IR drop at 1.25 times | 3% | VDD 2.58%, VSS 1.89% for the frozen design at the workload; VDD 2.83%, VSS 2.26% for the ECO under the virus | own ir-margin script, by hand on the run's IR results |
| power virus | more than any legal workload | not measured on the ninth build: the check's netlist simulation of `test=dictionary`, which now holds a chunk of 2,100,000 records, ran past its 3,600 s time-out. On the sixth routing the virus drew 101.35 mW and its own plain pages as a model stream 101.62 mW, margin -0.27 mW | own power check (fails, listed miss) |
| virus IR ECO | SIGNOFF PASS on `pdec_eco` with `frozen` passing | `frozen` passes (21 of 21), DRC, LVS, routing, power and IR pass; setup and slew open as at the frozen level, and clock slew fails only on its stale pending row (removed since) | signoff `pdec_eco` |
| DRC, LVS | no class of error beyond a stock block's | pass (258 rules, 0 violations) | signoff `drc`, `lvs` |

## Release 1.0

Release 1.0 is the tag `v1.0`. Its design is the sixth routing with the
post-route ECO, and the virus IR ECO on that database, as built by
`make signoff` from the files of commit 6f0c36c. The release commit differs
from it only in documents, run records and the pending list. It is not
signed off. Setup at SS (-54.8 ps), clock slew at TT (64.7 ps) and signal
slew (74 pins at SS) are missed, each with its attempts and next step in
signoff/pending. The power, IR and rtl rows stay open on
faults of the sign-off command, with stand-ins that pass.

The hand-off set is built, never committed:

| item | where | made by |
|---|---|---|
| routed database, DEF, netlist, SPEF, GDS of the frozen design | `build/pdec/final/` | `make gds` |
| the same for the virus IR ECO | `build/pdec_eco/final/` | `make eco` |
| abstract LEF, Liberty at SS, TT and FF, SPEF by corner, SDC by mode | `build/pdec_eco/views/` | `make views` (doc/integration.rst) |
| virus workload | `test=virus`, tests/cases/ | `python3 -m model.make_cases` |
| static drop at the margin load | the own ir-margin check | `make own-checks` |

The release run was not started from an empty build folder. It reused the
folder of the sixth routing, whose stages are stamped by the content of
their inputs, so only the stages whose inputs changed were run again
(the post-route ECO's reroute, finishing, the GDS and the virus IR ECO). A
rebuild from empty takes about eight hours on this machine and was not run
for this release.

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
| `make signoff` | everything above as needed, then `signoff run signoff/pdec.toml`, power and static drop under the virus (`signoff/pdec_virus.toml`), the virus IR ECO (`make eco`) and its sign-off under `signoff/pdec_eco.toml`, and the project's own checks on the frozen database (`make own-checks`) and on the ECO's (`make own-checks-eco`: Vt mix, clock skew, shift-mode timing, reset simulation, outline, scan chains and scan shift), whatever each verdict |
| `make eco` | the power-virus IR ECO on the frozen final database: M7 straps and V7 arrays at the virus's hot spots, connection, fill and the GDS under `build/pdec_eco/final/` (runs/virus_eco.rst) |
| `make route-eco` | the post-route ECO on the extracted routed database: clock drivers upsized where a clock pin is over 55 ps at TT, slew repair where the extraction shows a miss, setup by threshold swaps, the scan registers of near-critical paths moved to SLVT, hold by threshold swaps and then buffers; when a cell was added or resized, the design is read again from DEF and routed globally and in full (`ECO_REROUTE=0` allows threshold swaps only) |
| `make own-checks`, `make own-checks-negative` | Vt mix, clock skew and insertion, shift-mode timing behind the clock gates, a four-state reset simulation, outline, virus power against every bench run and the model's heavy streams, input toggles and dictionary reads of the virus, static drop at 1.25 times the power, scan chains and a scan shift simulation of the final netlist; the negative target plants one fault for each and expects it to fail |
| `python3 -m model.make_cases` | regenerates the bench cases in `tests/cases/` |

`make test` is the test command that CI runs (`.ci/run`). A clean clone of commit 5398112, run with an empty HOME and `THREADS=4 SIGNOFF_CORES=3` beside the layout's global and detailed routing, passed it in 21 minutes (bench, coverage and mutants pass, the floorplan check with its two waived items).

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
- The reference model, checked against pyarrow-written files (204 model
  tests, `python3 -m pytest tests` at the merge of the long-form field id
  and delta header cases).
- The full-size RTL at three lanes (runs/lanes.rst gives the choice).
- The testbench: all 15 bench items pass on the RTL and 24 of 24 runs on
  both netlists of the sixth routing with its ECO, including reset in mid-traffic and
  random start states; workload throughput 95.72% of ideal.
- Coverage at 90% of lines and branches in CI, and mutants there: 26 of 30
  and 20 of 20 control mutants on the present RTL (`signoff run
  signoff/pdec.toml --only lock,design,bench,coverage,mutants` at commit
  0a41654). The dictionary
  run holds a chunk of 2,100,000 records, so the chunk's record count passes
  21 bits. That case adds about 6.7 s of simulation to the run (7.1 s against
  0.4 s). No bench input reaches the four older surviving mutants. Two are in the
  value unpacker, which since the early page end never holds more than three
  unfinished pages and never stages a delta group beside one of the other
  kind. Bit 3 of the value queue's page-end count is never set, because a push
  follows its issue by three cycles and the issue needs a registered count of
  at most 2, so the count stays at 6 or below. The fourth inverts the clock
  of one end gate of the ingress: its registers then load half a cycle early
  from internal registers, and every reader waits for the half-full flag of
  the next rising edge, so no port shows it in zero-delay simulation (the
  bench with every input 420 ps late passed as well).
- Synthesis keeps every register and its state encoding, and the rtl proof
  passes on the sixth routing's synthesized netlist (6 of 6 items, no
  register without a partner).
- The trunk clock tree (runs/clock_tree_trunk.rst), with the port registers
  within 30 ps of the mean and the SRAM clock pins about 40 ps early at FF
  after routing.
- Hold at every corner in both modes on the sixth routing with its
  post-route ECO (+3.2 ps at FF), and shift-mode timing on all 20,178 scan
  inputs. In the same run the Vt mix (13.8% SLVT), outline and four-state reset
  simulation pass, and the ir-margin script, run by hand on that run's IR
  results, passes on both levels (worst VDD 2.83% for the ECO under the
  virus).
- The grid is designed to a drop budget by layer (runs/ir_grid.rst), and the
  third routing's drop is 2.09% on VDD at the workload and 2.89% at 1.25
  times the virus's power.
- DRC, LVS and routing with no violation on the third, fifth and sixth
  routings, and on the sixth routing's post-route ECO and virus IR ECO.
- The hand-off views (`make views`) were built once, from the virus IR ECO
  of the sixth routing without its post-route ECO (runs/routing_sixth.rst).
- The virus toggles every input bit, nests four list levels and reads every
  dictionary copy on every cycle of its window, each shown by an own check
  that fails on a planted fault (runs/virus_power.rst).

Open (each in signoff/pending, or as an own check that fails):

- Six lanes: the own delta-lanes check fails on the INT64 chunk that its
  input bounds, by one cycle on 4 of 64 spans, each page within its budget
  (`own:delta-lanes`); the input never waits in a block header's cycle
  there. The design is built at three lanes.
- The present RTL's layout (the eleventh build, runs/routing_eleventh.rst)
  reads -53.58 ps at global route; its detailed routing had not finished
  and neither level of it has a sign-off run.
- Weakness found and not mended: a page's leftover level bytes drain at
  about one word in five cycles, so a page with 8 KB of unused levels holds
  its page buffer half about 1,250 cycles after its status word
  (runs/throughput_costs.rst).
- Setup at SS: -54.8 ps on 221 endpoints on the sixth routing with its
  post-route ECO (-63.6 ps without it), from the value unpacker's staged
  window to its widths registers, with the hybrid decoders' run_left and
  items_left loops close behind. The ECO's register swaps to SLVT were
  estimated at -36.1 ps before its reroute, and the full reroute through
  DEF gave back about 19 ps. Earlier attempts are recorded in
  runs/signoff_first.rst, runs/closure_trials.rst, runs/routing_third.rst,
  runs/routing_fifth.rst, runs/clock_unit_groups.rst and
  runs/rtl_decoder_windows.rst. Two builds on branches carry the next
  changes and are not signed off (runs/routing_seventh.rst): the register
  swaps at the tree stage (seventh build, -50.84 ps at global route against
  -66.07 ps, routed with no violation and -42.09 ps extracted without its
  post-route ECO), and with them the decoders' one-slot staged windows at
  54.84% of the core and a fanout limit of 80 at the tree stage (eighth
  build, -35.30 ps and TNS -1.73 ns at global route, its routing started).
- Clock slew: 64.7 ps at TT on 9 clock pins. One trunk net
  (clktrunk_330_net) reads 114.9 ps at its far sink behind a BUFx16f, which
  its wire sets; a buffer between its far sinks is the next attempt.
- Signal slew: 74 pins at SS, 96 at TT and 112 at FF, worst 375.8 ps, on
  placement buffers that drive 100 to 132 loads. The ECO's `repair_design`
  judges nets on placement estimates and does not see them.
- The tree's register skew at SS is 66.3 ps (50 ps allowed), latest at
  the value unpacker's r_min_delta registers, behind the clock part of
  clkpart_9; TT (54.6 ps) and FF (47.1 ps) pass.
- The own power check: on the release database the virus's steady window
  draws 101.35 mW and a legal stream of its own plain pages 101.62 mW,
  because the dictionary window that reads every copy leaves the page
  reader and value unpacker mostly idle. The input toggles (all 295 judged
  bits), dictionary reads (all 3 copies on 256 edges) and the scan shift
  simulation (16 chains, 20,178 flops) pass on the release database.
- The own scan-chain check fails on the release database: `check_scan:
  FAIL block property scan_strip_edges missing`. The post-route ECO's
  reroute reads the design back from DEF into a new database, which keeps
  no block properties, so the stitch stage's record of its strip edges is
  lost. The chains are intact (16 chains of 1,261 to 1,262 flops, and the
  shift simulation passes). The fix is to carry the properties over in the
  reroute or the finishing stage.
- The clock tree's split gates: in every build of this kind one or more
  split-gate parts come out 25 to 45 ps after the mean (the stream FIFO
  heads' and the page buffer beats'), which the balance cannot correct. A
  clock gate cloned for each part is the next attempt
  (runs/clock_split_gates.rst, runs/clock_unit_groups.rst).
- Power and IR: signoff 1.6d stops the power and ir checks on the
  specification's zero `macro_mw` for the register file (a `tool:` row), so
  signoff/pdec_ir_estimate.toml stands in with 0.001 mW for that macro and
  every other value the specification's. It passes.
- The rtl proof on the final netlist leaves 179 registers without a partner
  (a `tool:` row). `equiv` proves the final netlist equal to the
  synthesized one, and `rtl` passes on the synthesized netlist.
- The virus IR ECO (`make eco`, runs/virus_eco.rst) on the sixth routing
  adds 33 M7 straps (11 for VDD, 22 for VSS) and their V7 arrays at the
  virus's hot spots,
  and `pdec_eco` passes its `frozen` check, DRC, LVS and routing. It fails
  on the frozen design's setup, clock slew and signal slew, which the ECO
  does not touch. The ECO's own router check was taken out, because it
  needed more than the machine's 47 GB on the full routing.
- A rebuild from an empty build folder takes about two hours to global
  route, 1 h 46 min of detailed routing, the post-route ECO and its reroute
  (1 h 41 min of routing), and then the sign-off run (about 1 h 30 min).
  Release 1.0 was not rebuilt from an empty folder (below).
- The bench: empty bit-packed and repeat runs are now played at a clock
  edge in the dictionary case, shown by cover properties on a scratch copy
  of the decoder, which are not in the repository. Deleting the decoder's
  empty bit-packed branch would not be seen, since the multi-byte path then
  takes the run one cycle later with the same output. No case has an empty
  repeat run at width 0, or one whose header waits for its value bytes
  (runs/rtl_window_timing.rst).
- The design has about 126,000 cells after synthesis against the 50,000 of
  the first estimate, at three lanes, the smallest count that the plan
  allows.

RTL freeze is declared at commit 25e1759. Later RTL changes need a reason
from a report, a review or a failing test; the value unpacker's issue
buffers (commit ded4fad) have the placed timing report as theirs.
