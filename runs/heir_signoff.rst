heir_signoff
============

The sign-off command on the final database and GDS of :doc:`heir_pass`
(the RTL of commit ``6fdb10d``), ``bash scripts/signoff.sh frozen`` with
``SIGNOFF_RECORD=1`` and 12 jobs, in the working clone of that run at
commit ``708fd0c`` (the pending rows written from the flow's figures of
the ECO stage): the project's own checks (scan shift, four-state
simulation, layout figures) beside ``signoff run signoff/lestes_ws.toml
-j 12 --record``. The tag parity ECO's start and placement stages
(:doc:`parity_heir`) ran beside it. ``runs/signoff.csv`` holds its
figures.

Verdict
-------

::

    SIGNOFF FAIL lestes_ws (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 54 minutes (13:14 to 14:08 on the machine's clock).

Classes, in the order the command printed them (time from the run's
start)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  bench        16 of 16 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  crossings    8 of 8 items passed, 215 s
    PASS  coverage     3 of 3 items passed, 217 s
    PASS  macros       11 of 11 items passed, 632 s
    PASS  lvs          7 of 7 items passed, 844 s
    PASS  electrical   13 of 13 items passed, 907 s
    PASS  parasitics   3 of 3 items passed, 915 s
    FAIL  slack        41 of 44 items passed, 920 s
    PASS  corners      11 of 11 items passed, 926 s
    PASS  gatesim      24 of 24 items passed, 1122 s
    PASS  drc          3 of 3 items passed, 1133 s
    PASS  mutants      2 of 2 items passed, 1225 s
    PASS  power        4 of 4 items passed, 1246 s
    PASS  ir           2 of 2 items passed, 1417 s
    PASS  rtl          6 of 6 items passed, 1462 s
    FAIL  clocks       15 of 16 items passed, 2571 s
    PASS  constrained  19 of 19 items passed, 2572 s
    PASS  exceptions   3 of 3 items passed, 2572 s
    PASS  sdc          23 of 23 items passed, 2572 s
    PASS  routing      6 of 6 items passed, 3234 s
    PASS  goals        3 of 3 items passed, 0 s

Failures
--------

- Setup at SS: **-27.5 ps**, 19 of 29,616 endpoints, TNS -0.262 ns, under
  its pending row. The worst path starts at the tag RAM
  ``u_sched1.u_reconv.u_rtag_ram7``, whose read clock arrives at 486.1 ps
  (the tree's trunk, two routing-stage split buffers, four delay buffers,
  the read gate and the macro clock buffer), takes 239.8 ps to
  ``rdata_out[29]`` and runs through 19 cells to ``u_sched1.r3_x_mask[4]``
  (arrival 1,478.7 ps).
- Hold at FF: **+1.3 ps**, met. The two pending rows for hold had nothing
  under them, and the command failed them ("remove the row"); they were
  removed after the run.
- Clocks: the port skew at SS on ``core_clk`` is **68.4 ps** against 58.8
  allowed, on 2 of 1,107 port registers, worst
  ``u_sched1.u_reconv.r4_mask_data[52]`` at 450.9 ps against the mean of
  382.6 ps; 53.1 ps at TT and 44.4 ps at FF pass. No pending row covered
  it; one was written after the run. The register sits behind the R4
  stage's clock gate ``u_sched1.u_reconv.u_r4_gate`` and two buffer levels
  of the tree (``clkbuf_0`` and ``clkbuf_3_2_0`` of ``r4_gate_clk``).

Passed where :doc:`chain_signoff` failed: the clock-pin slew at TT is 49.1
ps (``u_control.ahb_hrdata[19]``, at most 60; 61.8 ps there), and hold at
FF is met (-0.6 ps there).

Other figures: static IR drop 1.83% on VDD (12.8 mV at the tag RAM
``u_sched1.u_reconv.u_rtag_ram2``) and 1.39% on VSS; data slew at most
309 ps of 320 at SS, capacitance at most 17.62 fF of 23.04; power 109.9
mW; wire length 1,267,860 um; DRC on 72 of 360 windows; LVS traced metal
to the cells' pins (no device extraction in this kit).

The project's own checks
------------------------

- scan shift: pass;
- four-state simulation: pass;
- layout figures: **fail**, one of its checks: the register-file clock
  pins arrive up to **74.2 ps** after the flops' mean at SS (at most 60;
  earliest -31.3 ps), 43.0 ps at FF. Its other checks pass: SLVT 11.3% of
  the cells, utilization 67.59% with fill counted, 48 register-file clock
  pins, register-file clock slew 37.7 ps at SS and 20.7 ps at FF, no flop
  without a clock. ``core_clk`` insertion at SS: 343.8 to 466.3 ps, mean
  382.6 ps, skew 122.5 ps over 14,014 flops (112.0 ps in
  :doc:`chain_signoff`).

Reading
-------

The three misses share one cause, the clock tree as the routing stage
left it: the register files' read clocks and the R4 stage's gated branch
arrive late against the flops' mean at SS (74.2 and 68.4 ps), and the worst
setup path starts at a register-file read whose clock arrives at 486.1 ps,
103.5 ps after the flops' mean. On that clock path two of the routing
stage's split buffers (``groute_clock_split_7`` and ``_23``, BUFx12f)
stand one above the four delay buffers and one below them, 33.0 and 36.9
ps. The split at 40 ps (this tree's routing stage; 55 ps in
:doc:`chain_pass`) splits a net by a new buffer level, so every sink below
a split net that is not a leaf arrives one buffer later, here the register
files' gates. Without those two levels the read clock would stand about
33 ps after the mean, within the 60 allowed. The tree stage of
:doc:`chain_pass` kept the register files within 50.0 ps. A routing stage
that splits only leaf nets, or balances the sinks under a split, and
everything after it (about three and a half hours) was not run in this
session.

The project's layout figures on the tree database and on the routing
database of :doc:`heir_pass` (``make layout-figures FIGURES_ODB=...``,
placement estimates on both, since neither is detail-routed) put the
change in the routing stage: the register files' latest clock pin went
from 41.2 to 64.9 ps after the flops' mean at SS, and the flops' latest
arrival from 478.1 to 514.7 ps (skew 86.9 to 123.5 ps), while the
earliest stayed at 391.2 ps.

A probe in a scratch folder (not part of the flow) read the final database
with the flow's extraction, swapped the 26 split buffers of the routing
stage to their SLVT twins (same footprint, so no wire changes) and timed
it again: setup at SS -27.5 to **-16.6 ps** (TNS -0.26 to -0.10 ns), hold
at FF +1.3 to +2.8 ps; the tag RAM's read clock came 10.9 ps earlier and
the clock of ``u_sched1.u_reconv.r4_mask_data[52]`` 5.0 ps earlier. So the
swap alone would leave all three misses open, and it was not made.

Not run: the sign-off of the tag parity ECO (its route did not run,
:doc:`parity_heir`) and the hand-off views of a signed-off ECO.
