lookup_pass
===========

The RTL of commit ``d5d2c64`` (the cause 6 parent test, the holder
assertion's new scope and the slot-state read's lookup select from
flip-flops) from an empty build folder, ``make cts`` and then ``make gds``
with ``FLOW_THREADS=8``, in a working clone whose flow scripts moved from
``f3aef0d`` to ``4e9b8de`` between stages. Each stage read its scripts
before they changed: the tree stage those of ``f3aef0d`` (the port and
register-file chains select below zero, as before), the routing stage
those of ``aab8dd6``, ``7868b19`` and ``4e9b8de`` in its three attempts.
The RTL has no token heir for a release with no thread left, which the
bench test ``drain_closed_parent`` needs, so this run was not taken past
the routing stage once :doc:`heir_pass` had its tree database.

Up to the clock tree
--------------------

Global placement ran its routability mode for 11 rounds (weighted
congestion 1.0332 to 0.9845) against 1 in :doc:`chain_pass`, and took
63.6 minutes.

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS
     - hold at FF
     - cells
   * - floorplan (synthesized netlist)
     - --
     - --
     - 137,104
   * - global placement
     - -125.6 ps (TNS -28.2 ns)
     - -11.1 ps
     - 140,372
   * - stitched
     - -1.5 ps (TNS -3.5 ps)
     - +9.0 ps at SS
     - 142,545
   * - after the tree (register-file chains: 522 pins, 3,248 buffers)
     - -3.4 ps (TNS -6.4 ps)
     - +2.1 ps
     - 149,021 (18,254 um2, 55.0%)

Stage times: synthesis 7.9 min, floorplan to scan 2.1, constraints 2.6,
global placement 63.6, repair to stitching 4.6, tree 23.5 (4.7 GB).

Routing stage
-------------

The port chains (677 endpoints below zero, sized to 25 ps) took 3,430
buffers. After global routing, setup read -235.4 ps at SS (TNS -63.6 ns,
against -151.5 ps and -28.4 ns in :doc:`chain_pass`), hold -44.6 ps at FF.
Each attempt then stopped in the clock split at 40 ps::

    clock slew: clock net cts_clock_split_2_net24796, driver cts_clock_split_224799 (BUFx12f_ASAP7_75t_L), 4 loads, 1 over, worst {u_control.ahb_hrdata[20]$_SDFFE_PP1P_/CLK} 53.742405
    clock slew:   BUFx12f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L
    clock slew: clock net delaynet_16_core_clk, driver delaybuf_16_core_clk (BUFx16f_ASAP7_75t_L), 10 loads, 10 over, worst {u_control.g_counter[2].u_gate.u_icg/CLK} 47.833080
    [ERROR EST-0104] inconsistent parasitics state

.. list-table::
   :header-rows: 1

   * - attempt
     - change before it
     - result
   * - 1 (``aab8dd6``)
     - --
     - EST-0104 at the split's insert
   * - 2 (``7868b19``)
     - a global-route estimate after each replacement; a stopped split
       reported
     - EST-0104 at the insert, and again at the next estimate, which ended
       the stage
   * - 3 (``4e9b8de``)
     - the split's changes on placement parasitics
     - EST-0104 at the insert

:doc:`est_trial` found the cause on this run's tree database: any change
of a driver's master leaves the parasitics in a state that the next
``insert_buffer`` refuses, until they are estimated again.

Not learned: setup after the routing stage's repairs with port chains
sized to 25 ps. The unrepaired setup after global routing was 84 ps worse
than in :doc:`chain_pass`, and :doc:`hold_trial` saw 46 ps of that
difference from the longer port chains alone on the same database.
