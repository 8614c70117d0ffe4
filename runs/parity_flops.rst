parity_flops
============

The tag parity ECO's cones and placement stages (``make parity-cones
parity-place``) with the check's result registered (RTL patch of commit
``1cec04a``), on a copy of the routed database of :doc:`clean_pass` before
its threshold swaps, 4 threads. The flow now creates the registers that
only the patched netlist has.

Cones
-----

::

    parity_synth: 134,281 cells (frozen synthesis 133,685), 8 flip-flops more
    parity_cones: 30 of 31265 endpoints differ, 8 new flops
    692 gates copied, read 200 register or macro outputs, 0 ports, 511 nets of the database and 12 inverted ones
    730 cells added (712 from the cones, 14 slew, 1 setup and 3 hold buffers), 109.67 um2
    39 cells removed, 2.90 um2; no start cell moved or changed

The changed endpoints are ``error_valid``, ``error_cause[2:0]`` and
``error_split[2:0]`` of both schedulers and bit 32 of the 16 tag RAMs'
write data. The new flip-flops (``r3_parity_error``, ``r3_parity_slot[2:0]``
per scheduler) are SDFHx1 cells on the clock leaf of the error register they
feed, with their scan input on their own D net, so no chain passes through
them. The stage took 451 s at 9.0 GB.

Timing
------

.. list-table:: Setup at SS and hold at FF after the stage's repair, placement estimates
   :header-rows: 1

   * - endpoints
     - check in R3 (:doc:`parity_trial`)
     - check registered
   * - new flip-flops' inputs
     - none
     - setup +63.6 ps, hold +30.3 ps
   * - error registers
     - setup -446.7 ps
     - setup -97.7 ps (TNS -482.8 ps), hold -5.4 ps

Registering the check closes its own paths. The worst path is now
``u_sched1.r3_warp[1]`` through the late cause 1 to 6 logic into
``error_split[0]``: with the other errors of the pass taking precedence,
the late ``pass_error`` selects in front of the new three-level choice of
``error_split``, about 130 ps on a path that had +31 ps. The RTL patch was
changed to give cause 7 precedence, so that the registered flag selects
early. Hold at ``u_sched0.error_cause[0]`` (-5.4 ps) was left by hold
repair with ``RSZ-0064``.

What was not run
----------------

The changed precedence, detailed routing, fill, the GDS and the ECO's
sign-off. The new flops' clock leaves are stretched by 35 to 66 um and
were not checked for slew or skew in this stage.
