clean_pass
==========

The whole flow from a clean clone of commit ``053c330`` (changed RTL, the
same logic as ``b264b0d``) with an empty build folder, started by
``SIGNOFF_RECORD=1 make signoff FLOW_THREADS=8``, with detailed routing on
its fixed 12 threads. Other work shared the machine during synthesis and
placement (a CI run and four smaller jobs). The ECO stage stopped on a
crash after routing; the run went on from the routed database with the
fix of commit ``1bfee8a`` (see below), so the stages from the ECO on ran at
``053c330`` plus that commit.

Synthesis and floorplan
-----------------------

::

    cells          133661
    core           144.288 x 230.040 um
    utilization    57.91 %

The frozen outline is kept. This synthesis gives 1,900 cells more than
that of :doc:`rtl2_pass` for the same logic (``393d28c`` rewrote some
statements for the four-state simulation).

Timing through the stages
-------------------------

.. list-table:: Setup at SS, hold at FF, flow parasitics (extraction for the routed design)
   :header-rows: 1

   * - after
     - WNS
     - TNS
     - hold at FF
     - SLVT
     - cells
   * - global placement
     - -148.1 ps
     - -13.86 ns
     - -9.1 ps
     - 7.0%
     - 137,679
   * - placement repair
     - +0.1 ps
     - 0.0 ns
     - -9.1 ps
     - 7.0%
     - 139,847
   * - detailed placement and stitching
     - -16.9 ps
     - -0.10 ns
     - -9.1 ps
     - 7.0%
     - 139,847
   * - tree, before repair
     - -242.7 ps
     - -137.8 ns
     - -45.6 ps
     - 6.9%
     - 142,137
   * - tree and repair
     - -0.1 ps
     - -0.0 ns
     - +12.0 ps
     - 7.9%
     - 146,083
   * - global routing, before repair
     - -235.3 ps
     - -44.59 ns
     - -42.1 ps
     - 7.8%
     - 148,799
   * - global routing and repair
     - -45.1 ps
     - -2.42 ns
     - +12.6 ps
     - 9.2%
     - 149,992
   * - detailed routing, extracted
     - -86.9 ps
     - -12.92 ns
     - +7.7 ps
     - 9.2%
     - 149,992

Hold repair in the tree stage
-----------------------------

Hold repair after the tree took most of the stage's 73 minutes. It fixed
the total from -21.6 ns to -0.45 ns in its first 580 passes, then worked on
one endpoint for about 1,800 passes, adding 1,700 buffers while the worst
slack stayed at -30.5 ps::

     580 |  0 | 1404 | 0 | +0.5% | -30.532 | -446.088 | u_sched0.u_split_table.u_split_ram1.u_macro/wdata_in[61]
    2400 |  0 | 3124 | 0 | +1.1% | -30.532 | -363.642 | u_sched0.u_split_table.u_split_ram1.u_macro/wdata_in[61]
    2410 |  0 | 3161 | 0 | +1.1% | -15.646 | -212.946 | u_sched0.u_split_table.u_split_ram1.u_macro/wdata_in[1]
   final |  0 | 3405 | 0 | +1.2% |  15.000 |    0.000 | ...

It ended with hold met at both corners (3,405 buffers, below the 3% bound).
The stalled endpoint is a write data pin of a split RAM, whose write clock
comes through its clock gate and the register-file clock buffer and so
arrives late against the flop that drives the pin. The path was not read
further in this run. A bound on the passes of this repair, or hold buffers
put at the RAM data pins directly as the routing stage does at the ports,
would save about 40 minutes; neither was tried.

Global and detailed routing
---------------------------

Global routing ended with no overflow (43.7% of the M2 to M7 resources,
M3 the fullest at 68.7%). Repair on its parasitics took setup from -235.3
to -45.1 ps, short of the 30 ps margin: setup repair stopped at its bound
(20% of 1,414 endpoints, 481 passes) on ``u_sched1.r3_x_pc[3]``, and ended on
``u_sched1.tbl_data[9]``.

Detailed routing ran once, in 89 minutes on 12 threads at a peak of 44.7 GB
of the machine's 47, and left no violation and no antenna violation::

    [INFO DRT-0199]   Number of violations = 59629.    (first pass, 22 min)
    [INFO DRT-0199]   Number of violations = 11045.    (27 min)
    [INFO DRT-0199]   Number of violations = 9193.     (23 min)
    [INFO DRT-0199]   Number of violations = 232.      (14 min)
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 16:24:50, elapsed time = 01:29:18, memory = 37596.20 (MB), peak = 44724.88 (MB)

