Clock groups by unit
====================

After the page reader's select copies (runs/rtl_shift_trial.rst) the worst
paths at the clock tree stage were the hybrid decoders' step loops, and on
the repetition decoder's worst path about 22 ps of the miss was derate on
clock paths that the launching and capturing registers did not share: the
window's ``read_position[5]`` and ``phase[1]`` sat in two free-register
groups (``clkgroup_191`` and ``clkgroup_197``) whose paths parted at the
trunk's second level.

Cause
-----

The free registers (those behind no clock gate) were grouped by place
alone, by halving along the longer side into groups of at most 160. A
decoder's 154 free registers were therefore cut wherever a halving line
crossed the decoder, and its loop registers could hang from different trunk
taps.

Change
------

``flow/cts.tcl`` (commit ad767c2) groups free registers within their
top-level unit (the instance name before the first dot). A unit with at
least 32 free registers has groups of its own; the others' registers are
grouped by place as before. ``clock_trunk::groups_of`` takes a span, and
any group over 160 registers or 60 um on a side is halved.

An earlier trial without the span limit, whose database did not survive,
left one group by place of 123 registers across x = 106 to 301 um at 505 to
537 ps at SS, and the tree's register skew at SS rose to 130.8 ps, so the
limit is part of the change.

The tree log of the new build gives the groups::

   clock sinks: 112 clock gates, 4792 free registers, 11 SRAM clock pins
   clock groups of u_value_unpacker: 748 free registers in 8 groups
   clock groups of u_rep_decoder: 154 free registers in 2 groups
   clock groups of u_record_assembler: 1267 free registers in 15 groups
   clock groups of u_page_reader: 872 free registers in 8 groups
   clock groups of u_meta_packer: 249 free registers in 2 groups
   clock groups of u_level_queue: 604 free registers in 4 groups
   clock groups of u_ingress: 56 free registers in 1 groups
   clock groups of u_header_parser: 196 free registers in 3 groups
   clock groups of u_def_decoder: 154 free registers in 1 groups
   clock groups by place: 492 free registers in 19 groups
   clock groups: 63 group buffers for 4792 free registers

The repetition decoder spans more than 60 um and still has two groups; the
index decoder's registers are inside ``u_value_unpacker`` and share its
eight groups.

Runs
----

Both builds start from the same placement database (``make grt``, RTL of
commit dbd57ed, placed at 8 threads: -31.62 ps, TNS -2.93 ns). The
reference ran the tree and global route at 8 threads, the change at 4.
The reference's global route was stopped during its repair on this machine,
after its first global route had read -110.21 ps; its repaired figure is
the previous machine's run of the same RTL and scripts (runs/runs.rst,
select copies row), whose placement and tree stage figures this machine
repeated to the hundredth of a picosecond.

.. list-table::
   :header-rows: 1

   * - figure
     - groups by place
     - groups by unit
   * - tree stage setup WNS / TNS at SS
     - -66.20 ps / -5.37 ns
     - -43.67 ps / -2.93 ns
   * - register skew of the balanced tree, SS / FF
     - 49.6 / 31.7 ps
     - 49.5 / 29.3 ps
   * - useful skew moves, port hold buffers
     - 983, 1,791 on 597 endpoints
     - 520, 1,731 on 592 endpoints
   * - global route, before repair
     - -110.21 ps
     - -91.00 ps
   * - global route, after repair, WNS / TNS
     - -81.78 ps / -15.86 ns (previous machine)
     - -66.07 ps / -12.13 ns
   * - hold at global route (not repaired there)
     - -0.63 ps
     - -24.59 ps
   * - overflow, cells
     - 0, 137,383
     - 0, 136,693

At global route the worst endpoint is the index decoder's
``run_left[18]`` (-65.05 ps in the repair's own trace).

The hold figure at global route is worse. A report on the saved database
(global routed again, ``estimate_parasitics -global_routing``, FF) lists
the value unpacker's ``r_min_delta`` and ``r_bits`` registers at -12 to
-27.7 ps, each fed straight from a ``u_values`` register through one hold
buffer, with the capture clock at 337.2 ps against 254.0 ps at the launch
at FF. The flow repairs hold after routing, in the post-route ECO stage,
not at global route, so this build does not show whether it then closes.
That stage has not been run on this change.

Small groups
------------

On the RTL of the combined decoder trial (runs/rtl_decoder_windows.rst) the
same rule cut scattered registers into groups of one register, which came
out at 376.2 and 393.5 ps at SS with five delay buffers each, against a
mean of 418.4 ps (tree skew 87.9 ps). Two limits on halving for span were
tried on that placement, and the second also on the present RTL:

.. list-table::
   :header-rows: 1

   * - rule
     - combined trial's RTL, skew at SS
     - present RTL, skew at SS, tree stage WNS / TNS
   * - halve for span at any size (commit ad767c2)
     - 87.9 ps (groups of one)
     - 49.5 ps, -43.67 ps / -2.93 ns
   * - halve for span above 32 registers
     - 120.4 ps: one group of top-level ``m_axis_value_tdata`` registers
       along the die's edge at 526.6 ps
     - not built
   * - halve for span from 16 registers
     - 77.0 ps: page buffer beat gate parts at up to 471.5 ps
     - 57.1 ps, -47.59 ps / -3.12 ns

The flow keeps the first rule (commit cf31138), which is the one that
met the skew target on the present RTL; its groups of one on other RTL are
an open weakness. On the staged decoder trial's RTL it made two more
(391.2 and 405.6 ps at SS, skew 79.2 ps with the late parts of G6 in the
design review).

Merging every group of under 8 registers into the nearest larger group
(review finding G1) was tried on both placements and stopped after the
tree, since neither tree met the target:

.. list-table::
   :header-rows: 1

   * - RTL
     - small groups merged
     - skew at SS, before and after the merge
     - latest and earliest register at SS
   * - present (commit dbd57ed)
     - 12
     - 49.5 ps, 55.9 ps
     - 459.0 ps, 403.0 ps
   * - staged decoder windows
     - 14
     - 79.2 ps, 66.3 ps
     - 466.4 ps, 400.1 ps

The merge removes the early groups but makes the present RTL's tree worse,
and the late split-gate parts (G6) remain, so it is not in the flow. A trial of halving split gates' parts for a 40 um span as
well, on the present RTL, gave 42.2 ps of skew but -54.35 ps and -4.76 ns
at the tree stage, and on the combined trial's RTL it left the page
buffer's beat gate parts at up to 469.0 ps (skew 74.5 ps); it was not
kept.

Not run
-------

Detailed routing, the post-route ECO and sign-off. The thread counts of the
two builds differ from the tree stage on (8 and 4).
