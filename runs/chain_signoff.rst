chain_signoff
=============

The sign-off command on the final database and GDS of :doc:`chain_pass`
(the RTL of commit ``64dbe14``), ``bash scripts/signoff.sh
frozen`` with ``SIGNOFF_RECORD=1``: the project's own checks (scan shift,
four-state simulation, layout figures) beside ``signoff run
signoff/lestes_ws.toml -j 12 --record``, started as soon as the GDS
existed, while the tag parity ECO's start and placement stages ran beside
it. ``runs/signoff.csv`` holds its figures.

Verdict
-------

::

    SIGNOFF FAIL lestes_ws (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 65 minutes (00:50 to 01:55 on the machine's clock).

Classes, in the order the command printed them (time from the run's
start)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 68 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  bench        16 of 16 items passed, 169 s
    PASS  crossings    8 of 8 items passed, 231 s
    PASS  coverage     3 of 3 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 245 s
    PASS  lvs          7 of 7 items passed, 784 s
    PASS  macros       11 of 11 items passed, 795 s
    PASS  power        4 of 4 items passed, 958 s
    PASS  gatesim      24 of 24 items passed, 1096 s
    PASS  drc          3 of 3 items passed, 1114 s
    PASS  mutants      2 of 2 items passed, 1214 s
    PASS  ir           2 of 2 items passed, 1287 s
    FAIL  electrical   13 of 14 items passed, 1325 s
    PASS  parasitics   3 of 3 items passed, 1325 s
    FAIL  slack        39 of 42 items passed, 1330 s
    PASS  corners      11 of 11 items passed, 1335 s
    PASS  rtl          6 of 6 items passed, 1382 s
    PASS  constrained  19 of 19 items passed, 3104 s
    PASS  exceptions   3 of 3 items passed, 3104 s
    FAIL  clocks       14 of 16 items passed, 3104 s
    PASS  sdc          23 of 23 items passed, 3105 s
    PASS  routing      6 of 6 items passed, 3757 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    PASS register-file clock arrival within 31.5 ps of the flops' mean at fast (at most 60)

Misses
------

- Setup at SS, -10.7 ps (TNS -0.013 ns, 3 of 29,580 endpoints), from
  ``u_sched0.r3_drain`` to the flop-table readback register
  ``u_sched0.tbl_data[11]``; the flow's extraction read the same -10.7 ps
  after the ECO stage's swaps. It stood under its pending row, whose text
  still described ``capture_signoff`` (-23.9 ps); the row now gives this
  run's figures.
- Hold at FF, -0.6 ps (3 of 29,575 endpoints, -0.001 ns in all) in both
  modes: the input ports ``ret0_pdom[28]``, ``[20]`` and ``[25]`` to
  ``u_sched0.r0_pdom`` behind the R0 stage's clock gate. The capture clock
  arrives at 248.2 ps at FF, 34 ps after the reference register's 214.1
  ps, and the three ``BUFx2`` of the routing stage's port hold chain (sized
  to 15 ps on placement parasitics) add 35.0 ps. The flow's own
  extraction read the whole design at +4.1 ps at FF. No pending row
  covered this; rows were added after the run.
- Clock-pin slew at TT, 61.8 ps against 60 on 1 of 14,079 pins, the clock
  pin of ``u_control.ahb_hrdata[10]``, in both modes. No pending row
  covered this; rows were added after the run.
- The pending row for data slew had nothing under it: no pin exceeds 320
  ps at any corner (``capture_signoff`` had 54 at SS). The row was removed
  after the run.

Own checks
----------

All three passed:

- scan shift: 14 chains, simulated in 213 s;
- four-state simulation: pass;
- layout figures: SLVT 10.9% of the cells, utilization 67.74% with fill
  counted, 48 register-file clock pins, register-file clock slew 37.8 ps
  at SS and 20.8 ps at FF, their arrival within 50.0 ps of the flops' mean
  at SS and 31.5 ps at FF (at most 60; ``capture_signoff`` had 80.3 ps at
  SS). ``core_clk`` insertion at SS: 322.4 to 434.4 ps, mean 362.7 ps,
  skew 112.0 ps over 13,996 flops.

Not run: the sign-off of the tag parity ECO (its route did not run) and
the hand-off views of a signed-off ECO.
