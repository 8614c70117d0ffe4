mend_rebuild
============

The RTL of commit ``8f1ef74`` (the mends of the fabric-reset crossing, the drain on
a closed slot and the qualified assertions) built again from an empty build
folder on a replaced machine, in a clean clone of commit ``ecd4269`` (RTL
and flow those of :doc:`mend_pass`; the commits after ``8f1ef74`` change the
bench, documents and run records only). ``make -k -j2 signoff
FLOW_THREADS=8 SIGNOFF_RECORD=1``: the frozen design to GDS, the tag
parity ECO on its database and both sign-off runs. The patched synthesis of
the ECO ran beside the frozen synthesis, and CI of a clean clone of commit
``029e8c5`` (7 of 7 steps, 17.3 minutes) beside the synthesis and global
placement.

Deterministic up to global routing
----------------------------------

Every figure up to the end of the global routing stage equals that of
:doc:`mend_pass`, as the stages are deterministic at a fixed thread count:
floorplan 137,056 cells at 59.23%, global placement -76.1 ps before
repair, detailed placement -1.1 ps (TNS -2.0 ps, 143,546 cells, 51.8%),
after the tree -12.0 ps (TNS -13.4 ps) with hold +4.1 ps at FF (147,912
cells, 54.9%), and at the end of global routing setup -5.2 ps at SS (TNS
-5.2 ps, one endpoint) with hold +8.5 ps at FF (+34.3 ps at SS), 152,475
cells, 18,572 um2, 56.0% of the core. Stage times differ, since other work
shared the machine.

.. list-table:: Stage times and peak memory (``reports/times``)
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis (beside the ECO's synthesis and CI)
     - 11.7 min
     - 1.0 GB
   * - floorplan to scan
     - 1.4 min
     - 1.7 GB
   * - constraints
     - 2.0 min
     - 1.3 GB
   * - global placement (beside CI for its first minutes)
     - 55.9 min
     - 3.0 GB
   * - repair, detailed placement, stitching
     - 4.7 min
     - 2.3 GB
   * - clock tree
     - 32.2 min
     - 5.0 GB
   * - global routing and repair
     - 105.9 min
     - 8.3 GB

Global routing
--------------

No overflow, 46.61% of the resources used::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              741553        428493           57.78%             0 /  0 /  0
    M3             1038487        728327           70.13%             0 /  0 /  0
    M4              797143        297382           37.31%             0 /  0 /  0
    M5              807564        385166           47.69%             0 /  0 /  0
    M6              551297        142244           25.80%             0 /  0 /  0
    M7              558856        113579           20.32%             0 /  0 /  0
    Total          4494900       2095191           46.61%             0 /  0 /  0

The stage's hold buffers: 2,344 in chains at 755 port endpoints, 1,510 by
hold repair (stopped at its bound, RSZ-0060, at -14.3 ps on the scan input
of ``u_sched0.u_split_table.g_state[22].valid_r[0]``) and 32 by the late
hold repair, 3,886 in all against 5,429 in :doc:`capture_pass`. From the
stage log::

    slow   setup WNS     -5.2 ps  TNS       -5.2 ps   hold WNS      0.7 ps  TNS        0.0 ps
    fast   setup WNS    272.2 ps  TNS        0.0 ps   hold WNS    -14.5 ps  TNS      -60.3 ps
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 9 buffers in 4 nets.
    slow   setup WNS     -5.2 ps  TNS       -5.2 ps   hold WNS     34.3 ps  TNS        0.0 ps
    fast   setup WNS    272.2 ps  TNS        0.0 ps   hold WNS      8.5 ps  TNS        0.0 ps
    cells 152475, cell area 18572.3 um2, 56.0 % of the core
    == groute: wrote 5_0_groute.odb

Detailed routing
----------------

Detailed routing started on 12 threads with no overflow and setup nearly
met. Its first three passes, from the route log (elapsed time of each)::

    [INFO DRT-0199]   Number of violations = 73118.    (40.6 min, peak 42.0 GB)
    [INFO DRT-0199]   Number of violations = 16091.    (41.7 min, peak 46.4 GB)
    [INFO DRT-0199]   Number of violations = 14244.    (30.6 min)

against 70,995, 16,158 and 14,008 in 33.7, 45.3 and 37.5 minutes in
:doc:`capture_pass`, whose routing stage had 1,543 more hold buffers. The
fewer hold buffers did not shorten the first two passes. The peak of 46.4 GB is at
the machine's 47 GiB. The run was stopped in the fourth pass, about two
hours into detailed routing, to land this record: from an empty folder to
the GDS this flow takes about 6.5 hours here (3.6 hours to the end of
global routing, measured, and detailed routing, ECO stage and fill as in
:doc:`capture_pass`), and each sign-off run about
one hour more.

Not run: the rest of detailed routing, the ECO stage, fill, GDS, the tag
parity ECO (its patched synthesis, 11.8 minutes, finished) and both
sign-off runs. ``make parity-except`` could not be run, since no ECO
started from this database.
