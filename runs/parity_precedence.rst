parity_precedence
=================

The tag parity ECO's synthesis, cones and placement stages (``make
parity-synth parity-cones parity-place``) with the RTL patch of commit
``46be723`` (check registered, cause 7 ahead of the pass's other errors)
and the flow of commit ``c7b67a1``, started from the swapped routed
database of :doc:`swap_signoff` (``5_2_eco.odb``), 4 threads.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - patched synthesis
     - 6.7 min
     - 1.0 GB
   * - start database read and timed
     - 4.6 min
     - 6.4 GB
   * - cones, new flip-flops, placement and repair
     - 9.1 min
     - 9.3 GB

Change
------

::

    parity_eco: 38 endpoints, 8 new flops, 692 gates, 224 register or macro outputs, 0 ports, 470 nets of the start, 20 inverted
    parity_eco: 720 cells added, 38 endpoints moved onto them
    parity_eco: 35 cells removed
    parity_eco: no start cell moved or changed, 35 were removed
    new flops: 8 on clock nets, placed and legal, none on a scan chain
    parity_eco: cells added 737, 109.06 um2
    parity_eco: in the tag channels of scheduler 0: 293 cells, 46.71 um2
    parity_eco: in the tag channels of scheduler 1: 294 cells, 46.79 um2
    parity_eco: outside the tag channels: 150 cells
    parity_eco: nets routed again: 1468

The 35 removed cells are the ECO configuration's ``except`` list, now
taken from this run's ``parity_eco_except.toml``.

Timing
------

.. list-table:: Setup at SS and hold at FF, placement estimates after the stage's repair
   :header-rows: 1

   * - endpoints
     - check in R3 (:doc:`parity_trial`)
     - other errors first (:doc:`parity_flops`)
     - cause 7 first (this run)
   * - error registers, setup
     - -446.7 ps
     - -97.7 ps
     - -17.3 ps (``u_sched0.error_split[1]``), TNS -47.5 ps
   * - error registers, hold
     - --
     - -5.4 ps
     - -10.4 ps (``u_sched0.error_cause[0]``)
   * - new flip-flops' inputs
     - --
     - setup +63.6 ps, hold +30.3 ps
     - setup +75.0 ps, hold +31.0 ps

With cause 7 first, the registered flag selects the error registers'
inputs and the late cause 1 to 6 logic goes through one select, so the
change's own miss falls from 97.7 to 17.3 ps. The whole design reads -33.6
ps on these estimates, at ``u_sched0.tbl_data[10]``, a path of the frozen
design (-45.1 ps extracted before the change). The hold miss at
``error_cause[0]`` is a path from ``r3_cause[0]`` whose launch clock
arrives about 60 ps before the capture clock; hold repair left it.

What was not run
----------------

The ECO's detailed routing: the router given a routed database of this
design ran out of memory twice (:doc:`eco_repair_pass`), and this stage
uses the same route. Fill, the GDS and the ECO's sign-off.