On extracted parasitics setup reads -86.9 ps (TNS -12.92 ns, 895
endpoints), 42 ps below the global-route figure. The routing stage's
30 ps margin was set from the 33 ps that ``eco_pass`` lost in its reroute;
this run lost more, and the repair had not reached the margin anyway.

ECO stage crash
---------------

The ECO stage's first threshold swap stopped OpenROAD::

    [INFO RSZ-0094] Found 895 endpoints with setup violations.
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     5# rsz::BaseMove::replaceCell(...)

A swap reports the cell's nets to the global router through a database
callback, and the router had no routes of this database, which was read
from a file. The probe of :doc:`rtl2_pass` ran the same swaps on a
global-routing database without this stop. Commit ``1bfee8a`` routes
globally in the ECO stage before the swaps (the detailed wires are not
changed), and the run went on from the routed database.

ECO stage bounds
----------------

With global routing first, the swaps ran, at about 5 s for each endpoint
on the extracted design::

    [INFO RSZ-0099] Repairing 895 out of 895 (100.00%) violating endpoints...
           0* | ... |  -86.930 |   -74699.4 |   -12916.1 |    895 | u_sched1.u_split_table.pre_link\[0\]$_SDFF_PN0_/D
          90* | ... |  -50.592 |   -69739.1 |   -11044.2 |    895 | u_sched1.u_split_table.pre_link\[0\]$_SDFF_PN0_/D
         100* | ... |  -49.352 |   -69448.8 |    -9632.2 |    895 | u_sched1.tbl_data\[9\]$_DFFE_PP_/D

At that rate the 895 endpoints would have taken over 70 minutes. A bound
of 120 passes (``ECO_REPAIR_ITERATIONS``, commit ``2e0caa0``) did not stop
it: that run was at pass 132 and -47.1 ps when it was stopped. Repairing
only the worst 10% of the violating endpoints (``ECO_REPAIR_TNS``, commit
``5294629``) did not stop it either: the third run reported 89 endpoints
to repair and followed the same passes, at -47.8 ps after 110. Neither
setting bounds the passes of ``-sequence vt_swap`` in this OpenROAD; the
cause was not read in its source. The stage needs a bound that holds (for
example a time-out around the repair, or swaps made by the flow's own loop
over the worst paths).

ECO stage result
----------------

The third run's swaps ended after 208 passes on their own::

        final |  0 | 1929 |  0 |  0 |  0 | +0.0% |  -45.134 | -61789.0 | -1045.7 | 121 | u_sched0.tbl_data\[10\]$_DFFE_PP_/D
    slow   setup WNS    -45.1 ps  TNS    -1045.7 ps   hold WNS     33.3 ps  TNS        0.0 ps
    fast   setup WNS    217.7 ps  TNS        0.0 ps   hold WNS      5.4 ps  TNS        0.0 ps
    LVT 27.0 %, RVT 62.5 %, SLVT 10.5 %
    eco: 1929 cells took another threshold flavour; placement and wires unchanged
    FAIL eco: the design has unrouted nets

.. list-table:: ECO stage, flow extraction
   :header-rows: 1

   * -
     - WNS at SS
     - TNS
     - endpoints
     - hold at FF
     - SLVT
   * - before the swaps
     - -86.9 ps
     - -12.92 ns
     - 895
     - +7.7 ps
     - 9.2%
   * - after 1,929 swaps
     - -45.1 ps
     - -1.05 ns
     - 121
     - +5.4 ps
     - 10.5%

The stage then stopped on its own check that every net is routed. The
global route added before the swaps is the likely cause (the same check
passed at the end of detailed routing), but it was not confirmed. So
``5_2_eco.odb`` was not written.

What was not run
----------------

Fill, the GDS and the sign-off run of ``clean_pass`` were not reached: the
ECO stage stopped on its routing check. None of the sign-off's checks (timing in both modes
with its own extraction, slew, drop, DRC, LVS, equivalence) has a figure for
the changed RTL.

The synthesis outputs of this build folder (``1_synth.odb`` and
``1_2_yosys.v``) were deleted by a make started from another checkout on the
same build folder: the synthesis record holds the RTL files by absolute
path, so another checkout reads as changed inputs. They were rebuilt by the
same synthesis in a separate folder from the run's clone; the netlist is
byte-identical to another synthesis of the same RTL and settings, which had
been found byte-identical to this run's netlist before the deletion.
