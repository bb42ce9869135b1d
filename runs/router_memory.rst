Router memory
=============

The second routing's detailed route (runs/routing_second.rst) peaked at
43.7 GB at 6 threads, and an 8-thread run of the first routing was ended by
the kernel at 46 GB. We read the router's log by iteration and probed two
allocator settings to find out whether the memory follows the threads, the
allocator or the routed design.

What the log shows
------------------

In the first iteration the router's memory rises with the share of the die
that has been routed, and it stays at that level through every later
iteration, which rip up and reroute the same nets::

   [INFO DRT-0267] ... elapsed time = 00:00:01, memory = 3113.18 (MB)   (before routing)
       Completing 10% with 0 violations.   memory = 11977.75 (MB)
       Completing 20% with 0 violations.   memory = 25006.23 (MB)
       Completing 50% with 7591 violations. memory = 33875.36 (MB)
       Completing 100% with 25459 violations. memory = 40320.22 (MB)
   iterations 1 to 5                        memory = 40.9 to 43.4 GB

Pin access and the guides take 3.1 GB. The rest is held from the first
iteration onwards, so it belongs to the routed result and not to the
workers in flight, which are freed after each batch. The thread count adds
little on top: 8 threads peaked 2 to 4 GB above 6 threads.

Allocator probes
----------------

Both probes ran ``detailed_route -droute_end_iter 0`` at 6 threads on the
second routing's ``6_1_grt.odb`` in a scratch folder and were stopped after
20% of the first iteration. If the growth were heap fragmentation across
threads, fewer arenas or freeing large blocks straight back to the system
would lower it.

.. list-table::
   :header-rows: 1

   * - setting
     - memory at 10% (MB)
     - memory at 20% (MB)
   * - none (second routing)
     - 11,978
     - 25,006
   * - ``MALLOC_ARENA_MAX=2``
     - 11,971
     - 25,027
   * - ``MALLOC_MMAP_THRESHOLD_=65536``, ``MALLOC_TRIM_THRESHOLD_=0``, ``MALLOC_ARENA_MAX=4``
     - 11,954
     - 24,996

Neither changed the figure by more than 0.1%, so the allocator is not the
cause and no setting of it goes into the flow.

Consequence for the flow
------------------------

The router needs about 41 GB whatever its thread count, plus about 1 GB
for each further pair of threads. The flow routes at 6 threads
(``ROUTE_THREADS``), which peaked at 43.7 GB (40.7 GiB) of the machine's
47 GiB, and runs nothing else beside it. The swap file that was added to the
machine is not used by the flow and was not touched in the second routing.
The post-route ECO stage reroutes only the nets that it changes, with every
other net held, in strips of about 80 um of the die. Its first strip routed
in 10.5 minutes at 8.6 GB (runs/eco_stage.rst). In that work the router's
memory also grew with the area that its first pass visited, even where
nothing was left to route, which agrees with the figures above.

Not done: we did not find which of the router's structures holds the
40 GB, since that needs a build of the router with its own memory
accounting. A die with fewer decap and filler cells, or larger global
routing cells, may change it and was not tried.

Source reading and the fourth routing's memory
----------------------------------------------

We then read the detailed router's source in the OpenROAD repository (the
``drt`` module, as stored from 2025; the 26Q2 source itself was not
available) and sampled the resident memory of the fourth routing's router
(the integrated run rebuilt on a new machine, 6 threads) once a minute from
``/proc``.

