capture_signoff
===============

The routed database of :doc:`capture_pass` (RTL ``e48b627``, a clean clone
of commit ``6720eab`` built from an empty folder) taken through the ECO
stage's threshold swaps, fill and GDS (``make gds``), then the sign-off
command with ``--record`` and the project's own checks, all in the same
clone brought to commit ``0691d01``, whose stage inputs are those of
``6720eab`` (the commits between them change records, the README, the
bench and ``design.json``; ``0691d01`` reverts the one setting that
``fbe2fb4`` had changed). 12 jobs for the sign-off command. The routing,
ECO and final stages are in :doc:`capture_pass`.

Sign-off
--------

``signoff run signoff/lestes_ws.toml -j 12 --record`` (57.6 minutes, of
which the routing check took the last 13)::

    FAIL  electrical   7 of 13 items passed, 1017 s
    OPEN  slack        41 of 42 items passed, 1022 s
    PASS  clocks       16 of 16 items passed, 2702 s
    PASS  routing      6 of 6 items passed, 3458 s
    SIGNOFF FAIL lestes_ws (not signed off): 26 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, placement, size, structure, design, grid,
bench (16 of 16), crossings, equivalence, coverage, macros, LVS, mutants,
gate-level simulation, power, DRC, parasitics, corners, IR drop, RTL,
exceptions, clocks, constrained, SDC, routing and goals.

.. list-table::
   :header-rows: 1

   * - class
     - :doc:`rebuild_signoff` (RTL ``0794af4``)
     - this run (RTL ``e48b627``)
   * - setup at SS
     - -37.4 ps, TNS -0.61 ns, 40 endpoints
     - -23.9 ps, TNS -0.04 ns, 3 of 29,534 endpoints
       (``u_sched0.r1_warp[0]`` to ``u_sched0.tbl_data[9]``)
   * - hold at FF
     - +7.8 ps
     - +1.7 ps
   * - data slew
     - none over 320 ps
     - 54 pins over at SS, 45 at TT, 49 at FF (worst 379.1 ps)
   * - capacitance
     - pass
     - pass (worst 15.3 of 23.04 fF)
   * - clock-pin slew, port skew
     - pass
     - pass (clock slew 53.6 ps at TT of 60; core port skew 46.3 ps at SS of 58.8)
   * - static IR drop
     - VDD 1.84%, VSS 1.40%
     - VDD 1.84%, VSS 1.39%
   * - power at TT
     - 112.9 mW
     - 109.7 mW
   * - cell area
     - 17,945 um2
     - 18,299 um2
   * - wire length
     - 1.149 m
     - 1.245 m
   * - DRC, LVS, equivalence, gate-level simulation
     - pass
     - pass

``runs/signoff.csv`` holds this run's figures.

Setup
-----

The three failing endpoints are flop-table readback registers
(``u_sched0.tbl_data[9]`` -23.9 ps, and two of ``u_sched1.tbl_data``).
The worst path, from the sign-off command's SS report: the launch flop
``u_sched0.r1_warp[0]`` sits behind the R1 stage's clock gate
(``u_sched0.u_r1_gate``) and three levels of its own tree, and is clocked
at 435.0 ps; the capture flop is on the free register tree, behind five of
the tree builder's delay buffers and the routing stage's capture-skew
buffer, at 358.4 ps. The data path is 32 cells after the flop and 1,071 ps from
the launch clock to the D pin. So the gated
R1 branch launches 77 ps after the capture clock, three times the miss;
the capture-skew buffer of :doc:`capture_pass` on this flop adds 16.9 ps
to the capture clock.

Data slew
---------

Data slew had passed in :doc:`rebuild_signoff`. Here three nets exceed the
320 ps limit at every corner (found from the SS report's pins by a probe on
the final database, not part of the flow):

.. list-table::
   :header-rows: 1

   * - net
     - pins over at SS
     - driver and load
   * - ``_104186_``
     - 3 (worst 379.1 ps)
     - OR4x1 ``_171377_`` of the register-address decode, 4 pins over a
       98.5 um vertical run
   * - ``net22398``
     - 32
     - BUFx10 ``place22400``, 92 loads in 17.6 x 13.2 um, the last level of
       the placement buffer tree of ``u_control.tbl_warp[1]``
   * - ``net17871``
     - 19
     - BUFx6f ``place17871``, 46 loads in 45.3 x 22.7 um

The routing stage's slew repair on global-route parasitics (20% margin,
so 256 ps) left them. A probe on the global-route database of
:doc:`capture_pass` (global-route parasitics, ``report_slews``, not part of
the flow) read, rise min:max at SS and FF::

    place16644/A ^ 308.99:317.02 v 249.19:255.50     (SS)
    _203756_/B   ^ 168.16:250.38 v 158.19:235.74     (SS)
    _204385_/C   ^ 219.33:237.23 v 206.94:223.67     (SS)
    place16644/A ^ 187.85:193.02 v 176.74:181.66     (FF)
    _203756_/B   ^ 157.95:245.35 v 157.79:241.63     (FF)
    _204385_/C   ^ 209.31:226.74 v 206.72:222.25     (FF)

So ``place16644/A`` was already at 317 ps, inside the limit but past the
repair's margin, when the stage ended; why the repair left it (a load
added after it, or a slew it does not check) is not known. The other two
nets read 237 to 250 ps there and 353 to 364 ps on extraction: their
detailed routes add about 110 ps of slew over the global-route estimate. The slew at FF (up to 363.9 ps) is about that at SS, so these are
load and wire, not drive strength. Their repair needs new or larger cells
and so a second detailed route (the ECO stages, :doc:`rebuild_signoff`),
which was not run on this database. Both classes stay in
``signoff/pending`` with this run's figures.

With the data-slew row added (commit ``ba764eb``), ``signoff run
signoff/lestes_ws.toml --only electrical,slack`` on the same database
read::

    OPEN  electrical   7 of 13 items passed, 749 s
    OPEN  slack        41 of 42 items passed, 749 s
    SIGNOFF PARTIAL lestes_ws (not signed off): 0 passed; open: slack, electrical; not run: ...

Own checks
----------

``make scan-shift`` (14 chains) and ``make xcheck`` passed. ``make
layout-figures`` failed the same check as in :doc:`rebuild_signoff`::

    core_clk   slow   13976    331.1    368.2    435.1    104.1
    slow     -35.6     80.3     80.3     38.2
    FAIL register-file clock arrival within 80.3 ps of the flops' mean at slow (at most 60)
    fast     -18.9     49.9     49.9     21.2
    PASS register-file clock arrival within 49.9 ps of the flops' mean at fast (at most 60)

The flops of ``core_clk`` spread over 104.1 ps at SS (331.1 to 435.1 ps);
the latest are the gated stage registers, among them the launch flop of
the worst setup path above.

Layout pictures
---------------

``make picture-final`` wrote ``runs/layout_final.png`` from this run's
final database, and ``make picture-plan`` wrote ``runs/layout_plan.svg``
from its placed database (135,997 cells, 24 macros, 710 pins).
