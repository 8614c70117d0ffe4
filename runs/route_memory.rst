route_memory
============

Two probes of the detailed router's memory on the routed database of
:doc:`rebuild_pass` (``5_1_route.odb``), to test whether the C library's
per-thread arenas explain why the route of a few nets on a routed database
runs out of memory (:doc:`eco_route_pass`, :doc:`eco_repair_pass`).

Each probe read the routed database, removed the wires of every 70th wired
net (2,070 of 144,931 nets, each with its global route kept), and ran
``detailed_route`` on 6 threads with ``-droute_end_iter 1``. A watchdog
sampled the process's resident memory every 20 s and stopped it at 22 GB.
The probe scripts were run from a scratch folder and are not part of the
flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - allocator
     - pin access
     - first pass
     - ended
   * - C library, ``MALLOC_ARENA_MAX=2``
     - 30,000 of about 85,000 groups after about 15 minutes, with a quarter
       of the CPU time in the kernel
     - not reached
     - stopped by hand
   * - jemalloc (``LD_PRELOAD`` of the system's ``libjemalloc.so.2``)
     - 6 min 19 s (CPU 37 min 50 s)
     - 3.8 GB at its start, 14.5 GB after 1 min 30 s, 23.9 GB after
       about 4 minutes
     - stopped by the watchdog at 22 GB

The full route of :doc:`rebuild_pass` (no wire loaded, 12 threads, the C
library's allocator) did its pin access in 3 min 19 s, held 5.7 GB at the
start of its first pass and 38.3 GB at its end. The route of the touched
nets in :doc:`eco_repair_pass` (C library, 6 threads) held 17.1 GB after
2 min 22 s of its first pass and 37.6 GB after 8 min 27 s.

Reading
-------

- Two arenas made the allocator the bottleneck of pin access (lock waits in
  the kernel); the probe was too slow to be worth finishing.
- Under jemalloc, which returns freed memory, the first pass still grew by
  about 5 GB a minute on 6 threads, at the rate seen with the C library.
  So the growth is memory the router holds, not memory the allocator keeps:
  the arena hypothesis of :doc:`rebuild_pass` is refuted.
- Given a routed database, the router's first pass works over the whole
  die and holds at least as much as a full route, whatever the number of
  nets to route. An incremental route of the touched nets needs the same
  memory as a full route plus the loaded wires, which this machine does not
  have.

Consequence for the flow
------------------------

The ECO route keeps its route from the guides (``ECO_ROUTE_FROM_GUIDES``
= 1): every signal wire is removed and the design is routed again, which
fits in memory at the full route's 12 threads but costs a second detailed
route.
