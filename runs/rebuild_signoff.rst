rebuild_signoff
===============

The routed database of :doc:`rebuild_pass` (a clean clone of commit
``0794af4`` built from an empty folder) taken through the ECO stage's
threshold swaps, fill and GDS, then the sign-off command with ``--record``
and the project's own checks. The ECO, final and GDS stages ran from commit
``37abf54``, whose inputs to them are those of ``0794af4``; the stage
records kept every earlier stage. 8 threads.

ECO stage
---------

On the flow's extraction of the routed design, 1,437 threshold swaps took
setup at SS from -68.4 to -37.4 ps, with hold unchanged at FF::

    slow   setup WNS    -68.4 ps  TNS    -3565.8 ps   hold WNS     37.0 ps
    fast   setup WNS    205.5 ps  TNS        0.0 ps   hold WNS      7.8 ps
    eco: 1437 cells took another threshold flavour, placement unchanged
    slow   setup WNS    -37.4 ps  TNS     -609.3 ps   hold WNS     37.0 ps
    fast   setup WNS    229.1 ps  TNS        0.0 ps   hold WNS      7.8 ps

SLVT went from 9.6% to 10.5% of the cells. The stage took 22.4 minutes
at 10.4 GB, fill and final views 5.3 minutes at 7.2 GB, the GDS 19 s.

Sign-off
--------

``signoff run signoff/lestes_ws.toml -j 8 --record`` (37 minutes)::

    SIGNOFF FAIL lestes_ws (not signed off): 25 passed; failed: clocks, electrical; open: slack

.. list-table::
   :header-rows: 1

   * - class
     - :doc:`swap_signoff`
     - this run
   * - setup at SS
     - -45.1 ps, TNS -1.05 ns, 78 endpoints
     - -37.4 ps, TNS -0.61 ns, 40 of 29,338 endpoints
       (``u_sched0.r3_drain`` to ``u_sched0.tbl_data[10]``)
   * - hold at FF
     - +5.4 ps
     - +7.8 ps
   * - data slew at SS
     - 75 pins over 320 ps (worst 372.4 ps)
     - none over; worst 312.6 ps at SS, 303.9 ps at TT, 312.0 ps at FF
   * - clock-pin slew at TT
     - 39 pins over 60 ps (worst 95.7 ps)
     - none over
   * - static IR drop
     - VDD 1.84%, VSS 1.40%
     - VDD 1.84%, VSS 1.40%
   * - power at TT
     - 112.9 mW
     - 112.9 mW
   * - DRC, LVS, equivalence, gate-level simulation
     - pass
     - pass

