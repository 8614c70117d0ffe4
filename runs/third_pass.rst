Third pass
==========

The stages from the clock tree on, rerun on the placement of
:doc:`first_pass` (RTL of ``1b1635a``, ``WARPS`` = 24) with the chains of
:doc:`second_pass` (ordered by clock gate), after trials of the tree on the
same placement. The flow is that of commit ``3cf835f``.

Tree trials
-----------

Each trial built the tree on the placed database of :doc:`first_pass` with
its chains ordered by place alone, read the SDC again with the tree built,
and timed it on placement parasitics, without repair. The scripts were run
by hand with the flow's settings; only the chosen variant is in the flow.

.. list-table:: Tree trials, before repair (SS setup, FF hold)
   :header-rows: 1

   * - tree
     - setup WNS, TNS
     - hold WNS, TNS
     - hold endpoints
   * - sink clustering (the stage until now)
     - -236.5 ps, -88.1 ns
     - -97.7 ps, -84.3 ns
     - 3,494
   * - sink clustering, diameter 30 um, 16 sinks
     - -212.3 ps, -83.1 ns
     - -79.6 ps, -59.5 ns
     - 2,635
   * - sink clustering, diameter 20 um, 10 sinks
     - -214.5 ps, -88.4 ns
     - -74.8 ps, -59.0 ns
     - 2,679
   * - no sink clustering
     - -158.4 ps, -58.8 ns
     - -54.0 ps, -34.9 ns
     - 2,371
   * - no sink clustering, buffers every 40 um
     - -167.9 ps, -74.9 ns
     - -59.8 ps, -54.6 ns
     - 2,726
   * - no sink clustering, chains ordered by clock gate
     - -197.3 ps, -187.1 ns
     - -54.0 ps, -20.2 ns
     - 857

With sink clustering, leaves of the free registers' tree came 100 ps late
at FF (``clkbuf_leaf_7_core_clk_regs``: 100.2 ps), and the worst misses
were shift paths from a gated branch into such a leaf. The tree is now
built without clustering. The flag ``-balance_levels`` is obsolete in this
OpenROAD (CTS-0132) and changed nothing.

The mean clock arrival of each clock gate's branch lay from 69 ps before to
51 ps after the mean of all sinks at SS with clustering, and from 33 ps
before to 23 ps after without it. Delaying each early branch by buffers
ahead of its gate, to the latest branch's mean, brought the branch means
within 12 ps at SS but made both setup and hold worse (without clustering:
setup -158.4 to -198.5 ps, hold TNS at FF -34.9 to -53.6 ns, hold endpoints
2,371 to 2,888), since the misses are between leaves, not between branch
means. It is not in the flow; the stage reports the branch means instead.

Clock tree stage
----------------

.. list-table:: Clock tree stage (``build/flow``, log ``cts.log``)
   :header-rows: 1

   * - step
     - setup at SS, WNS and TNS
     - hold at FF, WNS and TNS
   * - after the tree
     - -197.3 ps, -187.1 ns
     - -54.0 ps, -20.2 ns
   * - after repair
     - -36.6 ps, -1.79 ns
     - -24.2 ps, -2.85 ns

After the tree the branch means lay from -28.7 to +34.0 ps around the mean
of 373.1 ps at SS, and from -22.3 to +17.4 ps around 233.6 ps at FF.
repair_design buffered 32 nets (1,408 buffers, mostly the free ``scan_en``).
Bounded setup repair left 156 endpoints, the worst -36.3 ps on
``u_sched0.r3_releases[2]``. Hold repair found 2,929 endpoints; its total
fell from -20.2 to -4.7 ns in its first 800 iterations and then stayed
while it inserted buffers up to its bound (4,070 buffers, RSZ-0060), with
the worst at -29.6 ps on ``u_sched0.r1_mask[11]``. The stage ends with
139,597 cells, 17,304 um2 of cell area (52.1% of the core) and an SLVT
share of 11.1%.

