mend_pass
=========

The RTL of commit ``8f1ef74`` with its mends (fabric-reset crossing, drain on a
closed slot, qualified assertions) built from an empty build folder of a
clean clone of commit ``8f1ef74``, whose RTL and flow equal those of the
commits that followed it up to this record (they change the bench, the
documents and the run records only). ``make gds``, 8 threads. The run was
stopped at the start of detailed routing, to land the mends' tests and
documents. The machine that ran it was replaced afterwards, and its build
folder, logs and databases went with it: the figures below were copied from
the stage logs while the run was alive, and the congestion report of the
global route was not read before it was lost.

Figures
-------

.. list-table:: Stages, SS setup and FF hold
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 7.4 min
     - 137,080 cells (flow's count)
   * - floorplan to scan
     - 2.0 min
     - 137,056 cells, 59.23% of the frozen outline, aspect 1.594
   * - constraints
     - 2.3 min
     - both modes
   * - global placement
     - 56.6 min
     - -76.1 ps before repair
   * - repair, detailed placement, stitching
     - 4.7 min
     - repair +0.1 ps; detailed placement -1.1 ps, TNS -2.0 ps; 143,546
       cells, 51.8%
   * - clock tree
     - 28.4 min, 5.0 GB
     - 73 branches, branch means -33.0 to +36.3 ps at SS; 1,007 buffers
       at the register-file clock and data pins; hold repair 332
       endpoints, 391 buffers; end: setup -12.0 ps (TNS -13.4 ps), hold
       +4.1 ps at FF; 147,912 cells, 54.9%, SLVT 7.7%
   * - global routing and repair
     - 87.1 min, 8.2 GB
     - see below

Global routing stage, in the order of its repairs:

- before repair: setup -151.5 ps (:doc:`capture_pass` -173.4 ps);
- clock slew split: 4 buffers; slew repair: 167 violations, 323 buffers;
- first setup repair: -38.9 ps;
- capture skew: 33 flops, 96 buffers;
- second setup repair: -2.2 ps, TNS -2.2 ps (one endpoint);
- hold repair: 1,951 endpoints, stopped at its buffer bound (RSZ-0060),
  the worst left at -14.3 ps on the scan input of
  ``u_sched0.u_split_table.g_state[22].valid_r[0]``;
- after the port buffers, legalisation and incremental route
  (``route_repair``): setup -5.2 ps, TNS -5.2 ps; hold -14.5 ps at FF
  (TNS -60.3 ps);
- second slew repair: 4 violations, 9 buffers;
- late hold repair (``ROUTE_LATE_HOLD_MARGIN`` = 8 ps): 30 endpoints, 32
  buffers. End of the stage: **setup -5.2 ps at SS, hold +8.5 ps at FF**
  (+34.3 ps at SS).

The worst setup endpoints at the stage's end were the flop-table readback
registers ``u_sched0.tbl_data[10]`` and ``[11]``, ``r3_x_pc`` and
``r3_x_mask``, and once ``drain_split[1]``.

.. list-table:: End of the global routing stage, SS setup and FF hold
   :header-rows: 1

   * -
     - :doc:`capture_pass` (RTL ``e48b627``)
     - :doc:`slew_trial` (RTL ``e48b627``)
     - this run (RTL of ``8f1ef74``)
   * - setup
     - -18.5 ps, TNS -0.04 ns
     - -8.1 ps, TNS -0.01 ns
     - -5.2 ps, TNS -5.2 ps
   * - hold at FF
     - -3.7 ps
     - -7.3 ps
     - +8.5 ps

Reading
-------

- The late hold repair, added after :doc:`slew_trial` showed the second
  slew repair costing hold, cleared hold at FF at the end of global
  routing (-14.5 to +8.5 ps with 32 buffers), with setup unchanged.
- Setup at the stage's end is the best of the three runs. The drift from
  global-route to extracted parasitics (27 ps in :doc:`capture_pass`) is
  not known for this run, since it did not reach detailed routing.
- Not run: detailed routing, the ECO stage, fill, GDS, sign-off, and the
  tag parity ECO. Overflow of the global route was not read.
