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
