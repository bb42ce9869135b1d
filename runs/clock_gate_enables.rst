Clock gate enables
==================

The first clock tree (clock_tree_first.rst) showed every clock gate's clock
pin 110 to 180 ps ahead of the registers that launch its enable, and 45 of
the 109 enables failing setup after the tree. Placement with ideal clocks
does not see this, so we set a rule for the RTL: every enable must have at
least 300 ps of slack at placement with ideal clocks.

Change
------

Commit 25e1759 drives each gate from registers or a short function of them
(the page phase, a stage's valid flag, a pending flag, the entry at the write
pointer). The exact load condition, which is late, now holds the registers on
their D side inside the gated domain, so they load as before. Where nothing
reads a register in the extra cycles (free FIFO entries, free byte-window
slots, the RLE decoder's item register in a cycle without a group), the hold
is left out. The shared FIFO takes an early write enable. Each unit's gates
take the logic reset from a local copy of the reset flop, since the reset
tree reached some gates at about 570 ps.

Result
------

``make place`` (4 threads) on commit 25e1759, slack of each gate's enable at
SS with the flow SDC and ideal clocks (ps):

.. list-table::
   :header-rows: 1

   * - gate
     - 0d8b129
     - 25e1759
   * - ``u_rep_decoder.output_gate``
     - -6.7
     - 474.2
   * - ``u_def_decoder.output_gate``
     - 5.6
     - 465.9
   * - ``u_value_unpacker.raw_gate``
     - 34.5
     - 624.8
   * - ``u_value_unpacker.index.output_gate``
     - 45.1
     - 435.3
   * - ``u_header_parser.word_register[0..5]``
     - 58 to 98
     - 422 to 563
   * - ``u_page_buffer.head_half[*].head_beat[*]``
     - 201 to 205
     - 433 to 434
   * - worst of all 109
     - -6.7
     - 353.9 (lane index gates)

.. list-table::
   :header-rows: 1

   * - figure
     - 0d8b129
     - 25e1759
   * - cells after synthesis
     - 118,218
     - 119,985
   * - flops
     - 19,485
     - 19,505
   * - SLVT share after synthesis
     - 14.7%
     - 15.3%
   * - placed WNS (ps), ideal clocks
     - -22.9
     - -2.0
   * - placed TNS (ns)
     - -0.31
     - -0.003
   * - design area after placement (um2, macros included)
     - 24,966 (54%)
     - 25,274 (54%)

The 1,767 extra cells are mostly the D-side hold multiplexers (about 1,440
bits). No register lost its gate. The 20 new flops are the reset copies and
four small flags that take fanout off the enable paths, all ungated. The
bench passes all 15 items with the same throughput (95.72%), coverage and
mutants pass (``signoff --only lock,design,bench,coverage,mutants``).

The placed WNS varied between -10.6 and +11.0 ps over three earlier
placements of intermediate versions of this change. The worst path is now
the RLE decoder's step logic into ``run_left``, not a gate enable.
