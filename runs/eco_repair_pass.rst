eco_repair_pass
===============

The ECO repairs and the route of the touched nets as separate stages
(commit ``df61dca``: ``eco_repair`` with the clock-net split and setup
iterations bounded at 330, then ``eco_route`` at 6 threads in a process of
its own), on the swapped database of :doc:`swap_signoff`. The repairs were
written; the route was stopped by the kernel for memory.

Repairs
-------

The clock-net split found nine nets over the tree's 55 ps target on the
flow's extraction at SS, among them the two leaf nets that sign-off
reported, and the read-gate clock nets of four register files (up to
103 ps)::

    clock slew: clock net clknet_4_0__leaf_u_sched1.r2_clk, driver clkbuf_4_0__f_u_sched1.r2_clk (BUFx16f_ASAP7_75t_L), 13 loads, 13 over, worst {u_sched1.r2_pdom[21]$_DFF_P_/CLK} 97.610939
    clock slew: clock net clknet_3_5_0_core_clk, driver clkbuf_3_5_0_core_clk (BUFx16f_ASAP7_75t_L), 3 loads, 1 over, worst u_sched0.u_reconv.u_rtag_ram5.u_read_gate.u_icg/CLK 103.231468
    clock slew: clock net clknet_3_6_0_core_clk left: it is on the port budgets' reference clock path
    clock slew: 18 buffers added
    [INFO RSZ-0038] Inserted 46 buffers in 43 nets.
        final |   0 | 1377 |  0 |  8 |  44 | +0.0% | -7.296 | ... | -25.3 | 17 | u_sched1.u_split_table.pre_link\[1\]$_SDFF_PN0_/D
    slow   setup WNS     -7.3 ps  TNS      -25.3 ps   hold WNS     28.9 ps
    fast   setup WNS    217.7 ps  TNS        0.0 ps   hold WNS      7.0 ps
    814 cells new, moved or resized, 0 removed, 1749 nets to route again

The stage took 41 minutes at 9.0 GB. Against :doc:`eco_route_pass`, the
bound of 330 iterations left 17 endpoints and -25.3 ps of TNS where about
1,000 iterations left one endpoint at -3.6 ps.

.. list-table:: Flow extraction before the route of the touched nets
   :header-rows: 1

   * -
     - setup WNS at SS
     - TNS
     - endpoints
     - hold at FF
   * - after the swaps (:doc:`swap_signoff`)
     - -45.1 ps
     - -1.05 ns
     - 121
     - +5.4 ps
   * - after ``eco_repair``
     - -7.3 ps
     - -25.3 ps
     - 17
     - +7.0 ps

Route of the touched nets
-------------------------

In its own process the router started at 4.3 GB, then grew without bound
in its first pass over the die::

    [INFO DRT-0195] Start 0th optimization iteration.
        elapsed time = 00:02:22, memory = 17081.79 (MB).
        elapsed time = 00:08:27, memory = 37594.95 (MB).
    Out of memory: Killed process 25139 (openroad.bin) ... anon-rss:47820460kB

It printed 453 ``marker bloat 4x width but could not find two grids``
warnings on nets it had not been asked to route (``net28553`` and others).
The full route of :doc:`clean_pass`, with no wire loaded, peaked at
44.7 GB on 12 threads. So on this database the detailed router cannot
route a few nets without working over the die, and at that size it needs
more memory than the machine has. The cause inside the router was not
found. Fewer threads, a route of a window around the touched cells, or a
full route from the guides are the choices left; none was run.

Route from the guides
---------------------

Every net of the repaired database keeps its global route (145,421 of
145,421 nets, 140,576 with wires), so a third attempt removed every signal
wire and routed the whole design from the guides, as the full route does,
on its 12 threads (commit ``f8367d9``, ``ECO_ROUTE_FROM_GUIDES``)::

    eco_route: wires of 140576 nets removed, every net is routed from its guides
    [INFO DRT-0199]   Number of violations = 60559.
    [INFO DRT-0267] cpu time = 04:56:46, elapsed time = 00:26:16, memory = 37804.43 (MB), peak = 40056.12 (MB)
    [INFO DRT-0199]   Number of violations = 11024.
    [INFO DRT-0267] cpu time = 05:44:43, elapsed time = 00:30:52, memory = 39095.50 (MB), peak = 43839.65 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.

Its first two passes matched those of :doc:`clean_pass` (59,629 and
11,045 violations, in 22 and 27 minutes), at a peak of 43.8 GB, just below
the machine's memory. It was stopped in its third pass, about 62 minutes
in, to free the memory for a CI run, so how it would have ended, and the
timing of the routed repairs, are not known.

What was not run
----------------

Fill, the GDS and sign-off of the repaired design.
