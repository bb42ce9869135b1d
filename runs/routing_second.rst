Second routing
==============

``make grt`` (8 threads) and ``make route`` (6 threads) on the clock tree
stage of the frozen RTL, commit 25e1759, with the scan chains ordered by
clock arrival (scan_order.rst). The flow is that of commit 446e266.

Global route
------------

M2 and M3 were held back further than in the first routing (adjustments 0.5
and 0.4, from 0.4 and 0.3). There was no overflow::

   M2              662778        311791           47.04%             0 /  0 /  0
   M3             1063890        461101           43.34%             0 /  0 /  0
   M4             1085072        310976           28.66%             0 /  0 /  0
   M5             1110612        160457           14.45%             0 /  0 /  0
   Total          5960038       1357623           22.78%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1028701 um

With global-route parasitics, setup read -103.5 ps and TNS -110.4 ns at SS,
against -56.0 ps and -31.5 ns on placement estimates at the clock tree stage.
Hold read -16.7 ps, and 17 delay buffers went on the port endpoints that were
still short. The decap and filler step placed 170,855 cells.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time (min)
     - router memory, peak (GB)
   * - 0
     - 38,062
     - 43
     - 41.6
   * - 1
     - 4,919
     - 58
     - 43.7
   * - 2
     - 3,296
     - 40
     - 43.7
   * - 3
     - 119
     - 25
     - 43.7
   * - 4
     - 4
     - 2
     - 43.7
   * - 5 (guide tiles)
     - 0
     - 0.2
     - 43.7

Detailed routing ended clean after six iterations and 2 h 48 min, with
786,761 um of wire and 1,399,579 vias. No antenna rule applies (the
technology LEF has none).

The first iteration ended with almost the same count as in the first routing
(39,175), again mostly M2 end-of-line keep-out, rechecks and shorts, so the
larger M2 and M3 adjustments did not change it. The second iteration brought
it to 4,919. The router's memory does not follow its thread count closely:
at 6 threads it peaked 2 to 4 GB below the 8-thread run, not a quarter lower.
The router took 43.8 GB of the machine's 47 GB in the second iteration, so a
24 GB swap file was added to the machine (not to the flow) to keep the kernel
from ending it as it ended the first routing. No page was swapped out in the
run.

The picture runs/routed_first.png is the finish stage's
``build/pdec/final/pdec_large.png``, scaled to 1,000 pixels wide with
ImageMagick (``convert -resize 1000x -colors 256``).
