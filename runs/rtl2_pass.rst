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
this session.

Global routing
--------------

The port hold repair of the routing stage added 2,251 buffers (one BUFx2
adds 17.4 ps at FF and 36.2 ps at SS): the return port registers now sit
at the ports with no logic ahead of them, so every bit of both return ports
needs hold buffers against the port budget. Global routing ended without
overflow (42.0% of the M2 to M7 resources) and started setup repair at
-149.0 ps on global-route parasitics, with hold at -20.0 ps at FF.

What was not run
----------------

Detailed routing, the ECO stage, fill, the GDS and the sign-off run of this
RTL were not reached in this session.
