capture_pass
============

RTL ``e48b627`` (one-hot R4 pass selects, AND-OR drain link, late-last R3
mask select, launch entries off ``launch_valid``) built from an empty build
folder of a clean clone of commit ``6720eab``, whose routing stage delays
the clocks of capture flops that still miss setup (``skew_capture_flops``)
and repairs hold to 15 ps on global-route parasitics. 8 threads, detailed
routing on 12. The untimed placement of :doc:`untimed_place` and the tree of
:doc:`balance_trial` ran beside it on 4 threads each.

Placement and tree
------------------

Synthesis gave 137,436 cells. Placement repair ended at +0.5 ps and
detailed placement at -3.6 ps (TNS -10.7 ps, 142,397 cells, 51.4% of the
core), the same figures as the earlier placement of this RTL. The tree
stage took 21.8 minutes (42.1 in :doc:`readback_pass`): the register-file
chains put 737 buffers at their pins and hold repair worked 221 endpoints
to its 5 ps margin::

    after the tree, slow: 73 branches, sink mean 374.7 ps, branch means from -47.2 to +45.3 ps
        final |  0 |  102 |  5 |  0 |  6 | +0.0% |  -2.343 | ... | u_sched0.tbl_data\[9\]$_DFFE_PP_/D
    slow   setup WNS     -2.7 ps  TNS       -3.5 ps   hold WNS     27.7 ps
    fast   setup WNS    288.1 ps  TNS        0.0 ps   hold WNS      5.0 ps
    cells 146326, cell area 18038.0 um2, 54.3 % of the core

Global routing stage
--------------------

The stage took 82.5 minutes at 7.7 GB. Port hold chains put 3,922 buffers
at 886 endpoints, none short of setup room, and global routing had no
overflow (47% of the resources used). Setup then read -173.4 ps, and the
first setup repair, to its 45 ps margin, ended at -43.1 ps on
``u_sched0.tbl_data[9]`` (441 endpoints below 0). The capture skew moved
22 flops with 32 buffers, and the second repair ended at -13.8 ps::

    capture skew: 54 flops below 0 ps
    capture skew: one BUFx2_ASAP7_75t_L moves a capture clock 16.3 ps at SS, 10.2 ps of hold at FF
    capture skew: 22 flops skewed, 32 buffers
        final |  0 | 1834 | 46 |  6 | 40 | +0.0% | -13.761 | ... | -31.4 | 107 | u_sched0.tbl_data\[9\]$_DFFE_PP_/D

Hold repair found 1,659 endpoints below its 15 ps margin and stopped at
its buffer bound (``ROUTE_HOLD_BUFFER_PERCENT`` = 1, RSZ-0060) after 1,507
buffers. After the port buffers, legalisation and the incremental route::

    slow   setup WNS    -18.5 ps  TNS      -38.4 ps   hold WNS     21.2 ps
    fast   setup WNS    246.1 ps  TNS        0.0 ps   hold WNS     -3.7 ps  TNS       -3.7 ps
    cells 152165, cell area 18485.1 um2, 55.7 % of the core

Three endpoints miss setup, all of them flop-table readback registers
(``u_sched0.tbl_data[9]`` -18.5 ps, ``u_sched1.tbl_data[10]`` -11.4 ps,
``u_sched1.tbl_data[9]`` -7.0 ps). The one hold miss at FF is a
register-file write data pin (``u_sched0.u_reconv.u_rtag_ram2``
``wdata_in[20]``, -3.4 ps during the repair), which the repair had not
reached when its buffer bound stopped it.

.. list-table:: After global-route repair, SS setup and FF hold
   :header-rows: 1

   * -
     - :doc:`rebuild_pass` (RTL ``0794af4``)
     - :doc:`readback_pass` (RTL ``ded99e2``)
     - this run (RTL ``e48b627``)
   * - WNS
     - -42.0 ps
     - -70.9 ps
     - -18.5 ps
   * - TNS
     - -0.66 ns
     - -2.91 ns
     - -0.04 ns
   * - hold at FF
     - +14.2 ps
     - +4.5 ps
     - -3.7 ps
   * - tree stage
     - 104.0 min
     - 42.1 min
     - 21.8 min
   * - global-routing stage
     - 51.8 min
     - 97.2 min
     - 82.5 min

Detailed routing
----------------

Detailed routing started on 12 threads with setup nearly met and no
overflow, and had not ended when this record was written: it was in its
third optimization pass, 2 hours 7 minutes in, and was stopped there.
It converges more slowly than in :doc:`clean_pass`, which had the same
outline with about 2,000 fewer cells (wall time of each pass in
parentheses)::

    [INFO DRT-0199]   Number of violations = 70995.    (first pass, 32.0 min)
    [INFO DRT-0199]   Number of violations = 16158.    (44.0 min)
    [INFO DRT-0199]   Number of violations = 14008.    (38.6 min)

against 59,629, 11,045 and 9,193 after passes of 22, 27 and 23 minutes in
:doc:`clean_pass`, whose fourth pass reached 232. The peak was 46.4 GB of
the machine's 47. The most likely cause is the 5,429 hold buffers that this
run adds in the routing stage (3,922 in chains at the ports, 1,507 by
hold repair), which may crowd the pin edges. That is not shown: the
congestion map and the violations by region were not read.

Not run
-------

The rest of detailed routing, the ECO stage, fill, GDS and sign-off did
not run on this database, so the RTL of this run has no extracted or
signed-off figures.