``electrical`` and ``clocks`` failed only because their pending rows no
longer matched a miss ("nothing fails under the pending row ...: remove
the row"): data slew and clock-pin slew now pass in sign-off, the effect
of the routing stage's 20% slew margin and its clock-net split on
global-route parasitics. Both rows were removed from ``signoff/pending``;
the setup row stays, with this run's figures. ``runs/signoff.csv`` holds
this run's figures. With the rows removed, the final stage was run again
on the same swapped database (its script had changed to name its input)
and ``signoff run signoff/lestes_ws.toml --only slack,electrical,clocks``
read::

    PASS  electrical   13 of 13 items passed, 693 s
    OPEN  slack        41 of 42 items passed, 695 s
    PASS  clocks       16 of 16 items passed, 2098 s

Own checks
----------

``make scan-shift`` and ``make xcheck`` passed. ``make layout-figures``
failed one of its checks::

    slow     -61.9     83.8     83.8     37.4
    PASS register-file clock slew 37.4 ps at slow (at most 60)
    FAIL register-file clock arrival within 83.8 ps of the flops' mean at slow (at most 60)
    fast     -37.7     49.3     49.3     20.4
    PASS register-file clock arrival within 49.3 ps of the flops' mean at fast (at most 60)

SLVT 11.0% of the cells and utilization 66.32% passed. In
:doc:`third_pass` the same check read 46.1 ps at SS; it had not run on a
routed design since. A probe on the tree database of :doc:`rebuild_pass`
found every one of the 48 register-file clock pins behind one to four of
the tree builder's delay buffers (``delaybuf_*``) ahead of its wrapper's
clock gate, with the pins from -76.1 to +57.6 ps of the flops' mean
(453.8 ps) on placement estimates at SS; on the routed design the late end
grew to +83.8 ps. The same delay shows in two of the failing path classes
below: the tag RAM read launches late, and the late write clock is the
register-file write hold that held the tree stage's repair for an hour in
:doc:`rebuild_pass`.

Failing path classes
--------------------

A probe read every endpoint under 0 ps at SS on the flow's extraction of
the routed database before the swaps (-68.4 ps), grouped by start and end
register with the bit indices taken out. The largest classes:

.. list-table::
   :header-rows: 1

   * - start to end
     - endpoints
     - worst
   * - ``u_sched1.r2_drain`` to ``u_sched1.tbl_data[*]``
     - 7
     - -68.4 ps
   * - split-table ``valid_r`` to ``pre_link_valid``, ``pre_link[*]`` (both schedulers)
     - 6
     - -64.5 ps
   * - ``u_rtag_ram3`` read data to ``u_sched1.r3_x_mask[*]``
     - 10
     - -60.5 ps
   * - ``r3_warp`` to ``pre_link[*]``
     - 2
     - -55.2 ps
   * - ``u_sched0.r3_drain`` to ``u_sched0.tbl_data[*]``
     - 6
     - -47.0 ps
   * - ``u_sched0.r3_warp`` to ``error_split[*]``
     - 3
     - -41.5 ps
   * - tag RAM read data to ``r3_releases[*]``
     - 3
     - -37.8 ps
   * - ``u_sched0.r3_warp`` to split-table ``token_r``
     - 35
     - -36.2 ps
   * - ``launch_valid`` (port) to ``u_launch.entry``
     - 4
     - -36.1 ps
   * - ``r3_warp`` to split-table ``ready_r``, ``held_r``, ``stuck_r`` (both schedulers)
     - 123
     - -27.4 ps

The table readback path goes from ``r2_drain`` through the lookup's pass
select (a 32-load and a 43-load buffer, 130 ps of slew at SS, 208 ps in
two stages) and about twenty gates to ``tbl_data``; the flop-table
readback shares the R2 lookup with the pass. The ``r3_x_mask`` path starts
at the tag RAM's clock (447 ps, behind four delay buffers, against the
flops' 358 ps mean on this design) and ends on an AOI22x1 driving 19.5 fF
at 229 ps of slew. These are the reasons for the planned changes:
balancing the register-file clock pins in the tree stage, and in the RTL a
readback path of its own for the flop tables.

ECO repairs
-----------

``make eco_repair`` on the swapped database (clock-net split, slew repair
at 20%, setup to a 15 ps margin bounded at 330 iterations, hold), on the
extraction with placement estimates on the touched nets::

    [INFO RSZ-0038] Inserted 82 buffers in 81 nets.
    slow   setup WNS    -10.3 ps  TNS      -44.4 ps   hold WNS     37.0 ps
    fast   setup WNS    229.1 ps  TNS        0.0 ps   hold WNS      7.7 ps
    eco_repair: 431 cells new, moved or resized, 0 removed, 1176 nets to route again

39.8 minutes at 9.3 GB. ``make eco_route`` then routed the repaired
database again from its guides (every signal wire removed, 12 threads),
since a route of the touched nets alone needs more memory than the machine
has (:doc:`route_memory`). It took 119.5 minutes at 45.4 GB and left no
violation (60,357, 11,265, 9,110, 218, 2 and 0 after its passes). The final
stage (``make gds ECO_ROUTE=1``) read its extraction::

    slow   setup WNS    -54.1 ps  TNS     -638.7 ps   hold WNS     37.7 ps
    fast   setup WNS    218.5 ps  TNS        0.0 ps   hold WNS      5.1 ps

.. list-table:: Setup at SS, flow extraction
   :header-rows: 1

   * - database
     - WNS
     - TNS
   * - routed, before the swaps
     - -68.4 ps
     - -3.57 ns
   * - after the swaps (signed off above)
     - -37.4 ps
     - -0.61 ns
   * - after the ECO repairs, touched nets on placement estimates
     - -10.3 ps
     - -0.04 ns
   * - the repairs routed again from the guides
     - -54.1 ps
     - -0.64 ns

The second route lost 44 ps against the repairs' estimate and ended 16.7 ps
worse than the swaps alone, at the cost of a second detailed route. A
reroute from the same guides is not the same route, so repairs made on one
route's extraction do not carry to the next. The chain to the GDS keeps the
swaps alone; this database was not signed off.

Register-file clock balance in the tree stage
---------------------------------------------

A procedure to remove the tree builder's delay buffers ahead of the
register-file clock gates, while the pins stay at or after the flops' mean
and the gates' enables keep 10 ps of setup slack, was tried by a probe on
the tree database of :doc:`rebuild_pass`. On placement estimates the pins
were already within -76.1 to +57.6 ps of the flops' mean (453.8 ps), and
the delay buffers are shared by the gates of several register files, so
only 3 came out and the late end moved to +58.8 ps. The lateness seen after
routing (+83.8 ps) is not visible to the tree stage, so the procedure was
dropped and is not in the flow.
