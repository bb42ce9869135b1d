PDEC design review
==================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it by reading
and arithmetic, and reported only faults that they could show with a failing
case. Findings R1 to R21 come from that review. A second reading of the plan
gave cases S1 to S4. Each finding was fixed in the plan, or kept with the
reason given, and no requirement was eased. The last column names the
testbench run (``test=...``), model test or sign-off check that covers each
case. A run marked planned has not been written or run yet, and the results
of the others are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A v1 page of a flat column from a common writer carries BIT_PACKED in
       the encoding field of an absent level stream, and was rejected with
       its chunk.
     - serious
     - A level encoding field is judged only when that level's maximum is
       above 0. The body length comes from the packet and must equal
       ``uncompressed_page_size``.
     - ``test=workload``, model tests
   * - R2
     - A required INT64 PLAIN page of 1,024 values has an 8,192-byte body
       plus its header, which did not fit an 8 KB half.
     - serious
     - The first four beats go to a 128-byte head store beside each half,
       and beat k to word k - 4.
     - ``test=workload``, ``test=errors``
   * - R3
     - A chunk whose last value word was full sent no ``tlast``, so two
       chunks ran together, and the end packet waited for a page that only
       it would flush.
     - serious
     - Exactly one ``tlast`` on each output per chunk. The value packer holds
       its newest full word, a chunk status word closes the meta stream, an
       empty chunk sends one empty beat, and a configuration packet waits
       only for earlier pages.
     - ``test=config``
   * - R4
     - At full rate with ``rst_n`` falling just after an edge, the registered
       ``s_axis_tready`` was still high at the next edge, and the beat was
       taken and lost.
     - serious
     - The handshake outputs were first ANDed with the synchronised reset.
       That fix was replaced under S2.
     - ``test=reset``
   * - R5
     - In gate-level simulation from a random start, the head store behind
       its closed clock gate kept random contents through reset, and the
       first page failed.
     - serious
     - The internal reset is ORed into every clock gate's enable.
     - signoff gatesim, four-state reset simulation (planned)
   * - R6
     - With ``scan_en`` held at 1 in the flow, no clock passed the gates, so
       shift paths into gated flops got no hold repair and failed hold at
       FF.
     - serious
     - The flow's constraints leave ``scan_en`` free. Only sign-off's modes
       hold it.
     - signoff timing in ``shift`` at FF, with the shift-mode timing of S1
       (planned)
   * - R7
     - Four turned page buffer macros need 336 um in one row, against a core
       of 326 to 333 um at three lanes and 341 um at four.
     - serious
     - The macros were split into two turned bands, one along each long
       edge, which fit at every ``LANES``. After R21 they stand upright in
       one row of facing pairs against the north edge (176 um at three
       lanes), in a core sized from the netlist.
     - floorplan check
   * - R8
     - With one bump row or one feed point a bump, the estimated drop was up
       to 26 mV for the workload against 16.8 mV, and the virus failed at
       any M8 and M9 density.
     - serious
     - Two checkerboard bump rows at H/2 plus and minus 25 um, a feed point
       at every M9 strap in a 16 um pad, M8 and M9 near 30% a net with 10
       points left for the ECO, and M7 or M8 joining the macro straps.
     - signoff ir at the workload (``pdec``) and the virus (``pdec_eco``)
       (planned)
   * - R9
     - The dictionary macro has no write mask, so a 32-bit entry written
       alone erased its neighbour.
     - minor
     - Dictionary pages are written in whole 64-bit words of two entries.
     - ``test=dictionary``
   * - R10
     - A dictionary-encoded page without its chunk's dictionary page, or
       with an index at or above the loaded count, read stale entries with
       a good status.
     - minor
     - Each chunk keeps a dictionary-valid flag and entry count, compared
       in the index register stage.
     - ``test=errors``, model tests
   * - R11
     - A v1 page of 1,000 values whose definition levels decode only 160
       hung the block.
     - minor
     - Each stream stops at its byte limit, and running short ends the page
       with LEVELS.
     - ``test=errors``
   * - R12
     - Chunk A still draining while "end A", "start B" and B's 400-entry
       INT32 dictionary arrive gave A's last page B's descriptor.
     - minor
     - The descriptor is captured with each page at ingress.
     - ``test=config``, model tests
   * - R13
     - Offsets could wrap past 2^31 - 1 within a chunk without an error.
     - minor
     - OFFSET error status. No bench run can reach 2^31 levels, so the RTL
       branches stay uncovered, with no exclusion, inside the 10% that
       coverage leaves.
     - model tests
   * - R14
     - The fakeram model drives read data unknown after an edge with
       ``ce_in`` low, so data read again during a stall was lost.
     - minor
     - Read data is captured in the cycle it appears.
     - ``test=stall_value``, ``test=stall_both``, signoff gatesim (planned)
   * - R15
     - An SRAM clock tap 40 ps early at SS is only about 20 ps at FF, short
       of the 50 ps hold.
     - minor
     - The tap is set for FF (about 40 ps there, 75 ps at SS), skew is
       judged among registers only, and each SRAM input has room for one
       hold buffer.
     - signoff timing, hold at FF (planned)
   * - R16
     - The register-to-register budget of 860 ps left out setup, skew and
       OCV on the clock branches.
     - minor
     - About 780 ps.
     - placed timing at SS at the end of the trial netlist, signoff timing
       (planned)
   * - R17
     - At 5 or 6 lanes delta pages run at 91% or 89% of the lane rate,
       because a lane group never straddles a miniblock.
     - minor
     - No hardware change. The rate is stated, and the choice of ``LANES``
       weighed it. At the chosen three lanes the rate is 97%, since 3 does
       not divide 32 either.
     - ``test=delta``, ``test=workload``
   * - R18
     - A list of INT64 with 256 empty records and then 256 of two elements
       reaches about 69% of a per-page ideal that the block cannot meet.
     - minor
     - The ideal sums windows of 64 level pairs and counts level pairs over
       ``LANES`` and run headers. The assembler takes ``LANES`` pairs a
       cycle.
     - ``test=workload`` (``throughput_pct``), model tests
   * - R19
     - Runs of one value, as some writers emit them, decode at one run a
       cycle, 25% of the lane rate at four lanes (a third at three).
     - minor
     - No change, because bit-packing writers are unaffected and a
       multi-run parser would be needed in three decoders. The rate is
       stated and the ideal counts run headers.
     - ``test=dictionary`` (a chunk of single-value runs), model tests
   * - R20
     - The 53% utilisation was taken before scan, and scan flops add about
       730 um2 (2.5 points).
     - minor
     - The core is sized from the netlist with scan flops.
     - floorplan check
   * - R21
     - Pin access and supply connection of turned macros were unproven: a V4
       from M5 lands an enclosure wider than the 0.024 um M4 pin, and the
       M4 supply stripes run vertically.
     - minor
     - One turned macro of each kind had to route and pass
       ``check_power_grid`` before the floorplan was built on it. The turned
       fakeram macros each left one pin without an access point, so every
       macro stands upright, which needs a core at least 86 um tall.
     - R21 trial record
   * - S1
     - Sign-off's ``shift`` mode holds ``scan_en`` at 1, so chain hops into
       gated flops get no setup or hold check in any mode, and a 20 ps hold
       violation between head-store flops on different gates would pass.
     - serious
     - A project shift-mode timing run with ``scan_en`` free, on the frozen
       and ECO databases at SS and FF with extracted parasitics and 5% OCV,
       which fails when any scan input pin lacks a setup or hold check.
     - shift-mode timing run (planned)
   * - S2
     - ``rst_n`` arriving 420 ps into the cycle left 114 ps at SS for the
       asynchronous clear through the AND gates to the south pins, a path
       that cannot be timed, and a fall just before an edge let the memory
       controller count a beat that the block dropped.
     - serious
     - Change to the plan: both edges of ``rst_n`` are synchronised, the
       handshake registers are cleared one cycle before the logic behind
       them, and the AND gates are removed, so every output is a register.
     - ``test=reset``, signoff timing (planned)
   * - S3
     - With chunk 1's last page holding 1-bit indices behind a stalled
       output, a chunk start and chunk 2's dictionary page could overwrite
       the dictionary under the indices still in flight.
     - serious
     - A dictionary page writes nothing until every earlier page has passed
       the assembler and the configuration packet ahead of it has taken
       effect.
     - ``test=config`` and ``test=dictionary``, which hold the outputs at
       every chunk boundary, and the three stall runs
   * - S4
     - An index compare in the index register stage failed a valid page on a
       padding index of a bit-packed group, and for a real error made the
       slots delivered depend on output stalls.
     - serious
     - The out-of-range mark travels with the value, and the error is raised
       only when the assembler consumes it. Unused padding is dropped at the
       page end.
     - ``test=dictionary`` (padding indices), ``test=errors`` (an index error
       at value 40), the three stall runs, model tests

