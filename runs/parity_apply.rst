parity_apply
============

The tag parity ECO's synthesis, start, cones and placement stages (``make
parity-place FLOW_THREADS=4``) at commit ``06c519b``, on a copy of the
ECO-stage database of :doc:`heir_pass` (``5_2_eco.odb``, given as
``PARITY_START``), in a working clone with a build folder of its own. It
ran beside the clock tree and routing stages of :doc:`leaf_pass` and CI.

Two changes since :doc:`parity_heir`, each from that run's path report:

- The RTL patch registers the check's flag of the pass in R3 without
  ``apply`` and qualifies it with ``r3_apply`` in R4. In
  :doc:`parity_heir` the worst changed endpoint,
  ``u_sched0.error_split[2]``, ran through 22 cells of the start to the
  start net of ``_152605_`` (the late ``apply`` term, 1,620.6 ps) and
  then 11 cone cells. The error reported is the same in every cycle: the
  old flag was ``apply`` AND the check, registered; the new one is the
  check registered, ANDed with the registered ``apply``. The patched bench
  (``signoff run signoff/lestes_ws_eco.toml --only lock,design,bench``)
  passes 3 of 3 classes on it.
- The placement stage saves the start's global routes (the frozen routing
  stage's guides, which the routed database still holds: 148,293 nets) and,
  after its own global route of the whole design, gives every net whose
  pins are those of the start its frozen guides again. Only the timing
  reports of the detailed route can show the effect, and the route did not
  run here.

Change
------

::

    parity_eco: 38 endpoints, 8 new flops, 653 gates, 159 register or macro outputs, 0 ports, 489 nets of the start, 21 inverted
    parity_eco: 682 cells added, 38 endpoints moved onto them
    parity_eco: 30 cells removed
    parity_eco: 643 nets of the start tapped with BUFx2_ASAP7_75t_R for 651 new loads
    parity: 413 endpoints of the start below 45 ps of setup and 207 below 15 ps of hold set false for the repairs
    parity_eco: no start cell moved or changed, 30 were removed
    parity_eco: 147580 nets keep the frozen routing's global routes, 2027 changed nets and the new nets take this stage's
    parity_eco: cells added 1342, 152.84 um2

against 1,091 gates, 438 register or macro outputs and 984 start nets
read in :doc:`parity_heir`. The cones no longer rebuild the R3 cause
logic, so the change is about half as large and 30 start cells are removed
instead of 32 (the ``[frozen]`` except list of this start database would
change; it was not written, since the start of the next ECO is the
database of :doc:`leaf_pass`).

Global route of the whole design: no overflow, 49.33% of the resources
(M3 72.21%), 1,575,836 um, 5.7 minutes.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - patched synthesis
     - 8.9 min
     - 1.0 GB
   * - start database read and timed
     - 7.2 min
     - 5.7 GB
   * - cones, placement, global route and repair
     - 27.8 min
     - 10.8 GB

Timing on global-route parasitics
---------------------------------

.. list-table::
   :header-rows: 1

   * - point
     - :doc:`parity_heir`, with the taps
     - this run
   * - after the global route, setup at SS
     - -461.6 ps (TNS -73.0 ns)
     - -193.8 ps (TNS -17.4 ns)
   * - end of the stage, setup at SS
     - -415.0 ps (TNS -69.95 ns)
     - -136.4 ps (TNS -15.58 ns)
   * - end of the stage, hold at FF
     - -71.4 ps (TNS -3.35 ns)
     - -11.1 ps (TNS -0.11 ns)
   * - changed endpoints, setup / hold
     - -347.4 ps / +17.5 ps
     - **-3.3 ps** (TNS -3.3 ps, 1 of 30) / +20.0 ps
   * - new flip-flops' inputs, setup / hold
     - +45.1 ps / +49.0 ps
     - +45.5 ps / +48.9 ps

The one changed endpoint below zero is ``u_sched0.error_valid``: the
start's path from ``u_sched0.r3_warp_onehot[7]`` through 26 cells to the
start net of ``_245806_`` (arrival 1,448.2 ps) and then two cone cells
(``parity_cell_644`` OR3, ``parity_cell_645`` AND2), 62.4 ps. The
worst endpoints of the whole design at the end of the stage are the
start's, timed on this stage's fresh global routes, which the held start
cannot repair and which the detailed route no longer follows for the
start's unchanged nets.

Not run: the ECO's detailed routing, swaps, fill, GDS and sign-off on this
database; the next ECO starts from the database of :doc:`leaf_pass`.
