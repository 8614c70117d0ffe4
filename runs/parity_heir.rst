parity_heir
===========

The tag parity ECO's synthesis, start, cones and placement stages (``make
parity-place FLOW_THREADS=4``) with the RTL patch ``eco/rtl.patch`` on
this tree's RTL, started from the ECO-stage database of :doc:`heir_pass`
(``5_2_eco.odb``), in the working clone of that run. The patched
synthesis ran beside the frozen design's detailed routing; the start,
cones and placement stages beside the frozen design's sign-off
(:doc:`heir_signoff`).

The placement stage is that of ``08f42b4``: it removes every signal wire
of the start and routes the whole design globally before the repairs,
since the ECO's route is a full route from the global routes (the router
given a routed database needs more memory than the machine has,
:doc:`route_memory`), and the incremental global route of the changed nets
on the routed start had not ended after more than an hour in
:doc:`chain_pass`. The start's endpoints below the repair margins are set
false while the repairs run, so that the repairs work the change's
endpoints only.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - patched synthesis
     - 7.6 min
     - 1.0 GB
   * - start database read and timed
     - 5.7 min
     - 5.7 GB
   * - cones, placement, global route and repair
     - 24.9 min
     - 7.5 GB

Change
------

::

    parity_eco: 38 endpoints, 8 new flops, 1091 gates, 438 register or macro outputs, 0 ports, 984 nets of the start, 42 inverted
    parity_eco: 1141 cells added, 38 endpoints moved onto them
    parity_eco: 32 cells removed
    parity_eco: wires of 148261 nets removed, every net is routed again
    parity_eco: no start cell moved or changed, 32 were removed
    new flops: 8 on clock nets, placed and legal, none on a scan chain
    parity_eco: cells added 1164, 162.00 um2
    parity_eco: in the tag channels of scheduler 0: 291 cells, 46.41 um2
    parity_eco: in the tag channels of scheduler 1: 288 cells, 45.82 um2
    parity_eco: outside the tag channels: 585 cells
    parity_eco: nets whose pins changed: 2511

Global route of the whole design: no overflow, 50.52% of the resources
used (47.32% at the end of the frozen routing stage), 1,612,400 um, 5.7
minutes. The stage took 24.9 minutes in all, against more than an hour
without an end in :doc:`chain_pass`.

Timing on global-route parasitics
---------------------------------

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS
     - hold at FF
   * - the start, flow extraction (:doc:`heir_pass`)
     - -27.5 ps (TNS -0.26 ns)
     - +1.3 ps
   * - after the cones and the global route
     - -555.9 ps (TNS -131.5 ns)
     - -34.8 ps (TNS -1.29 ns)
   * - end of the stage
     - -438.8 ps (TNS -130.8 ns)
     - -34.8 ps
   * - changed endpoints, end of the stage
     - -438.8 ps (TNS -3.50 ns, 30 pins)
     - +7.2 ps
   * - new flip-flops' inputs, end of the stage
     - +53.5 ps
     - +51.9 ps

2,003 endpoints of the start below 45 ps of setup and 623 below 15 ps of
hold were set false for the repairs. Setup repair found 13 changed
endpoints below its margin and resized 66 cells and added one buffer; the
worst stayed at -439.2 ps. Hold repair left ``u_sched1.error_cause[0]`` at
+7.2 ps against its 15 ps margin.

Reading
-------

