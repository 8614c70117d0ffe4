readback_trial
==============

The RTL change of commit ``ded99e2`` (flop-table reads get a lookup of
their own, by the read request's warp and entry) built from synthesis to
placement and scan stitching, 8 threads, from an empty build folder, to
compare with the same stages of :doc:`rebuild_pass`. The working tree
differed from ``ded99e2`` only in one RTL comment.

.. list-table:: Placement at SS, flow estimates
   :header-rows: 1

   * -
     - :doc:`rebuild_pass`
     - this run
   * - synthesized cells
     - 133,661
     - 138,774
   * - utilization at the floorplan
     - 57.91%
     - 59.10%
   * - global placement, WNS
     - -148.1 ps (``u_sched0.tbl_data[4]``)
     - -114.5 ps (``u_sched0.u_split_table.pre_link[0]``)
   * - global placement, TNS and failing endpoints
     - -13.86 ns, 575
     - -41.73 ns, 1,341
   * - placement repair
     - +0.1 ps, 260 resized, 26 buffers, SLVT 7.0%
     - +0.1 ps, 720 resized, 76 buffers, SLVT 5.2%
   * - cells after repair
     - 139,847
     - 144,955
   * - global placement time
     - 50.0 min
     - 56.8 min (beside two other runs)

The readback is no longer the worst path after global placement, and
placement repair ends at the same +0.1 ps. The change costs 5,113 cells
(the second lookup's warp multiplexers) and 1.2 points of utilization, and
global placement left nearly three times the negative slack, which repair
took out with more resizing. Whether the change helps after the tree and
after routing, where :doc:`rebuild_signoff` measured the readback at
-68.4 ps, has not been run.
