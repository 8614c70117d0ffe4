swap_signoff
============

The sign-off command on the routed database of :doc:`clean_pass` after the
ECO stage's threshold swaps, with nothing else changed: the ECO stage of
commit ``29191ad`` (swaps applied to a copy of the routed database), the
final stage and the GDS from ``5_2_eco.odb``, then ``signoff run
signoff/lestes_ws.toml -j 8`` (36 minutes). That first run was made from
a clone outside the project's usual place, so the lock was not compared,
and without ``--record``. It served to find every class that fails on the
changed RTL. A second run on the same files, from a clone beside the lock,
with ``--record`` and the pending rows of commit ``c7b67a1``, renewed
``runs/signoff.csv`` (37 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  electrical   7 of 13 items passed, 789 s
    OPEN  slack        41 of 42 items passed, 800 s
    OPEN  clocks       14 of 16 items passed, 2176 s
    SIGNOFF OPEN lestes_ws (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures below are those of the first run. The second run gave the same
failing items, each now under its pending row.

ECO stage
---------

The swaps were the same as in :doc:`clean_pass`, and this time the routed
database kept its wires::

    [INFO RSZ-0051] Resized 1929 instances: 0 up, 0 up match, 0 down, 1929 VT
    slow   setup WNS    -45.1 ps  TNS    -1045.7 ps   hold WNS     33.3 ps
    fast   setup WNS    217.7 ps  TNS        0.0 ps   hold WNS      5.4 ps
    eco: 1929 swaps applied to the routed copy
    == eco: wrote 5_2_eco.odb

The stop in :doc:`clean_pass` had a real cause. A probe on its routed
database showed that a plain ``swapMaster`` keeps a net's wires, but
``global_route -end_incremental`` (and repair's own incremental update)
removes the detailed wires of every net that a swap marked dirty::

    before _131110_: net25419=1 {u_sched0.u_split_table.p1_warp\[4\]=1}
    after incremental swapMaster: net25419=1 ...
    after end_incremental: net25419=0 ...
    routed: 0

The ECO stage now applies the chosen swaps to a fresh copy of the routed
database, read with ``odb::read_db`` and so without a global router, checks
that it is routed and equal in cells and nets to the repaired design, and
writes it.

Sign-off
--------

::

    SIGNOFF FAIL lestes_ws (not signed off): 24 passed; failed: clocks, record; open: slack, electrical

.. list-table:: Classes that did not pass
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, setup func SS
     - -45.1 ps, 78 of 29,338 endpoints, TNS -1.05 ns
     - the swaps alone do not reach the routing stage's drift (the flow's
       extraction gives exactly the same -45.134 ps)
   * - electrical, data slew
     - 75 pins over 320 ps at SS (worst 372 ps), 47 at FF, 25 at TT
     - long nets repaired on global-route parasitics, over the limit once
       extracted; same pins in both modes
   * - clocks, clock-pin slew at TT
     - 39 of 13,958 pins over 60 ps, worst 95.7 ps
       (``u_sched1.u_split_table.pre_link[1]``)
     - two leaf nets, u_sched1's R2 registers (92 to 96 ps) and u_sched0's
       ``r1_next_pc`` (62 to 71 ps), which met the tree stage's 55 ps target
       on placement estimates
   * - record
     - six figures differ from ``runs/signoff.csv``
     - the file holds :doc:`third_pass` (frozen RTL); a run with
       ``--record`` renews it

Every other class passed: placement, size, design, structure, grid,
bench, coverage, crossings, equivalence, LVS (metal traced to the cells'
pins, no device extraction in this kit), macros, parasitics, corners,
power (112.9 mW), gate-level simulation, static IR drop (1.84% on VDD,
1.40% on VSS), DRC (on 72 of 360 windows), RTL, routing, mutants,
constrained, exceptions, SDC and goals. Hold was +5.4 ps at FF.

The fixes went into the ``eco_route`` stage: the tree's clock-net split at
its 55 ps target on the extraction, ``repair_design`` with the routing
stage's slew margin, then setup and hold repairs, with the touched nets
routed again.