Two causes, from the stage's path report and a probe in a scratch folder
(a script that read ``parity_placed.odb`` with the flow's timing set-up
and listed the start's worst endpoints; not part of the flow):

- The change's own paths are deep. The worst, into
  ``u_sched0.error_split[2]``, runs from ``u_sched0.r3_warp_onehot[11]``
  through 22 cells of the start to the start net of ``_152605_`` (arrival
  1,620.6 ps) and then 11 cells of the cones (``parity_cell_185`` to
  ``parity_cell_485``), 335 ps, to the register. The cones rebuild the
  late cause logic behind the start net that the cone extraction matched,
  so the change adds 11 levels to the R3 error path. In
  :doc:`parity_precedence` (an older RTL, placement estimates) the same
  endpoints missed by 17.3 ps.
- The cones load the start's nets directly. 1,581 endpoints of the start
  read below zero on these parasitics (worst
  ``u_sched0.u_split_table.pre_link_valid``, -175.0 ps, then the
  ``u_sched1.r3_x_mask`` and ``r3_x_pc`` registers near -160 ps), against
  -27.5 ps extracted before the change. On the worst path the register
  ``u_sched0.r3_warp_onehot[11]`` drives 23.6 fF with a slew of 305 ps, and
  the inverter ``_149994_``, whose net went from one load to three (two of
  them cone cells), drives 28.6 fF with a slew of 235 ps. The start's nets
  are held during the repairs, so nothing buffers them.

Second attempt: tap buffers (``7c21706``)
-----------------------------------------

The stage again, with 8 threads and nothing else heavy beside it (the
start stage ran again too, since its record holds the ECO's procedures):
a buffer (``PARITY_TAP_BUFFER``, BUFx2) at the driver of each start net
that keeps a start load and gains cone loads takes the cone loads.

::

    parity_eco: 1310 nets of the start tapped with BUFx2_ASAP7_75t_R for 1763 new loads
    parity: 1773 endpoints of the start below 45 ps of setup and 623 below 15 ps of hold set false for the repairs
    parity_eco: cells added 2508, 263.39 um2
    parity_eco: nets whose pins changed: 3855

Global route: no overflow, 51.98% used (M3 73.40%), 1,656,356 um. Stage
times: start 6.3 minutes (5.7 GB), placement stage 20.5 minutes (7.7 GB).

.. list-table:: Global-route parasitics
   :header-rows: 1

   * - point
     - first attempt
     - with the taps
   * - after the global route, setup at SS
     - -555.9 ps (TNS -131.5 ns)
     - -461.6 ps (TNS -73.0 ns)
   * - end of the stage, setup at SS
     - -438.8 ps (TNS -130.8 ns)
     - -415.0 ps (TNS -69.95 ns)
   * - end of the stage, hold at FF
     - -34.8 ps
     - -71.4 ps (TNS -3.35 ns)
   * - changed endpoints, setup / hold
     - -438.8 ps / +7.2 ps
     - -347.4 ps (TNS -2.56 ns) / +17.5 ps
   * - new flip-flops' inputs, setup / hold
     - +53.5 ps / +51.9 ps
     - +45.1 ps / +49.0 ps
   * - start endpoints below zero (the probe)
     - 1,581, worst -175.0 ps
     - 1,161, worst -415.0 ps

The taps halved the start's TNS and took a quarter of its failing
endpoints, but the worst start endpoint, ``u_sched0.u_split_table.pre_link[2]``,
fell to -415.0 ps on a path with no cone load: the NOR2 ``_203725_``
drives 43.3 fF (a slew of 698 ps) and the buffer ``rebuffer30034`` 47.1 fF,
though each net's cells stand within about 12 um of each other (the same
probe and a script that listed the nets' cells). The fresh global route of
the whole design, with 0.3 points more of the core in cells than the first attempt,
detours some start nets far beyond their placement, and the repairs hold
the start's nets, so nothing shortens them; a route from these guides
would carry the detours into metal. The global route of the frozen
routing stage kept the start's nets in step with their repairs.

Next, not run: keep the frozen routing's global routes for the start's
nets and route only the changed nets anew, and move the change's depth
out of the R3 error path (the changed endpoints stay 347 ps short with
the taps).

The [frozen] except list
------------------------

The stage's list of removed cells (32 names, ``parity_eco_except.toml``,
the same in both attempts) was written into ``signoff/lestes_ws_eco.toml``
by ``make parity-except``, and ``make parity-except-check`` passes; it
names the cells that this stage removed from this start database.

The ECO's own checks on bad inputs (``make check-parity-checks``) ran on
the first attempt's placed database: every case was caught, the new
``wired``, ``no_guides`` and ``false_kept`` among them.

What was not run
----------------

The ECO's detailed routing (a full route of about 140 minutes at the
machine's whole memory), its threshold swaps, fill, GDS and sign-off: with
the change's endpoints 347 to 439 ps short of setup and the start's
endpoints down to -415 ps on global-route parasitics, the route would not
have given a database that meets the specification's limits, and the route
and sign-off together would not have ended within the session.
