leaf_signoff
============

The sign-off command on the final database and GDS of :doc:`leaf_pass`
(the RTL of commit ``6fdb10d``), ``bash scripts/signoff.sh frozen`` with
``SIGNOFF_RECORD=1`` and 12 jobs, in the working clone of that run at
commit ``e0c6583`` (the setup and port-skew rows removed after the ECO
stage read setup +5.9 ps at SS): the project's own checks beside ``signoff
run signoff/lestes_ws.toml -j 12 --record``. The tag parity ECO's
synthesis, start and placement stages on the ECO-stage database of
:doc:`leaf_pass` ran beside it (3 threads), and CI in its first minutes.
``runs/signoff.csv`` holds its figures.

Verdict
-------

::

    SIGNOFF FAIL lestes_ws (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 69 minutes (22:24 to 23:33 on the machine's clock).
Every class but clocks passes, among them slack (42 of 42), lvs, drc,
electrical, ir, gatesim, equiv, coverage and mutants.

Figures
-------

- Setup: **+5.9 ps** at SS (``u_sched0.u_split_table.pre_link[2]``, the
  figure of the flow's extraction), +200.7 ps at TT, +276.1 ps at FF.
- Hold: +28.5 ps at SS, +18.9 ps at TT, **+5.7 ps** at FF.
- Static IR drop 1.83% on VDD (12.8 mV), within 2%; VSS passes.
- Power 109.6 mW; wire length 1,262,340 um; cell area 18,316 um2.
- Survivors of the mutants' draw: 93 and 100 in control, as in
  :doc:`heir_signoff`.

Failure
-------

- Clocks: the port skew at SS on ``core_clk`` is **65.3 ps** against 58.8
  allowed, on 1 of 1,107 port registers,
  ``u_sched1.event_stall_split[2]`` at 443.6 ps against the mean of 378.3
  ps. The routing stage's split (run :doc:`leaf_pass`) split that
  register's leaf net ``clknet_8_22__leaf_core_clk_regs`` (worst clock
  pin 41.5 ps on global-route parasitics, this register's) into
  ``groute_clock_split_7`` and ``_8``, BUFx12f, so its clock passes one
  more buffer. The split of a leaf net moves its registers later, and the
  split does not hold a port register's arrival against the mean. No
  pending row covered it; one was written after the run.

The project's own checks
------------------------

Scan shift, four-state simulation and the layout figures pass: the
register-file clock pins stand within 46.8 ps of the flops' mean at SS
(74.2 ps in :doc:`heir_signoff`) and 25.0 ps at FF; ``core_clk``
insertion at SS 342.9 / 378.3 / 459.2 ps (min / mean / max), skew 116.3
ps; SLVT 11.1%; utilization 67.44% with fill.

Reading
-------

The register files' late read clocks of :doc:`heir_signoff`, and with
them the setup miss and the port skew of ``r4_mask_data[52]``, are gone
with the split kept off the clock gates' nets. The one port skew left
comes from the same split acting on a leaf net of a port register. Not
run: a split that skips port registers' nets or holds their arrival, and
the routing stage and detailed route after it (about 4.5 hours), and the
sign-off of the tag parity ECO (its route did not run).
