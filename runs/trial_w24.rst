Trial at WARPS = 24
===================

The flow's run on the RTL of the working tree at the time, with ``WARPS``
= 24 and part of the scheduler's area changes that were committed as
``c81d8c1``. CI rebuilds the placed design from the landed commit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 122,028
   * - flip-flops swapped to scan flops
     - 13,403 of 13,407
   * - core, utilization, aspect
     - 142.560 x 227.880 um, 56.12%, 1.598
   * - placed cells, cell area
     - 132,455, 15,992 um2
   * - threshold mix (LVT, RVT, SLVT)
     - 30.8%, 61.5%, 7.7%
   * - setup at SS, WNS and TNS
     - -184.1 ps, -72.0 ns
   * - hold at SS and FF
     - +35.2 ps, -5.9 ps
   * - ``check-floorplan``
     - 9 of 9 checks pass
   * - ``signoff run --early``
     - SIGNOFF PARTIAL, lock, placement (taps), exceptions, constrained
       and sdc pass

Worst path
----------

The worst path is the one the plan names: the R2 link lookup into the mask
RAM's read enable and address in scheduler 0. From the placed database::

    u_sched0.u_reconv.u_rmask_ram0.u_macro/ren_in   required 1091.0  actual 1275.1  slack -184.1
    u_sched0.u_reconv.r2_top[1]/D                   required 1116.9  actual 1297.8  slack -180.9
    u_sched0.u_reconv.r2_end_pdom_slot[2]/D         required 1111.9  actual 1287.2  slack -175.3

The path has about thirty cells: the split's link from the warp's row, the
walk up the chain of ``same_pc`` slots in their second phase, the end
slot's number and the mask RAM address, with five placement buffers on the
way to the macro 80 um west.

Planned fix
-----------

Split R2 in two: look up the link and the chain in one cycle, and address
the mask RAM from a register in the next. The specification's limit (t+6)
leaves room for the extra stage. The return is then applied at the end of
t+4, and R3 must forward the three older passes instead of two. This is an
RTL change with a specification change, and has not been made yet.

Not checked
-----------

Clock tree, routing, scan stitching, IR drop and the crossings check were
not run on this design.
