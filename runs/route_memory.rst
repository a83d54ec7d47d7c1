Detailed-route memory
=====================

Detailed routing of full run 5 peaked at 42.2 GB at 8 threads, and full run 3
at 44.9 GB at 12, on a 48 GB machine. The router's log shows where the memory
goes. Pin access and track assignment end at 3.6 GB, and the first routing
pass then climbs to 37.3 GB and stays there through every later pass:

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:00:00, elapsed time = 00:00:00, memory = 3603.77 (MB), peak = 3602.85 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0267] cpu time = 03:45:24, elapsed time = 00:29:08, memory = 37256.45 (MB), peak = 39267.79 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0267] cpu time = 04:49:33, elapsed time = 00:37:23, memory = 38218.46 (MB), peak = 41175.23 (MB)

The router cuts the die (862 x 172 global-route cells of 0.57 um) into
workers of 7 x 7 cells, about 3,100 in all. It routes them in four
interleaved batches and keeps every worker of a batch until the batch ends,
so a batch holds about a quarter of the die at once. Freed together, that
memory went back to the C library's per-thread arenas, which kept it.

Trials
------

Each trial read full run 5's 5_1_grt.odb in a session of its own and ran
``detailed_route`` with the flow's settings and ``-droute_end_iter 1`` (the
first pass only) at 8 threads. The process's resident memory was sampled
every 30 s (build/dev/drtmem).

.. list-table::
   :header-rows: 1

   * - Allocator
     - Pin access
     - First pass
     - Memory after the first pass
     - Peak
   * - C library (full run 5's route log)
     - 5 min 23 s
     - 29 min 8 s
     - 37.3 GB
     - 39.3 GB
   * - C library, ``MALLOC_ARENA_MAX=2``
     - over 18 min, stopped
     - not reached
     - not reached
     - 0.9 GB in pin access
   * - jemalloc (``LD_PRELOAD``)
     - 3 min 56 s
     - 27 min 46 s
     - 4.4 GB
     - 35.8 GB

With two arenas the threads queued on the allocator's locks (16% system time
at 450% CPU), so pin access ran at under a third of its speed. With jemalloc
the sampled memory rose through each batch and fell back at its end, from
25.6 GB to 4.5 GB and from 33.6 GB to 8.7 GB, and the first pass kept its
violation counts at each tenth (6,818 at 30%, 23,326 at the end, as in full
run 5).

The route and ECO stages now run with jemalloc (package libjemalloc2), and
the route stage stops if the library is missing.

Full run 6
----------

Full run 6 (runs/full6.rst) routed with jemalloc at 8 threads and gave the
same violations by iteration and the same routed database as full run 5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full run 5, C library
     - Full run 6, jemalloc
   * - route step's peak memory
     - 42.16 GB
     - 36.98 GB
   * - router's peak after the first and second passes
     - 39.27 GB, 41.18 GB
     - 35.16 GB, 36.11 GB
   * - route step's time
     - 6,894 s
     - 6,495 s

The peak is under about 38 GB and the step took 399 s less, so the change
costs no time. The peak is still set by the batches of the first two passes,
which hold a quarter of the die at once. ``detailed_route`` has no option for
that share, and the peak was 2.7 GB higher at 12 threads than at 8 with the C
library (full runs 3 and 5), so 38 GB is held with 1 GB to spare at 8 threads.

Not run
-------

- Other thread counts with jemalloc.