The router cuts the die into clips of 7 x 7 global routing cells, sorts
them into four checkerboard colours and routes each colour in batches of up
to 1,024 clips (``FlexDR::optimizationFlow``). A clip's workers are written
back and destroyed only when the whole batch ends (``endWorkersBatch``).
Until then each finished clip keeps its design-rule worker
(``FlexDRWorker``'s persistent ``gcWorker_``), which loads every fixed shape
within its extended box (the clip plus 2 um on each side) on every layer,
together with the nets' best routes and markers. ``FlexDRWorker::cleanup``
frees the grid graph but not these.

On this block the grid is 773 x 193 cells of 0.57 um (DRT-0176/0177), so
there are 3,108 clips of about 4 um in four colours of 770 to 784 clips,
and each colour is a single batch. Each extended box is 8 um square, four
times the clip, and holds about 13,700 fixed shapes. Of the 10.4 million
shapes in the router's region query (DRT-0033), 4.2 million are the V1 cuts
of the M1-to-M2 rail connection and 1.5 million are V7 and V8 cuts.

.. list-table::
   :header-rows: 1

   * - point in iteration 0
     - memory
     - held for each finished clip
   * - second routing, 10% and 20%
     - 12.0 and 25.0 GB
     - 28 and 35 MB
   * - fourth routing, 10% and 20%
     - 13.7 and 28.2 GB
     - 33 and 40 MB
   * - fourth routing, end of the first colour
     - 35.2 GB
     - 41 MB

The fourth routing's memory rose by 1.5 to 1.8 GB a minute through the
first colour, fell by 0.3 GB when it ended, and then stayed at 35.7 to
35.8 GB while the second colour ran. The growth is therefore one live batch
of about a quarter of the die, and the plateau is memory that the allocator
keeps and reuses for the next colour. The allocator probes above stopped at
20%, while all of it was still live, so they could not show an allocator
effect. Iteration 1 reroutes every clip with the wires in place, which
gives the peak; from iteration 2 clips without markers are skipped.

No option of ``detailed_route`` in the installed version sets the batch
size, the clip size or the halo, and none lowers the held data; the thread
count changes only the clips in flight. ``help detailed_route`` lists the
distributed mode (``-distributed`` with ``run_worker``,
``add_worker_address`` and ``run_load_balancer``), in which a worker drops
the design-rule worker before it returns a clip, so the main process keeps
only best wires and markers. It runs the same algorithm per clip but has not
been tried on this block. Routing in strips, as the post-route ECO does,
keeps only the clips along its own nets, but cannot rip up the wires of
earlier strips.

Next: route the global-route database once in distributed mode on this
machine (one local worker at 6 threads and a local balancer), logging each
process's memory, and keep it if violations, wire length and vias match the
third routing. A thinner M1-to-M2 via pattern on the rails would lighten
every clip, but it changes the grid and the drop and was not measured.

Distributed routing probe
-------------------------

The fourth routing's detailed route ran slower than the third on this
machine (iteration 0 at 90% after 102 minutes, against 55 minutes for the
whole of it before) and could not finish within the session, so it was
stopped. Its global-route database was then routed in distributed mode in a
scratch folder: one local worker at 6 threads (``run_worker``), one local
balancer (``add_worker_address``, ``run_load_balancer``) and the main
session with ``detailed_route -distributed -remote_host 127.0.0.1
-remote_port 1234 -cloud_size 1 -shared_volume`` and ``-droute_end_iter 1``
(iteration 0 only), with the other settings of flow/detail_route.tcl. The
resident memory of each process was read from ``/proc`` once a minute.

.. list-table::
   :header-rows: 1

   * - point
     - plain run (fourth routing)
     - distributed: main, worker, balancer
   * - pin access and preparation
     - 3.3 GB
     - 3.9 GB, 1.2 GB, 0.1 GB
   * - iteration 0, first colour done
     - 28.2 GB at 20% (15 min)
     - 3.5 GB, 3.0 GB, 0.1 GB at 20% (13 min)
   * - iteration 0, second colour done
     - 38.0 GB at 50% (49 min), 9,227 violations
     - 3.7 GB, 3.6 GB, 0.2 GB at 50% (38 min), 9,227 violations
   * - iteration 0, third colour done
     - 38.3 GB at 70% (73 min), 17,244 violations
     - 3.4 GB, 3.9 GB, 0.2 GB at 70% (80 min), 17,244 violations

In distributed mode the main session holds only the routed result, and the
worker frees each clip's design-rule worker before it returns the clip, as
the source reading predicted. The violation counts after the second and
third colours are the plain run's to the unit, as expected from the same algorithm on the
same clips. The pin access step ran in the worker and
took about 17 minutes against 8. The probe ran beside a clock tree stage and
a global route at 8 threads, so its times are not comparable with the plain
run's. It was stopped in the fourth colour at the end of the session, so
iteration 1, where the plain run peaks, was not reached.

Distributed mode in the flow
----------------------------

The routing stage now runs the router in its distributed mode on this
machine (flow/detail_route.sh): one worker at ``ROUTE_THREADS`` (12) threads
and one balancer, each on a free local port, and the main session with
``-distributed -cloud_size 1``. The stage fails if the worker or the
balancer stops before the main session ends. The fifth routing (the read
position change of commits e2d0989 and 7618db1, from its global-route
database) was the first run of the stage. Its resident memory was read from
``/proc`` once a minute:

.. list-table::
   :header-rows: 1

   * - point
     - main session
     - worker
     - balancer
     - elapsed
   * - pin access (in the worker)
     - 1.2 GB
     - 1.2 GB
     - 0.1 GB
     - 10.6 min
   * - end of iteration 0 (46,830 violations)
     - 4.2 GB
     - 5.4 GB
     - 0.2 GB
     - 67 min
   * - end of iteration 1 (7,216 violations)
     - 4.6 GB
     - 6.3 GB
     - 0.2 GB
     - 92 min
   * - end of iteration 2 (5,128 violations)
     - 4.8 GB
     - 6.4 GB
     - 0.2 GB
     - 77 min
   * - end of iteration 3 (162 violations)
     - 4.8 GB
     - 6.4 GB
     - 0.2 GB
     - 49 min
   * - iterations 4 to 6 (4, 4, 0 violations)
     - 7.6 GB peak, in the last iteration
     - 6.4 GB
     - 0.2 GB
     - 7 min

The step took 4 h 52 min in all and ended with 0 violations, 816,191 um of
signal wire and 1,480,654 vias, and the antenna check found no violation.
The three processes together stayed under 15 GB, against 38 to 47 GB for
the plain router at 6 threads, so the stage no longer needs swap on a 48 GB
machine, and other jobs can run beside it. It is not faster: at 12 threads
the iterations took longer than the plain router's at 6 on the third
routing (55, 77, 53 and 33 min for iterations 0 to 3, 3 h 44 min in all).
Where the time goes was not measured. The worker showed 970% to 1,180% of a
core in the samples, so some threads idle, and each colour's clips and
results pass through files in the shared folder (about 7 MB of updates a
batch). Two workers of 6 threads each (``-cloud_size 2``) were not tried.