The 357 hold misses left at FF all start at input ports: the return
registers ``r1_*``, the scoreboard event registers and the split RAMs'
write data, and the chain heads from ``scan_in``. The SDC times each input
from a register clock pin near the mean arrival, and repair_timing -hold
does not repair those paths. On the tree's database, a chain of BUFx2
ahead of each such pin (17.3 ps a buffer at FF, 35.9 ps at SS) cleared all
of them with 911 buffers (hold WNS at FF +0.1 ps) and cost setup 25 ps
(-61.5 ps). The routing stage now does this before its setup repair.

Layout figures of the tree's database (``make layout-figures
FIGURES_ODB=build/flow/4_1_cts.odb``): insertion delay 410.8 ps at SS and
284.2 ps at FF, flop skew 86.9 and 73.1 ps; the register-file clock pins
arrive within 46.1 ps (SS) and 33.4 ps (FF) of the flops' mean, but with up
to 101.8 ps (SS) and 62.1 ps (FF) of slew, against 60. Each of those pins
hung on its wrapper's ICGx4. A BUFx8 just outside the macro edge now drives
each pin, inserted by the routing stage before global routing; on the
tree's database it gave 38.4 ps of slew at SS at worst.

Global routing stage
--------------------

Two runs of the routing stage were lost and are not in the table: one
crashed in detailed placement with a segmentation fault
(``grt::GlobalRouter::addDirtyNet``), since incremental global routing was
started only after the repairs had added their nets, and one stopped at the
detailed router's DRT-0509 (``-bottom_routing_layer`` is deprecated). The
stage is now split in two, global routing with its repairs (``groute``,
``5_0_groute.odb``) and detailed routing (``route``).

.. list-table:: Global routing stage (log ``groute.log``)
   :header-rows: 1

   * - step
     - setup at SS, WNS and TNS
     - hold at FF, WNS and TNS
   * - after the register-file clock buffers, port hold repair and global
       routing
     - -240.2 ps, -47.4 ns
     - -33.0 ps, -1.38 ns
   * - after repair and incremental global routing
     - -73.1 ps, -9.5 ns
     - +1.9 ps, 0

The hold repair on paths from input ports measured 17.3 ps a buffer at FF
and added 968 buffers in two rounds. Global routing ends without overflow
(usage 54.6% on M2, 66.9% on M3, 41.7% over M2 to M7; 1.35 m of wire).
repair_design fixed 47 nets; setup repair, bounded, left 374 endpoints, the
worst -73.1 ps on ``u_sched0.u_reconv.u_rmask_ram0.u_read_gate.u_icg/ENA``
and -69.8 ps on ``u_sched0.r3_x_pc[18]``. Hold repair added 1,143 buffers
(its bound of 1% of the cells was not reached in this run; in the crashed
one it was) and left +1.9 ps at FF and +36.0 ps at SS. The stage ends with
141,411 cells, 17,451 um2 of cell area (52.6% of the core) and 11.7% SLVT.

The two worst paths, read on the tree's database:

- ``u_sched0.count_return`` to the read-gate enable of the mask RAM: the
  launching register is on the free registers' tree (clock at 442.8 ps at
  SS), the clock gate's clock pin at 292.8 ps, and the gate needs 75.2 ps
  of setup; 22 levels of logic and buffers take 955.7 ps.
- ``u_sched0.r3_apply`` to ``r3_x_pc[18]``: launched at 430.8 ps, captured
  behind the ``r3`` clock gate at 337.0 ps, 94 ps earlier.

Both are skew between the free registers' tree and gated branches. The
planned fixes are an earlier read-gate enable in the mask RAM wrapper (an
RTL change, with these paths as its reason) and delaying the ``r3`` branch
by buffers ahead of its gate, checked path by path rather than by branch
means.

Detailed routing, fill and GDS
------------------------------

Detailed routing took 68 minutes on 12 threads (peak 41.9 GB) and left no
violation: 35,916 after the first iteration, 19,986 after the second, 8,048
after the third, none after the seventh stubborn-tiles pass. 1.10 m of wire
and 1.67 million vias. The final stage filled the rows and, on parasitics
extracted with the platform's rules and read for each corner, timed the
routed design:

.. list-table:: After routing (log ``final.log``, flow extraction)
   :header-rows: 1

   * - corner
     - setup WNS, TNS
     - hold WNS, TNS
   * - SS
     - -105.6 ps, -47.4 ns
     - +25.1 ps, 0
   * - FF
     - +119.9 ps, 0
     - +6.5 ps, 0

