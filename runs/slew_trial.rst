slew_trial
==========

The routing stage alone, run again on the tree database of
:doc:`capture_pass` (RTL ``e48b627``; build folder copied, stages up to the
tree kept) with three changes aimed at the two classes that
:doc:`capture_signoff` left open, committed with this record. 8 threads.

- ``ROUTE_SLEW_MARGIN`` 20 -> 30%: in :doc:`capture_signoff` two nets of 92
  and 46 loads read 237 to 250 ps on global-route parasitics, inside the
  20% margin (256 ps), and 353 to 364 ps in sign-off.
- A second slew and capacitance repair at the end of the stage, in its own
  incremental global route, after the setup, skew and hold repairs and the
  legalisation: the OR4x1 net that failed sign-off at 379 ps read 317 ps
  on the stage's final database, past the margin.
- The capture skew judges hold room at a register's data pin alone
  (``data_hold_slack``), leaving its scan input to the hold repair that
  follows: the three failing flop-table registers had 57 to 112 ps of data
  hold on the extraction, and the worst of them took one skew buffer of the
  three allowed.

Figures
-------

The stage is deterministic up to the first change: the same -173.4 ps
before repair as in :doc:`capture_pass`.

.. list-table:: Routing stage, global-route parasitics
   :header-rows: 1

   * -
     - :doc:`capture_pass`
     - this trial
   * - slew violations found by the first repair
     - 89 (189 buffers in 87 nets)
     - 194 (398 buffers in 187 nets)
   * - setup after the first repair
     - -43.1 ps
     - -47.4 ps
   * - capture skew
     - 22 flops, 32 buffers
     - 27 flops, 79 buffers
   * - setup after the second repair
     - -13.8 ps
     - -8.7 ps
   * - hold repair
     - stopped at its bound, 1,507 buffers
     - stopped at its bound, 1,510 buffers
   * - end of the stage's repairs (``route_repair``)
     - setup -18.5 ps, TNS -0.04 ns; hold -3.7 ps at FF
     - setup -8.1 ps, TNS -0.01 ns (one endpoint); hold -2.2 ps at FF
   * - second slew repair (``route_slew``)
     - --
     - 6 slew violations, 11 buffers in 6 nets; setup -8.1 ps; hold -7.3 ps
       at FF (TNS -12.6 ps), +2.5 ps at SS
   * - cells, area
     - 152,165, 18,485 um2 (55.7%)
     - 152,431, 18,516 um2 (55.8%)
   * - stage time, peak memory
     - 82.5 min, 7.7 GB
     - 78.9 min, 7.8 GB

Global routing had no overflow (46.98% of the resources used). From the
stage log::

    slow   setup WNS     -8.1 ps  TNS       -8.1 ps   hold WNS     12.9 ps  TNS        0.0 ps
    fast   setup WNS    253.4 ps  TNS        0.0 ps   hold WNS     -2.2 ps  TNS       -5.3 ps
    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 11 buffers in 6 nets.
    slow   setup WNS     -8.1 ps  TNS       -8.1 ps   hold WNS      2.5 ps  TNS        0.0 ps
    fast   setup WNS    253.4 ps  TNS        0.0 ps   hold WNS     -7.3 ps  TNS      -12.6 ps
    == groute: wrote 5_0_groute.odb

Reading
-------

- Setup at the stage's end is 10.4 ps better than in :doc:`capture_pass`
  (-8.1 against -18.5 ps), with TNS from -38.4 to -8.1 ps. The capture
  skew, with room judged at the data pin, moved 27 flops with 79 buffers
  (22 and 32 before). Whether the 27 ps drift to extraction seen in
  :doc:`capture_pass` repeats is not known until the design is routed.
- The first slew repair at 30% found 194 violations against 89 at 20%;
  the first setup repair then read 4.3 ps worse (-47.4 against -43.1 ps),
  and the stage still ended better. The second slew repair
  found 6 more nets that the later repairs had pushed past the margin.
- The second slew repair and its legalisation cost hold: -7.3 ps at FF
  against -2.2 ps before it (the hold repair had already stopped at its
  buffer bound). The ECO stage repairs no hold, so this trial's database
  needs a hold repair after the second slew repair before it is worth a
  detailed routing; that was not run.
- Not routed, extracted or signed off. The database stays in the trial's
  build folder.
