ECO trial on the routed database
================================

A first try at a scripted ECO on the final database of the second routing
(8 threads, a scratch script and folder, nothing of it in the flow). It was
meant to trim the SRAM clock taps to about 40 ps ahead of the registers' mean
at FF, mend slew and hold, and route only what changed. It was stopped in the
first iteration of detailed routing, so no timing was measured after it.

Steps and what stopped them
---------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - read the database with the extracted SPEF at both corners
     - setup -93.47 ps and hold -24.50 ps, the sign-off run's figures
   * - take delay stages off each SRAM tap, 18 ps a stage, toward the
       registers' FF mean less 40 ps (229.7 ps)
     - first stopped by ODB-0370, since the tree is dont_touch, and by the
       register files' clock pins, which are ``wclk`` and ``rclk``; then 10
       stages removed (below)
   * - ``estimate_parasitics -global_routing`` after
       ``global_route -start_incremental``
     - RSZ-0074 (a net's global route reached 4 of its 6 pins); placement
       estimates were used instead
   * - ``repair_design`` for the slew misses
     - RSZ-3006: it would buffer a clock gate's enable net, and the gate is
       dont_touch; left out
   * - ``repair_timing -hold -hold_margin 5`` on placement estimates
     - 50 endpoints found, 51 buffers, far fewer than the 145 that the
       extracted layout misses at FF
   * - wires of the 967 changed nets destroyed, incremental global route,
       decaps and fillers again, ``detailed_route``
     - the router's first iteration ran over the whole die, 3.3 min for each
       tenth at 8 threads, and reached 46.5 GB; stopped at 30%

SRAM clock arrivals at FF on the extracted layout, with the registers' mean
at 269.7 ps:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - arrival (ps)
     - ahead of the mean (ps)
     - stages removed
   * - three dictionary copies
     - 215.3 to 217.9
     - 51.8 to 54.4
     - 0
   * - level queues (``wclk``, ``rclk``)
     - 241.0 to 242.1
     - 27.6 to 28.7
     - 1 each
   * - ``u_page_buffer.sram_half[0].high_slice``
     - 278.9
     - -9.2
     - 3
   * - ``u_page_buffer.sram_half[0].low_slice``
     - 258.6
     - 11.1
     - 2
   * - ``u_page_buffer.sram_half[1]`` slices
     - 238.6 to 239.9
     - 29.8 to 31.1
     - 0 and 1

What we take from it:

- A tap's delay stages must be sized on routed wires, or sized with margin
  at the clock tree stage, because the page-buffer taps moved by up to 50 ps
  between placement estimates and extraction.
- Slew repair has to run before the tree is set dont_touch, or clear the
  flag on clock gates for the enable side only.
- An ECO's detailed routing here costs a full first iteration (about 33
  minutes at 8 threads and 46 GB), so one round with its extraction and
  sign-off takes over an hour.