The worst endpoints are again the mask RAM read-gate enable of scheduler 0
(-105.6 ps), ``u_sched0.u_reconv.r2_top`` (-104.0 ps) and split-table
state registers of scheduler 0 (-88.8 ps). Setup lost 32 ps from the
global-route estimate to extraction. No ECO stage has been run on the
routed database. The layout picture is ``layout_final.png``.

Sign-off
--------

``make signoff SIGNOFF_CORES=14 SIGNOFF_RECORD=1`` on the final database and
GDS of this pass (flow of ``6b40441``): ``signoff run`` in ``func`` and
``shift`` at every corner, and the project's own checks beside it. It took
21 minutes. The verdict::

    SIGNOFF FAIL lestes_ws (not signed off): 24 passed; failed: ir, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each failing class, in the tool's own lines, with its diagnosis and the
planned fix. Each stands in ``signoff/pending``.

``slack``::

    fail setup/func/SS: -0.10564 ns (at least 0), u_sched0.r2_drain$_DFF_P_/QN to
    u_sched0.u_reconv.u_rmask_ram0.u_read_gate.u_icg/ENA; 1616 of 28400 endpoints
    miss, by 47.11 ns in all

The flow's own extraction read -105.6 ps on the same endpoint. The worst
paths run from registers on the free registers' tree to clock-gate enables
and to registers behind gates whose branches are clocked up to 90 ps
earlier (see the global routing stage above). Hold passes at every corner
(+6.3 ps at FF). Planned: an earlier read-gate enable in the mask RAM
wrapper, delaying the early branches that capture these paths, and an ECO
stage on the routed database.

``electrical``::

    fail slew/func/SS: 92 pins over; worst _143863_/A 0.3849 ns (at most 0.32)
    fail slew/func/TT: 19 pins over; worst _169153_/C 0.3342 ns (at most 0.32)
    fail slew/func/FF: 26 pins over; worst _144151_/A1 0.3383 ns (at most 0.32)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[12],
    scan_in[6], scan_out[12], scan_out[13]

(the same slews in ``shift``). repair_design last ran on global-route
parasitics; the ECO stage will run it on extracted ones. Stitching wires
each scan port straight to its chain's end, and repair gave only some of
them a buffer; the stitching stage will put one at every scan port.

``ir``::

    fail drop/VDD: 3.996 % (at most 2), 28 mV at u_sched1.u_reconv.u_rtag_ram1.u_macro
    (4.12, 26.136)

VSS drops 1.777%. The tool feeds the grid over its 7 supply pin shapes on
M9 only, and the worst point is a register file at the west edge, far from
them. Planned: supply pins along every M9 strap (or the bumps as
``power.sources``) and a denser grid over the west macro column.

``clocks``::

    fail slew/func/TT: 84.923 ps (at most 60), u_sched1.r2_pdom[24]$_DFF_P_/CLK;
    36 of 13490 pins over

(the same in ``shift``). Port registers pass at every corner: at most
47.1 ps from the mean at SS (limit 58.8 ps), 0 of 1,184 over. The leaf nets
of the 36 pins have not yet been read for the cause; planned: a slew target
for the tree and repair of clock nets after routing.

Passed: lock, placement, size, structure, design, grid, bench, crossings,
equiv, coverage, macros, lvs (metal and vias traced to the cells' pins; the
kit has no LVS deck), parasitics, corners, gatesim, mutants, drc, power
(107.3 mW at TT on the workload, 74.0 mW of it in the macros, as their
Liberty and ``power.macro_mw`` state), rtl, constrained, exceptions, sdc,
routing and goals (die area 34,005 um2). The sign-off figures are in
``runs/signoff.csv``, written by this run's ``--record``.

The project's own checks passed: the scan shift simulation through all 14
chains of the final netlist (109 s), the four-state simulation, and the
layout figures (SLVT 12.2% of cells counted by the script, utilization
64.3% with macros, flop skew 91.3 ps at SS and 55.1 ps at FF, insertion
347.5 ps at SS and 213.3 ps at FF, register-file clock slew 38.5 ps at SS).
