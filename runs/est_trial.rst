est_trial
=========

A script on the tree database (``4_1_cts.odb``) of :doc:`lookup_pass`,
four threads, that repeats the step at which that run's routing stage
stopped three times: the clock split's driver replacement and then its
first ``insert_buffer``. It needs no global routing, so each try took
about two minutes.

.. list-table:: Replacement of ``cts_clock_split_224799`` by BUFx16f, then
   two buffers on ``delaynet_16_core_clk`` (10 clock-gate loads)
   :header-rows: 1

   * - before the inserts
     - result
   * - no replacement, placement parasitics
     - both inserts pass
   * - ``replace_cell``, placement parasitics
     - ``[ERROR EST-0104] inconsistent parasitics state`` on both
   * - ``swapMaster`` by odb, placement parasitics
     - EST-0104 on both
   * - ``swapMaster``, then ``estimate_parasitics -placement``
     - both inserts pass

So the stop follows any change of a driver's master, not the net or the
estimate in use. In :doc:`lookup_pass` the estimate that followed the
replacement was a global-route one, under incremental routing, and it did
not clear the state. The routing stage now lets the split choose its nets
on global-route parasitics, switches to placement parasitics before its
first change and estimates them again after each replacement
(``084dde2``). The routing stage of :doc:`heir_pass` is the first to run
it.
