untimed_place
=============

Global placement without its timing-driven mode, to find out whether the
about 50 minutes that the mode's rebuffering takes can be saved toward the
4.5-hour rebuild. RTL ``e48b627``, flow of ``6720eab``, the synthesized and
scan-swapped database of :doc:`capture_pass` copied, then ``make place
PLACE_TIMING_DRIVEN=0`` and ``make cts`` on 4 threads. Routability-driven
placement and setup repair at placement stayed on. The comparison is
:doc:`capture_pass`, the same database placed with the timing-driven mode
on 8 threads while this run shared the machine.

.. list-table:: Placement and tree stage, SS setup and FF hold
   :header-rows: 1

   * -
     - timing-driven (:doc:`capture_pass`)
     - untimed (this run)
   * - global placement
     - 59.9 min, -119.3 ps
     - 3.9 min, -748.9 ps (4,215 endpoints)
   * - placement repair
     - 2.8 min, +0.5 ps
     - 10.1 min, -42.0 ps, TNS -8.45 ns
   * - after detailed placement
     - -3.6 ps, TNS -10.7 ps, 142,397 cells
     - -42.0 ps, TNS -10.01 ns, 148,476 cells
   * - tree stage
     - 21.8 min
     - 32.3 min
   * - after the tree stage
     - -2.7 ps, TNS -3.5 ps, hold +5.0 ps
     - -43.5 ps, TNS -2.57 ns, hold +4.0 ps
   * - cell area after the tree
     - 18,038 um2 (54.3%)
     - 18,593 um2 (56.0%)

Placement repair works half of the violating endpoints
(``PLACE_REPAIR_TNS`` = 50), and without the timing-driven mode it leaves
670 of them failing, the flop-table readback (``u_sched0.tbl_data[9]``) the
worst. The tree stage's repairs do not recover them either: its first setup
repair ended at -70.2 ps on ``u_sched0.r3_x_mask[20]``. The untimed
placement saves about 40 minutes to the end of the tree stage, and costs
40 ps of setup and 3% of cell area, so the flow keeps the timing-driven
mode. Global routing was not run on this database.
