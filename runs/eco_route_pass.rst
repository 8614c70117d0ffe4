eco_route_pass
==============

The first run of the ECO repairs with incremental routing (the stage
``eco_route`` of commit ``cbf7e97``, setup passes bounded by
``-max_passes 300`` only) on the swapped database of :doc:`swap_signoff`,
8 threads. It ended in the detailed router, stopped by the kernel for
memory. Its clock-net split was not yet in the stage.

Repairs
-------

On the flow's extraction, ``repair_design`` with the routing stage's 10%
margin buffered 43 nets, and setup repair then resized cells for about an
hour::

    [INFO RSZ-0038] Inserted 46 buffers in 43 nets.
        300* | ... |   -6.413 | ... |  -114.5 |  276 | u_sched1.u_split_table.pre_link\[2\]$_SDFF_PN0_/D
       1045* | ... |   -5.998 | ... |    -6.0 |  276 | u_sched0.tbl_data\[10\]$_DFFE_PP_/D
       final |   0 |  704 |  1 | 21 | 104 | +0.1% | -3.635 | ... | -3.6 | 1 | u_sched0.tbl_data\[10\]$_DFFE_PP_/D
    [INFO RSZ-0051] Resized 704 instances: 250 up, 0 up match, 0 down, 454 VT
    slow   setup WNS     -3.6 ps  TNS       -3.6 ps   hold WNS     33.3 ps
    fast   setup WNS    217.7 ps  TNS        0.0 ps   hold WNS      5.4 ps
    eco_route: 913 cells new, moved or resized, 0 removed, 2194 nets to route again

``-max_passes`` did not bound the passes (the column counts past 1,000).
Buffering moves failed throughout with ``RSZ-0075`` (``makeBufferedNet
failed``), so repair sized, swapped pins and cloned 21 gates. The last
endpoint, ``u_sched0.tbl_data[10]``, is a table read path from
``r2_drain`` through a 52-load buffer whose far load adds about 150 ps of
wire, then about twenty gates.

.. list-table:: Setup at SS and hold at FF, flow extraction, before the route of the touched nets
   :header-rows: 1

   * -
     - WNS
     - TNS
     - endpoints
     - hold at FF
   * - after the swaps (:doc:`swap_signoff`)
     - -45.1 ps
     - -1.05 ns
     - 121
     - +5.4 ps
   * - after the repairs
     - -3.6 ps
     - -3.6 ps
     - 1
     - +5.4 ps

Detailed routing
----------------

The router, given the routed database with 2,194 nets unwired, worked over
the whole die again as in a full route::

    [INFO DRT-0267] cpu time = 00:50:30, elapsed time = 00:06:22, memory = 9821.45 (MB)
    [INFO DRT-0195] Start 0th optimization iteration.
        elapsed time = 00:02:02, memory = 25929.01 (MB).
    Out of memory: Killed process 29576 (openroad.bin) ... anon-rss:38799524kB

Another OpenROAD process of 8 GB ran beside it. The repair session's own
timing data (about 10 GB) stayed loaded under the router. The repairs and
the route are now separate stages: ``eco_repair`` writes the repaired
database with the touched nets unwired and globally routed, and
``eco_route`` routes them in a process of its own at 6 threads.

What was not run
----------------

The route of the touched nets, fill, the GDS and sign-off. The repaired
database was not written.
