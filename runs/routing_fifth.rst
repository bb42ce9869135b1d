Fifth routing
=============

The design with the value unpacker's read-position change (commits e2d0989
and 7618db1) was routed from the global-route database of its trial, which
make's content stamps took as up to date for the present checkout (same RTL
and the same scripts up to global route). It is the first run of the
routing stage in the router's distributed mode (``make route``, one local
worker at 12 threads, flow of commit b2ecce1).

At global route it stood at -44.57 ps and -5.95 ns at SS, with 0 overflow,
hold -2.66 ps and 135,758 cells (runs/rtl_window_timing.rst). That is still
outside the rule of starting detailed routing within about 10 ps. We routed
it to get the routed figures of the change, to try the post-route ECO on a
routed database of the present design, and because the next limit (the
index decoder's window) needs an RTL change that is not ready.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed
   * - pin access (in the worker)
     -
     - 10.6 min
   * - 0
     - 46,830
     - 67 min
   * - 1
     - 7,216
     - 92 min
   * - 2
     - 5,128
     - 77 min
   * - 3
     - 162
     - 49 min
   * - 4 to 6
     - 4, 4, 0
     - 7 min

The step took 4 h 52 min, with 816,191 um of signal wire (M2 163,918, M3
288,221, M4 204,126, M5 86,846, M6 65,870, M7 7,208) and 1,480,654 vias,
and the antenna check found no violation. The main session peaked at
7.6 GB, the worker at 6.4 GB and the balancer at 0.2 GB
(runs/router_memory.rst).
