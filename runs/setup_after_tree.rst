Setup after the clock tree
==========================

Placement of the frozen RTL (commit 25e1759) met setup to within 2 ps with
ideal clocks, but the tree stage reads -69 ps and -57 ns at SS before repair,
and -56 ps and -31.5 ns after it (scan_order.rst). These trials looked for
where the tree's cost comes from. Each read a database of the frozen RTL in a
scratch folder with the flow's libraries, wire settings and flow SDC (4
threads). None of them is part of the flow yet.

Where the loss comes from
-------------------------

The worst path before repair runs from ``u_def_decoder.window.read_position``
(a free register) to ``u_def_decoder.items`` (behind the gate
``u_def_decoder.output_gate``). Its clock paths share nothing below the
``clk`` port::

   launch   62.75   clk (in)
            43.87   delaybuf_36_clk/Y       (five delay buffers)
            21.90   clkbuf_regs_0_clk/Y     (register tree, six levels)
   ...     521.45   read_position[5]_reg/CLK
   capture  60.75   clk (in)
            40.54   clkbuf_0_clk/Y          (gate tree)
            32.40   output_gate.gate/GCLK
   ...     447.26   items[12]_reg/CLK
            0.00    clock reconvergence pessimism

The tree builder treats the 109 clock gates as macros. It builds one tree to
the gates and another (``clk_regs``) to the 4,569 free registers, both from
the port, and pads the register tree with five delay buffers to match the
gates' insertion. With 480 ps of insertion at SS and no common path, the 5%
derates cost about 48 ps on every path between a free and a gated register,
and the reconvergence credit is zero. A second loss sits at the port itself.
The SDCs give every input, ``clk`` included, a BUFx2 driving cell, which
drives both tree roots and the SRAM taps. Its delay reads 53 to 72 ps with
derates and slews, and OpenSTA gives no reconvergence credit on the port, so
a path between the two roots loses up to 19 ps there. The specification's
port limits give every input a BUFx2 driver, clocks included, so that loss
stays. A strong root buffer right at the port, shared by both trees, would
put the common part ahead of the split.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - setup WNS (ps)
     - setup TNS (ns)
     - note
   * - flow tree, before repair
     - -69.2
     - -57.1
     - 4,358 tree cells, skew 42.1 ps at SS
   * - flow tree, ``-delay_buffer_derate 0``
     - -69.2
     - -57.1
     - no change: the same tree
   * - flow tree, ``-no_insertion_delay``, before repair
     - -51.7
     - -30.2
     - one tree to gates and registers, 8,877 tree cells, skew 36.1 ps at SS,
       hold -105.6 ps
   * - ``-no_insertion_delay``, after the flow's setup repair
     - -46.8
     - -24.8
     - detailed placement then failed (DPL-0036) after hold repair
   * - flow tree after the clock tree stage (repaired)
     - -56.0
     - -31.5
     - scan_order.rst
   * - the same, and delay buffers ahead of capture registers with room
       (four rounds, 5 ps margin, BUFx2 at 18 ps)
     - -50.2
     - -9.2
     - 1,390 buffers on 1,074 registers; hold -23.1 ps, 169 endpoints failing
   * - the same, port registers kept, no register moved past the earliest
       arrival at SS plus 48 ps, BUFx2 taken as 18 ps
     - -55.1
     - -15.3
     - 999 buffers on 897 registers; hold -15.2 ps, 103 endpoints failing
   * - the same, BUFx2 taken as 25 ps
     - -55.1
     - -23.6
     - 483 buffers on 483 registers

With one tree, the gated registers arrive after the free ones by the gate
and its subtree, and the balance stage padded the free leaves with 5,540
delay buffers, which did not fit at the hold repair. The useful-skew trial
(a register whose D misses setup and whose QN has room gets up to three
delay buffers ahead of its clock pin, by the smaller of the two less 5 ps)
takes most of the TNS but not the
worst paths, whose capture registers start critical paths of their own.

Next
----

- Build one tree for gates and registers, and balance the free registers at
  a higher level than the leaves, so that fewer delay buffers are needed.
- Add the useful-skew step to the clock tree stage ahead of hold repair.
  The repaired database already spreads its registers over 66.9 ps at SS
  (470.1 to 537.0 ps), against 42.1 ps when the tree was built, so the bound
  of the last two rows held no register past the latest one, and the cause
  of that spread is still to be found.
- The worst paths (the definition-level decoder's item counts and the value
  unpacker's window position) are about 25 cells deep and need logic work if
  the steps above leave them short.

Not done: none of these was routed or timed with extracted parasitics.
