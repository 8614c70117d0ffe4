rtl2_pass
=========

The changed RTL (``b264b0d``: the return registered at its port, the mask
RAM read-gate enable from flip-flops, the link registered in R1, the
forwards moved ahead of the compare, and the slot token) through the flow of
commit ``0709d76``, from synthesis in an empty build folder, on 6 threads
beside other runs. The outline is the frozen one.

Synthesis and floorplan
-----------------------

::

    cells          131761
    cell area      15211.0 um2
    macros         24
    macro area     3881.5 um2
    core           144.288 x 230.040 um
    utilization    57.52 %
    aspect         1.594

The frozen outline was sized at 56.04% from the first synthesis of the
frozen RTL (127,210 cells); the changed RTL fills 57.52% of it.

Placement and clock tree
------------------------

.. list-table:: Timing at SS (setup) and FF (hold), flow parasitics
   :header-rows: 1

   * - after
     - WNS
     - TNS
     - hold at FF
     - SLVT
   * - global placement
     - -39.3 ps
     - -0.80 ns
     - -11.8 ps
     - 6.5%
   * - placement repair
     - +0.2 ps
     - 0.0 ns
     - -11.8 ps
     - 6.5%
   * - detailed placement and stitching
     - -5.6 ps
     - -13.1 ps
     - -11.2 ps
     - 6.5%
   * - tree and repair
     - +0.2 ps
     - 0.0 ns
     - -56.0 ps
     - 7.3%

Against the frozen RTL on the same flow (:doc:`flow_pass`), global
placement starts at -39.3 ps instead of -221.1 ps, so the paths that the RTL
changes named (the port paths into ``pre_parent`` and ``pre_skip``, the mask
RAM read-gate enable, ``r2_top`` and the forward to ``r3_x_pc``) no longer
lead. The tree stage took 23.5 minutes (42.6 in ``flow_pass``) and ended
with setup met on placement parasitics.

Hold after the tree is the open class of this run. The tree left -66.6 ps
at SS and -52.0 ps at FF (TNS -20.9 and -23.7 ns) before repair, and hold
repair stopped at its bound of 3% of the cells::

    [INFO RSZ-0032] Inserted 4168 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    hold repair stopped: RSZ-0060

The stage's last report gives -82.1 ps at SS and -56.0 ps at FF, but that
report was made after ``unset_path_exceptions -hold -from [all_inputs]``,
which also takes off the SDC's own hold exceptions from the reset ports (a
probe on the tree database of :doc:`flow_pass` showed reset-pin paths at
-72.3 ps after it), so the figure is not the design's. The stage now keeps
the false path to its end instead.
The cause of the hold misses that the repair could not fix was not read in
this run.

Global routing
--------------

The port hold repair of the routing stage added 2,251 buffers (one BUFx2
adds 17.4 ps at FF and 36.2 ps at SS): the return port registers now sit
at the ports with no logic ahead of them, so every bit of both return ports
needs hold buffers against the port budget. Global routing ended without
overflow (42.0% of the M2 to M7 resources). Repair on global-route
parasitics then went as follows (the stage took 37 minutes, peak 7.3 GB)::

    slow   setup WNS   -149.0 ps  TNS   -24653.5 ps   hold WNS    -21.9 ps
    fast   setup WNS    264.0 ps  TNS        0.0 ps   hold WNS    -20.0 ps
    ...
    [INFO RSZ-0032] Inserted 747 hold buffers.
    port buffers: 2 added
    slow   setup WNS    -38.5 ps  TNS     -491.1 ps   hold WNS     35.7 ps
    fast   setup WNS    234.7 ps  TNS        0.0 ps   hold WNS     11.1 ps
    cells 146169, cell area 17869.6 um2, 53.8 % of the core
    LVT 26.8 %, RVT 64.5 %, SLVT 8.7 %

.. list-table:: After global routing and repair, both runs of this flow
   :header-rows: 1

   * - run
     - RTL
     - WNS at SS
     - TNS
     - hold at FF
     - SLVT
   * - :doc:`flow_pass`
     - frozen
     - -49.8 ps
     - -1.77 ns
     - +10.7 ps
     - 12.1%
   * - rtl2_pass
     - changed
     - -38.5 ps
     - -0.49 ns
     - +11.1 ps
     - 8.7%

The worst paths now end at the table data registers (``u_sched0.tbl_data[10]``
at -38.5 ps, ``u_sched1.tbl_data[9]`` and ``[11]``), which hold the AHB table
readback; the port paths into ``pre_parent`` and ``pre_skip`` are gone from
the list. Setup repair stopped at its bound (20% of the negative slack, 200
iterations) short of the 30 ps margin, with SLVT at 8.7% of the 35% limit,
so a wider bound or the ECO's threshold swaps have room to work.

ECO probe
---------

The ECO stage's repair (threshold swaps only) was tried as a probe on this
run's global-routing database, with placement parasitics in place of
extraction (as in :doc:`flow_pass`)::

    slow   setup WNS    -31.6 ps  TNS     -111.3 ps   hold WNS     36.4 ps
    ...
    slow   setup WNS     -4.6 ps  TNS       -4.6 ps   hold WNS     36.4 ps
    fast   setup WNS    235.9 ps  TNS        0.0 ps   hold WNS    -17.9 ps
    LVT 26.7 %, RVT 64.5 %, SLVT 8.9 %
    eco: 181 cells took another threshold flavour; placement and wires unchanged

On the changed RTL the swaps reach the worst paths, unlike on the frozen
one, where the worst were port paths that were SLVT already. Hold at FF
reads -17.9 ps here on placement parasitics against +11.1 ps on the
stage's global-route parasitics; neither is the extracted figure.

What was not run
----------------

Detailed routing, the ECO stage, fill, the GDS and the sign-off run of this
RTL were not reached in this run.
