chain_pass
==========

The RTL of commit ``64dbe14`` built from an empty build folder of a clean clone of
commit ``696b0bf`` on a replaced machine, ``make -k -j2 signoff
FLOW_THREADS=8 SIGNOFF_RECORD=1``, with the routing stage of commit
``64dbe14`` (hold chains ahead of endpoints before ``repair_timing
-hold``). The clone was brought to ``64dbe14`` while global placement ran,
before the clock tree stage read its inputs; the inputs of the stages up to
scan stitching are the same at both commits, so every stage of this run
ran on the inputs of ``64dbe14``. The patched synthesis of the tag parity
ECO ran beside the frozen synthesis, and CI of a clean clone of
``64dbe14`` (7 of 7 steps, 17.8 minutes, empty ``HOME``) beside the
routing stage.

Up to the clock tree
--------------------

Every figure up to the end of the clock tree stage equals that of
:doc:`mend_pass` and :doc:`mend_rebuild` (the stages are deterministic at
a fixed thread count): 137,056 cells at the floorplan, -76.1 ps before
placement repair, detailed placement -1.1 ps (143,546 cells, 51.8%), after
the tree -12.0 ps (TNS -13.4 ps) at SS with hold +4.1 ps at FF (147,912
cells, 54.9%).

Global routing
--------------

No overflow, 46.61% of the resources used (as in :doc:`mend_rebuild`)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              741553        428493           57.78%             0 /  0 /  0
    M3             1038487        728327           70.13%             0 /  0 /  0
    M4              797143        297382           37.31%             0 /  0 /  0
    M5              807564        385166           47.69%             0 /  0 /  0
    M6              551297        142244           25.80%             0 /  0 /  0
    M7              558856        113579           20.32%             0 /  0 /  0
    Total          4494900       2095191           46.61%             0 /  0 /  0

The stage's repairs, in order, from its log. Up to the second setup repair
they equal :doc:`mend_pass`'s:

- port hold chains: 755 endpoints below 15 ps, 2,344 buffers;
- before repair: setup -151.5 ps at SS, hold -29.0 ps at FF and -21.7 ps
  at SS;
- clock slew split: 4 buffers; slew repair: 167 violations, 323 buffers;
- first setup repair, capture skew (33 flops, 96 buffers), second setup
  repair;
- endpoint hold chains (new in ``64dbe14``)::

    endpoint hold round 1: 201 endpoints below 15 ps
    endpoint hold: one BUFx2_ASAP7_75t_R adds 14.8 ps at FF and 32.5 ps at SS
    endpoint hold round 1: 440 buffers on 200 pins, 1 endpoints short of setup room (200 s)
    endpoint hold round 2: 3 endpoints below 15 ps
    endpoint hold round 2: 4 buffers on 2 pins, 1 endpoints short of setup room (244 s)
    endpoint hold round 3: 4 endpoints below 15 ps
    endpoint hold round 3: 6 buffers on 3 pins, 1 endpoints short of setup room (289 s)
    endpoint hold: 451 buffers

- ``repair_timing -hold`` to 15 ps: ``Found 1863 endpoints with hold
  violations``, 1,560 iterations, 1,514 buffers, stopped at its buffer
  bound (RSZ-0060); its worst endpoint stayed at +1.8 ps, the register-file
  pin ``u_sched1.u_reconv.u_rtag_ram2.u_macro/wdata_in[23]``, from its
  first iteration to its last;
- after the port buffers, legalisation and incremental route
  (``route_repair``): setup -5.2 ps (TNS -7.4 ps), hold -9.8 ps at FF,
  +35.6 ps at SS;
- second slew repair: 2 violations, 4 buffers; late hold repair to 8 ps:
  14 endpoints, 11 buffers.

End of the stage: **setup -5.2 ps at SS (TNS -7.4 ps), hold +9.1 ps at FF
(+35.6 ps at SS)**, 152,903 cells, 18,603 um2, 56.0% of the core, SLVT
10.0%. The three worst setup endpoints were ``u_sched0.tbl_data[11]``
(-5.2 ps), ``u_sched1.r3_x_pc[15]`` (-1.3 ps) and ``u_sched1.r3_x_pc[0]``
(-0.9 ps).

Reading: the chains found 201 endpoints, not the 1,951 that the stage's
comment of ``64dbe14`` expected, and ``repair_timing -hold`` then found
1,863 below its 15 ps margin, ran to its bound at about one second an
iteration, and the stage took 87.2 minutes against 105.9 in
:doc:`mend_rebuild` (87.1 in :doc:`mend_pass`). The reading written at the
time, that the chains missed endpoints below the margin at SS only, was
wrong: :doc:`hold_trial` found that they passed their slack bound in
seconds to ``find_timing_paths``, which reads the library's unit, so they
took only the endpoints below zero.

Detailed routing
----------------

12 threads, from the route log (elapsed time of each pass; the machine
ran nothing else)::

    [INFO DRT-0199]   Number of violations = 72614.    (23.5 min)
    [INFO DRT-0199]   Number of violations = 16408.    (32.2 min)
    [INFO DRT-0199]   Number of violations = 14130.    (28.6 min)
    [INFO DRT-0199]   Number of violations = 700.      (17.4 min)
    [INFO DRT-0199]   Number of violations = 76.       (4.1 min)
    [INFO DRT-0199]   Number of violations = 16.       (5.5 min)
    [INFO DRT-0199]   Number of violations = 10.       (1.8 min)
    [INFO DRT-0199]   Number of violations = 10.       (1.5 min)
    [INFO DRT-0199]   Number of violations = 0.        (4.6 min)
    route: 0 violations after detailed routing
    [INFO ANT-0002] Found 0 net violations.

The router's own peak was 46.1 GB (``DRT-0267``), GNU time's 47.2 GB, at
the machine's 47 GiB. The first pass took 23.5 minutes against 40.6 in
:doc:`mend_rebuild`, whose machine ran other work beside it.

ECO stage, fill and GDS
-----------------------

On the flow's extraction of the routed design, setup -44.0 ps at SS (TNS
-1.07 ns), hold +4.1 ps at FF: 38.8 ps lost from the end of global
routing. The threshold swaps (692 cells, placement and wires unchanged)
took setup to **-10.7 ps (TNS -13.0 ps, 3 endpoints)**, the worst
``u_sched0.tbl_data[11]``; hold +4.1 ps at FF, +27.3 ps at SS. Fill placed
140,035 filler cells; the final database reads the same timing, SLVT
10.8% of the logic cells.

.. list-table:: Stage times and peak memory (``reports/times``)
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis (beside the ECO's synthesis)
     - 11.0 min
     - 1.0 GB
   * - floorplan to scan
     - 1.5 min
     - 1.7 GB
   * - constraints
     - 1.9 min
     - 1.3 GB
   * - global placement
     - 46.4 min
     - 3.0 GB
   * - repair, detailed placement, stitching
     - 3.6 min
     - 2.3 GB
   * - clock tree
     - 22.8 min
     - 4.9 GB
   * - global routing and repair (beside CI, then a trial)
     - 87.2 min
     - 8.3 GB
   * - detailed routing
     - 125.8 min
     - 47.2 GB
   * - ECO stage, threshold swaps
     - 12.0 min
     - 9.8 GB
   * - fill, final views
     - 5.7 min
     - 6.6 GB
   * - GDS
     - 0.4 min
     - 1.2 GB

From the start of synthesis to the GDS: 5 hours 18 minutes (19:31 to
00:49 on the machine's clock).
