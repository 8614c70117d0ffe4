Second pass
===========

The stages from scan stitching on, rerun on the placement of
:doc:`first_pass` (RTL of ``1b1635a``) with the chains ordered by clock gate
and with bounded repair after the tree.

Scan chains
-----------

With each gate's flops kept together, the chains have the same lengths as
before (13 of 1,031 or 1,032 flops and one of 76) and 52.9 mm of chain wire
by distance, against 25.0 mm when ordered by place alone.

.. list-table:: After the tree, before repair (SS setup, FF hold)
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - setup WNS, TNS
     - -214.9 ps, -82.9 ns
     - -259.9 ps, -202.1 ns
   * - hold WNS, TNS at FF
     - -81.5 ps, -55.5 ns
     - -74.8 ps, -28.0 ns
   * - hold violations found by repair
     - 5,502
     - 2,725

The gate order halves the hold work, but the longer chain wire loads the
``QN`` nets of functional paths, and setup after the tree is worse. Bounded
setup repair ends at the same -34.6 ps on the registers of the slot state
registered ahead.

The first try of hold repair after this tree passed 2,000 iterations with
its total frozen at -8.9 ns from iteration 1,370, adding buffers on misses
whose fix would break setup. The worst is on a return port register behind
the return clock gate::

      1370 |       0 |    2498 |            0 |    +0.9% | -62.746 | -8875.643 | u_sched1.r1_taken[16]$_DFF_P_/D

Such a register's clock arrives later than the mean that the port budget
counts from, so the input's zero hold budget is short by that much.
``-max_iterations`` does not bound hold repair, so the run was stopped and
hold repair is now bounded to buffers of 3% of the cells.

Bounded to 3% of the cells, hold repair inserted 4,037 buffers and then
stopped the stage with an error instead of returning::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4037 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The stages now go on past that error, with the misses left for the report.
The total had stayed at -8.9 ns and the worst at -62.7 ps from about 2,500
buffers on, so these misses are not a matter of repair effort. The planned
fix is in the tree: balance the gated branches that hold port registers
against the mean arrival, or clock the port registers from the free-running
tree with an enable, and then route.

Not run
-------

Routing, the GDS, the sign-off run and the layout figures of the tree (clock
slew and arrival at the 48 register-file clock pins for the review table)
were not reached in this pass.
