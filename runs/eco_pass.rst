ECO pass
========

Run ``eco_pass``: RTL ``1b1635a`` (frozen), the routed database of run
``third_pass`` (stages through ``route`` unchanged by content; the tree stage
was run again after a change in its report script and wrote a database
byte-identical to the earlier one, so nothing after it reran), then the new
``eco`` and ``eco_route`` stages, ``final``, the GDS and the whole sign-off
run, with the flow of commits ``2b359c9`` to ``7581a23``. Timing is at SS (0.63 V, 100 C)
for setup and FF for hold, with the SDC's 5% OCV and the specification's
uncertainty.

Why an ECO stage
----------------

The sign-off run of ``third_pass`` failed on setup at SS (-105.6 ps, 1,616
endpoints), data slew (92 pins at SS), four scan ports without a buffer,
static drop on VDD (3.996%) and clock-pin slew at TT (84.9 ps on 36 pins).
The last repairs had run on global-route parasitics, with setup repair
bounded to 20% of the negative slack and 200 iterations; the grid has one
M8 and one M9 strap a net every 21.6 um, and the west column of tag RAMs had
its nearest VDD strap on M9 6 um east of its edge.

Steps and what each gave
------------------------

Figures of the ``eco`` stage come from its log, on the flow's extraction
(``extract_parasitics`` with the platform's rules, read for each corner; a
net that the stage changes is estimated by placement from then on).

.. list-table:: ECO stage (``build/flow/logs/asap7/lestes_ws/base/eco.log``)
   :header-rows: 1

   * - step
     - what it did
     - setup at SS (WNS, TNS)
     - hold at FF
   * - extraction of the routed database
     - --
     - -106.4 ps, -47.35 ns
     - +6.4 ps
   * - supply straps on M8 and M9
     - 42 straps on M8 and 26 on M9, 567 vias to M7 and 1,126 between M8
       and M9
     - --
     - --
   * - port buffers
     - ``scan_in[12]``, ``scan_in[6]``, ``scan_out[12]``, ``scan_out[13]``
     - --
     - --
   * - clock-pin slew (target 55 ps at SS)
     - one driver upsized (``delaybuf_7_core_clk``, SLVT to LVT BUFx16f);
       five nets split in two halves with a BUFx12f each (``delaynet_11``,
       the ``r2`` leaf ``clknet_4_10``, two ``r4`` gate nets,
       ``clknet_3_1_0``); the net on the port budgets' reference clock path
       is left alone
     - --
     - --
   * - useful skew at clock gates
     - 7 read gates of the tag and mask RAMs moved later by 14 buffers ahead
       of their clock pins (for example ``u_sched1.u_reconv.u_rmask_ram1``:
       enable slack -49.5 to +18.2 ps with 4 buffers); two gates without
       room (the mask RAM 0 read gate of scheduler 0, whose RAM's own paths
       had -7.2 ps, and split-table group 0)
     - --
     - --
   * - slew and capacitance repair
     - 55 buffers on 56 nets, 6 cells resized
     - -86.5 ps, -37.39 ns
     - -15.0 ps
   * - setup repair (1,000 iterations, down to 100% of the negative slack)
     - 118 buffers, 974 cells resized (758 by threshold voltage), 119 pin
       swaps, 8 clones
     - -44.8 ps, -0.78 ns, 60 endpoints
     - -16.2 ps
   * - skew again, setup repair again
     - the mask RAM 0 read gate of scheduler 0 now had room: -2.3 to +22.6
       ps with one buffer
     - -24.8 ps, -0.42 ns, 48 endpoints
     - -16.2 ps
   * - hold repair (10 ps margin)
     - 19 buffers
     - -24.8 ps, -0.42 ns
     - +10.1 ps
   * - legalization of the new and resized cells only
     - 141,666 cells, 17,493 um2, SLVT 12.2%
     - --
     - --

The remaining setup misses of the stage are paths from ``ret0_valid`` and
``ret1_valid`` to ``pre_parent`` and ``pre_skip`` of both schedulers: the
return's valid is broadcast to the next-state parent of every warp, and
``pre_parent`` takes one warp's value through a 24-way selection. The input
port's budget is the specification's (590 ps after the mean clock arrival).

Routing
-------

``eco`` unrouted the 2,820 nets whose pins had changed or moved and routed
them again globally, incrementally. Detailed routing of only those nets,
among the routed ones, ran out of the machine's memory twice: in the ECO's
own session at 20% of the router's first pass (49 GB), and in a fresh
session on 10 threads at 20% (38 GB and rising), since the router took up
the global routes of all 1.46 M guides with the old wires in place. The
``eco_route`` stage therefore takes every signal wire off and routes the
whole design again from its global routes, as the ``route`` stage does.

Detailed routing of the whole design on 10 threads took 86.6 min, peaked at
41.4 GB and left 0 violations. The final stage's timing on the flow's
extraction: setup at SS -58.0 ps, -14.44 ns; hold at FF +5.1 ps; 141,666
cells without fill, SLVT 12.7%. Routing the whole design again lost 33 ps
of the -24.8 ps that the ECO stage had reached.

Sign-off
--------

``make signoff`` (-j 12) on this database. The run ended in **SIGNOFF FAIL**: 24
checks passed; slack is open against its row; ir, electrical and clocks
failed only on pending rows that nothing failed under any more (drop on
VDD, the scan port buffers, clock-pin slew) and on data slew. Those three
rows are removed, so the same run reads OPEN on slack and data slew.
``runs/signoff.csv`` was not renewed by this run and holds the figures of
``third_pass``.

- Pass: lock, size, structure, design, bench, equiv, coverage, placement,
  crossings, gatesim, mutants, lvs, grid, drc, rtl, power, macros,
  parasitics, corners; hold at every corner.
- ``ir``: VDD 1.86% (13.0 mV), VSS 1.40% (9.8 mV), both within 2%, fed
  over 20 pin shapes on M9 each. The pending row for VDD was removed.
- ``electrical``: the four scan ports now pass (row removed); data slew 7
  pins over 320 ps at SS (worst ``u_sched1.u_reconv.r4_tag_data[20]/SI``
  334.5 ps), none at TT or FF (92, 19 and 26 before).
- ``slack``: setup at SS -58.0 ps, 721 of 28,400 endpoints, -14.14 ns
  (worst ``u_sched0.r2_fwd_r4`` to ``r3_x_pc[27]``); every other timing
  item passes.
- ``clocks``: every item passes, clock-pin slew at TT included (84.9 ps on 36 pins in ``third_pass``); the pending row was removed.
- Own checks: scan shift through the 14 chains and four-state simulation
  pass; layout figures pass (SLVT 12.7%, utilization 64.40%, register-file
  clock slew 38.5 ps at SS and 21.7 ps at FF).

Own drop estimate
-----------------

Before the ECO stage was written, the flow's own static drop analysis
(``analyze_power_grid`` with the sign-off run's per-instance power of run
``third_pass``, the kit's layer resistances, and each net fed over its M9
pins only) reproduced sign-off's 4.00% on VDD on the routed database of
``third_pass``. With two straps added into each gap it read 1.86% on VDD
and 1.40% on VSS; with three, 1.92%, since three new straps in a gap cannot
alternate the nets evenly; with one, 2.55%. The worst remaining point is the
west column of tag RAMs, whose drop is now mostly between M7 and their M4
rails.
