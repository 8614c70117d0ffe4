parity_trial
============

The tag parity ECO's placement stage (``make parity-place``) on the routed
database of :doc:`clean_pass` before its threshold swaps (``5_1_route.odb``,
a copy), with the flow of commit ``756e124`` and the fix below, on 4
threads. The real patches (``eco/rtl.patch``, ``eco/bench.patch``) were
used.

Cones
-----

::

    parity_cones: 40 of 31265 endpoints differ in function over 4096 random runs
    parity_eco: 40 endpoints, 817 gates, 202 register or macro outputs, 0 ports, 676 nets of the start, 33 inverted
    parity_eco: 850 cells added, 40 endpoints moved onto them
    parity_eco: 39 cells removed
    parity_eco: 143581 start cells locked for legalization

The changed endpoints are ``error_valid``, ``error_cause[2:0]``,
``error_split[2:0]`` and ``error_warp[4:0]`` of both schedulers and bit 32
of the write data of the 16 tag RAMs. Legalization moved only the new
cells (largest move 10.4 um).

Two stops
---------

The first run stopped with ``EST-0005`` (run global_route before
estimating parasitics for global routing). On a routed start the global
router routes no net, since every net has its wires (``Routed nets: 0``),
so there are no global routes to estimate from. The stage now estimates
from placement for its repair and its report.

The second run then began the setup repair of the new cells and stopped
without a message after 25 passes:

.. list-table:: Setup at SS after the cones are in, placement estimates
   :header-rows: 1

   * - pass
     - WNS
     - worst endpoint
   * - 0
     - -518.9 ps
     - ``u_sched1.error_split[0]``
   * - 25
     - -446.7 ps
     - ``u_sched1.error_warp[3]``

Before the change, the same database reads -86.9 ps on the flow's
extraction. The check runs in R3, after the tag RAM read, through the
33-bit parity tree, the slot and forward qualification, the eight-way OR
and the error select, in the same cycle as the compares, so the error
registers' new paths miss by about 450 ps. With no new register allowed,
the check cannot close at 850 MHz as written: its result has to be taken a
cycle later, for example from a registered copy of the flagged slots, which
is a new register, or the change's rule must give. This is the main open
item of the ECO.

What was not run
----------------

Hold repair, the incremental global route, detailed routing, fill, the GDS
and the ECO's sign-off. Why the second run stopped was not found (no
signal or error in its log).