Clock tree structure
--------------------

The Clocking section of the plan was read against the requirements alone,
before the tree was built. We worked the plan's own stage delays, figures and
corner scales through the cases below by reading and arithmetic. Figures at FF
use the plan's scale of 0.58 from SS, and h is the height of the macro row,
which neither document gives. No tree was built and no timing run was made for
these findings. The fix column gives what was done once the tree was built
(runs/clock_tree_trunk.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The balance can only add delay above the leaves, yet it sets groups to
       the mean. With leaf means spread over 60 ps, the groups above the mean
       stay up to 30 ps late in every round, because the latest group never
       moves. A register 12.5 ps late in the latest group then arrives
       42.5 ps after the mean, and one 12.5 ps early in a group left 10 ps
       early arrives 22.5 ps before it, which gives 65 ps of skew against the
       50 ps limit at SS. A port register in the latest group is 42.5 ps from
       the mean, against 30 ps.
     - serious
     - Fixed in the design. Early gate-level points get up to five delay
       buffers (about 100 ps of range), and late points move up to the
       trunk buffer above their tap, so no group is left above the mean.
       On placement estimates the tree reads 44.7 ps of register skew at
       SS and port registers within 15.6 ps of the mean at every corner.
     - own clock skew check at SS (register skew) and at SS, TT and FF (port
       registers)
   * - C2
     - The root stands right at the ``clk`` pin at the centre of the north
       edge (x = 220.32 um), inside the SRAM row. With nine macros in one row,
       the count that the SRAM paragraph gives, or 11 at five lanes, a row
       centred on the edge has its middle macro across that point, so the
       root has no legal site. Its output net runs to the level-1 buffer at
       the centre of the gate-level cells, about 55 + h/2 um. That is over
       the 60 um rule for any h above 10 um, and the half-way repeater lands
       inside the macro row for h above 37 um.
     - serious
     - No change needed. The ``clk`` pin lies over a 105 um gap in the macro
       row, so the root stands on free rows. The plan now says so and names
       the root net (about 95 um, about 15 ps at SS) as the one trunk net
       over 60 um without a repeater.
     - CI floorplan check (pin sides, keep-outs), signoff placement and DRC,
       signoff clocks
   * - C3
     - The plan fixes no order between the balance and the sizing of the SRAM
       tap stages, and each moves the other. If the stages are sized first,
       as taking the SRAM pins off ``clk`` before any of this suggests, a tap
       that the balance then finds early gets up to three delay buffers on
       its input, about 60 ps at SS and 35 ps at FF. Every SRAM fed from that
       tap falls from 40 ps to about 5 ps ahead, outside the 25 to 55 ps that
       the check allows. The same balance raises the register mean by one to
       two buffers a gate-level cell, 12 to 23 ps at FF, which puts the other
       SRAMs 52 to 63 ps ahead.
     - moderate
     - Fixed as proposed. The SRAM first stages stand beside their taps
       before the balance, no delay goes on a tap or trunk net, and the SRAM
       stages are sized last, at FF. The pins read 34.6 to 47.7 ps early at
       FF on placement estimates.
     - own clock skew check at FF (SRAM lead) and at SS (register skew)
   * - C4
     - The hold sum for SRAM inputs at FF sets the 50 ps macro hold against
       the 40 ps lead and leaves 10 ps for one hold buffer. It leaves out the
       8 ps hold uncertainty and the derate for a register under another tap
       (common path 41 ps at FF), which is 5% of 134 ps on the launch side and
       of 94 ps on the SRAM side, 11.4 ps in all. The rest is then 29.4 ps at
       a 40 ps lead, 39.4 ps at the 30 ps that the design tolerance allows and
       44.4 ps at the 25 ps that the check allows, before the launch flop's
       clock-to-output. One BUFx2 gives about 20 to 26 ps at FF (the port
       BUFx2's 35 to 45 ps at SS times 0.58). That is two or three buffers on
       each of about 984 data and address inputs (4 x 136, 4 x 72 and
       2 x 76) in the strip along the macro row, which already runs out of
       horizontal tracks.
     - moderate
     - Kept at 40 ps. The launching register's clock-to-output covers the
       rest, and before hold repair no SRAM input failed hold (worst
       +11.0 ps at FF on placement estimates). The plan gives the
       arithmetic. Signoff hold on the routed design is still to come.
     - signoff slack hold/functional/FF on SRAM inputs, own clock skew check
       at FF
   * - C5
     - The table gives the derate cost only for two registers under one tap.
       Registers on the two sides of the first split share only the port,
       the root and the first trunk buffer, 75 to 85 ps at SS by the stage
       figures (the plan says about 70 ps). A path between them pays 10% of
       about 225 ps, which is 22.5 ps of setup at SS and 13 ps of hold at FF.
       A scan shift hop between such registers is a bare wire from Q to the
       scan input, and at SS its hold need is 50 ps of skew, 22.5 ps of
       derate and 8 ps of uncertainty, 80.5 ps before the flop's
       clock-to-output. The plan says nothing about chain order.
     - moderate
     - The plan now gives the derate under one tap (about 18 ps at SS) and
       across the first split (about 36 ps of setup at SS, 22 ps of hold at
       FF). No lockup latch is added, since there is one clock and one edge.
       The scan chains are ordered by clock arrival after the tree, and
       shift hold is repaired after that.
     - signoff slack hold/shift/SS and FF, scan shift simulation through
       every chain
   * - C6
     - The insertion and common-path figures count five trunk stages, but the
       60 um rule adds at least two. The root net is about 55 + h/2 um (C2)
       and each level-1 branch is about 110 um, a quarter of the 440.64 um
       width, so every path gains two repeater stages, about 40 ps at SS, and
       insertion becomes about 340 ps. The table gives insertion no limit, yet
       the output registers launch against the 375 ps output delay, which
       leaves 534 ps at SS after the 28 ps uncertainty. A 340 ps clock with 5%
       derate takes 357 ps of it and leaves 177 ps, or 145 ps after the 30 ps
       of C1, for the clock-to-output and the wire to the south pin. The first
       tree's 492 ps would have left 17 ps.
     - minor
     - The plan counts every repeater in its figures. Port delays count from
       the mean clock arrival, so insertion does not come out of the output
       budget; on placement estimates the worst output port keeps 351 ps
       of slack. No limit on insertion is added.
     - signoff port budgets (output paths at SS), signoff clocks
   * - C7
     - The SRAM tap paragraph counts nine macros and eleven clock pins. Four
       lanes give ten macros (four page buffer, four dictionary and two level
       queue) with twelve pins, which is ten tap chains after the shared
       register-file pins and up to 30 stages against the 25 in the cell
       count. Three to six lanes give 9 to 12 macros. A tap step built to the
       text leaves one dictionary copy on the register tree with no lead, so
       at FF its inputs need about 69 ps of hold (50 + 8 + 11) and at SS its
       read paths lose the 70 ps that the plan gives them.
     - minor
     - Fixed as proposed. The macros are found by query, and the plan says
       nine at three lanes.
     - own clock skew check at FF, with the SRAM lead on every macro clock pin

Clock groups by unit
--------------------

The Clocking section, with the free registers grouped by unit and halved
to 160 registers and 60 um, was read against the requirements and the
architecture, before the change was built on more than one RTL. The
findings rest on reading and arithmetic. The response column gives what
the builds of runs/clock_unit_groups.rst and runs/rtl_decoder_windows.rst
then showed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Response
     - Covered by
   * - G1
     - With no lower limit on group size, halving a scattered set for its
       span leaves groups of a few registers with no leaf levels, 70 to
       120 ps early, which five BUFx2 (105 ps) cannot always bring to the
       target, so the skew can pass 50 ps.
     - major
     - Seen on the combined decoder trial's RTL: groups of one register at
       376.2 and 393.5 ps at SS, skew 87.9 ps. A limit of 33 left a group
       of output registers along the die's edge 100 ps late, and a limit
       of 16 gave 57.1 ps on the present RTL, so neither was kept. On the
       present RTL the rule as written met 49.5 ps. Merging every group of
       under 8 registers into the nearest larger group took the present
       RTL's tree to 55.9 ps and the staged trial's from 79.2 to 66.3 ps,
       so it was not kept. Open.
     - own clock skew check on every build
   * - G2
     - The halving is geometric, so a unit's loop registers can still fall
       into two groups under different taps, and paths between units that
       used to share a group now part at the tap.
     - major
     - The repetition decoder still has two groups. Setup at the tree stage
       gained 22.5 ps on the present RTL (-66.20 to -43.67 ps), but where
       the worst paths' clock paths part was not reported. Open.
     - setup at the tree stage and at global route
   * - G3
     - Taps drive about 11 gate-level cells each instead of 9, and the tree
       builder does not buffer those nets, so clock slew at TT could rise by
       5 ps from 55.7 ps.
     - minor
     - Not measured.
     - signoff clocks after routing
   * - G4
     - Port registers at the die's edges fall into small groups whose delay
       is mostly BUFx2 cells, set at SS only, and may land 10 to 15 ps early
       at FF.
     - minor
     - Not measured on the new grouping: the own skew check was not run.
     - own clock skew check (port registers at every corner)
   * - G5
     - Second-level trunk nets are near the 60 um repeater threshold, so a
       repeater on only one split makes half the taps a stage late.
     - minor
     - Not changed. Both builds report two repeaters, as before.
     - tree log (trunk levels)
   * - G6
     - The span limit covers free groups only, while gate parts are limited
       by count, and a part can spread widely.
     - minor
     - Confirmed in every build: parts of the stream FIFO heads' and the
       page buffer beats' gates come out 25 to 45 ps late. Halving parts to
       40 um gave 42.2 ps of skew on the present RTL but lost 10.7 ps of
       setup at the tree stage, and left parts at up to 469.0 ps on the
       combined trial's RTL, so it was not kept. A gate cloned for each part
       is the open fix.
     - own clock skew check
   * - G7
     - The design figures still describe the tree with 32 groups, and the
       gate count is that of the frozen RTL.
     - minor
     - The plan now says which figures were measured on the new grouping
       and gives the present gate count.
     - the plan's Design figures

Closure stages
--------------

The Closure stages section, with the post-route ECO's register and hold
threshold swaps and the whole-die reroute through DEF, was read against the
requirements and the architecture only, after the sixth routing had been
routed and signed off without the ECO. The findings rest on reading. The
response column gives what runs/routing_sixth.rst shows, and says where
nothing was measured.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Response
     - Covered by
   * - E1
     - Placement repairs setup to a 10 ps margin, although the section itself
       measures 27 ps between the estimate and the global routes on the
       worst path, and the gap to the extraction is not measured.
     - major
     - Measured on the sixth routing: -43.67 ps after the tree, -66.07 ps
       at global route and -63.6 ps extracted at sign-off, so the global
       routes read slightly worse than the extraction. No correlation over
       many endpoints was made. Open.
     - a slack correlation of the worst endpoints across the stages
   * - E2
     - Hold is repaired at the tree stage and not again before the post-route
       ECO, so internal misses come back at the last stage.
     - major
     - Confirmed: -24.59 ps at FF on the global routes and -16.2 ps on 41
       endpoints at sign-off. The ECO mended all of them before its reroute.
       Hold repair at global route is not in the flow (it took 20 to 60
       minutes and 3,200 buffers on an earlier RTL). Open.
     - signoff slack, hold at FF
   * - E3
     - The hold swaps slow cells that the setup swaps had just made faster.
     - minor
     - A hold swap stands only while setup through the cell stays at 10 ps
       or more, on the worst slack of every path through its output after a
       full update, and the register swaps and hold swaps touched different
       cells on the sixth routing's ECO (351 registers, 85 data-path cells).
       The cells swapped both ways were not counted.
     - the ECO log
   * - E4
     - A register moved to SLVT shortens every path it launches, among them
       its scan path, which is hold-critical in shift mode at FF.
     - major
     - The swap is checked on the hold slack at the register's output and
       every data input after a full update, under the flow SDC with
       scan_en free, so the shift paths from the output are in that slack.
       Sign-off's shift-mode hold after the ECO has not been measured, since
       the ECO's reroute has not finished.
     - signoff slack in shift mode, own shift-timing check
   * - E5
     - Nothing tracks the SLVT fraction or its leakage across the stages.
     - minor
     - The own Vt check counts 13.4% SLVT on the sixth routing before the
       ECO. The ECO adds 351 registers and up to 222 resizer swaps (under
       0.5 points). Power by threshold and the IR map after the swaps were
       not measured.
     - own vt-mix check, signoff power on the ECO's database
   * - E6
     - Every ECO repair is computed on an extraction that the reroute throws
       away, and nothing checks timing after the reroute.
     - major
     - Agreed. The reroute changes every wire, and its result has not been
       timed. The finishing stage and sign-off read the rerouted database,
       and a second ECO round is not scripted. Open.
     - signoff on the ECO's database
   * - E7
     - The DEF round trip can drop dont_touch marks, routing rules and
       clock-net handling.
     - major
     - The clock nets are found again from the SDC for global routing (4,106
       clock nets, as before), and the tree's own routing rules come back
       from DEF. The dont_touch marks are lost, and the finishing stage does
       not need them. No database diff was made. Open.
     - a count of marks, rules and clock nets before and after the round trip
   * - E8
     - Clock edits after useful skew are not held to the skew targets.
     - major
     - The sixth routing's tree reads 68.9 ps of register skew at SS before
       the ECO (the own check fails), and its clock slew misses at TT. The
       ECO's three driver upsizes were not measured after a reroute. Open.
     - own clock skew check, signoff clocks
   * - E9
     - Run time and repeatability of the ECO stage are not stated.
     - minor
     - The ECO session took about 35 minutes at 4 threads with two rounds
       of each swap kind, each round two timing updates of about 140 s. The
       routing stage is pinned to 12 threads. Two routings of one input were
       not compared.
     - the stage logs
   * - E10
     - It is not stated which database is frozen for the virus ECO level.
     - minor
     - The frozen database is the finishing stage's (build/pdec/final), by
       default after the post-route ECO. On the sixth routing the virus ECO
       ran on the routed database without the ECO (``ROUTE_ECO=0``) and its
       routing check ran out of memory. Open.
     - pdec_eco frozen check
