readback_pass
=============

The placed and stitched database of :doc:`readback_trial` (RTL ``ded99e2``)
taken through the tree and global-routing stages of commit ``5e2998f``,
whose hold repair works to 5 ps after the tree and 12 ps on global-route
parasitics (15 and 15 before). 8 threads. The run was stopped after global
routing, before detailed routing, because setup was far from met.

Tree stage
----------

The stage took 42.1 minutes at 5.9 GB, against 104.0 minutes in
:doc:`rebuild_pass`. The register-file chains put 956 buffers at 339
macro pins, and ``repair_timing -hold`` then worked 210 endpoints (231
buffers) to its 5 ps margin::

    macro hold round 1: 339 endpoints below 15 ps
    macro hold: 956 buffers
    [INFO RSZ-0046] Found 210 endpoints with hold violations.
        final |       0 |     231 |            0 |    +0.1% |   5.030 |   0.000 | u_sched1.event_stall_warp[4]$_DFF_P_/SI
    slow   setup WNS    -53.4 ps  TNS      -78.9 ps   hold WNS     24.7 ps  TNS        0.0 ps
    fast   setup WNS    300.5 ps  TNS        0.0 ps   hold WNS      2.4 ps  TNS        0.0 ps

Setup repair after the tree ended at -14.1 ps on ``u_sched0.tbl_data[10]``,
so the readback class is still the worst after the tree, though the
flop-table reads now have a lookup of their own.

Global routing stage
--------------------

The stage took 97.2 minutes at 8.9 GB. Port hold chains put 2,894 buffers
at 746 endpoints (137 left short of setup room), global routing had no
overflow, and setup read -194.8 ps before repair. Setup repair ended at
-67.1 ps on ``u_sched1.tbl_data[11]`` with 714 endpoints below 0, and hold
repair worked 1,385 endpoints to its 12 ps margin. After the incremental
route::

    slow   setup WNS    -70.9 ps  TNS    -2908.5 ps   hold WNS     31.0 ps
    fast   setup WNS    253.3 ps  TNS        0.0 ps   hold WNS      4.5 ps
    cells 153858, cell area 18501.1 um2, 55.7 % of the core

.. list-table:: After global-route repair, SS setup and FF hold
   :header-rows: 1

   * -
     - :doc:`rebuild_pass` (RTL ``0794af4``)
     - this run (RTL ``ded99e2``)
   * - WNS
     - -42.0 ps
     - -70.9 ps
   * - TNS
     - -0.66 ns
     - -2.91 ns
   * - hold at FF
     - +14.2 ps
     - +4.5 ps
   * - tree stage
     - 104.0 min
     - 42.1 min
   * - global-routing stage
     - 51.8 min
     - 97.2 min

Hold at FF fell from 11.8 ps at the end of hold repair to 4.5 ps after the
port buffers, detailed placement and the incremental route, which leaves
too little for the drift to extraction (6.4 ps in :doc:`rebuild_pass`).

Cause of the worst class
------------------------

The tree database, timed on placement estimates (a probe, not part of the
flow), shows the readback path launching from a register behind the R2
clock gate and ending on a free register::

    471.8 ^ u_sched1.r2_drain$_DFF_P_/CLK   (core_clk, ICG, three clkbuf levels)
   1557.5 v u_sched1.tbl_data[11]$_DFFE_PP_/D   (27 cells)
   1562.1 ^ u_sched1.tbl_data[11]$_DFFE_PP_/CLK   (free tree, five delaybuf)
    -36.7   slack (VIOLATED)

The launch clock is 85 ps after the capture clock. Grouped by the clock
gate above them, the flops' mean clock arrival at SS runs from 422.4 to
487.2 ps, against 442.7 ps for the 1,894 free flops; the split table's
gated groups are the latest. The tree builder balances gated branches
against the free tree only coarsely, and the worst classes of
:doc:`rebuild_signoff` launch from gated stage registers (``r2_drain``,
``r3_drain``, ``r3_warp``) into free ones. That is the reason for the
useful skew at capture flops in the global-routing stage
(``skew_capture_flops``): on the tree database it took TNS at SS from
-934.7 to -295.3 ps with 91 buffers at 58 flops (a probe; the worst
endpoint, with no launch room, stayed at -62.1 ps).

Not run
-------

Detailed routing, the ECO stage, GDS and sign-off did not run on this
database.
