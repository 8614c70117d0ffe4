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
overflow. A first attempt was interrupted in its third pass, 2 hours 7
minutes in. The second attempt (route, ECO
stage, fill and GDS by ``make gds`` in the same clone, brought to commit
``0691d01``, whose stage inputs equal those of ``6720eab``) read the same
global-route database and repeated the first attempt's counts exactly, then
ended clean. Passes, from the route log (wall time of each pass)::

    [INFO DRT-0199]   Number of violations = 70995.    (33.7 min)
    [INFO DRT-0199]   Number of violations = 16158.    (45.3 min)
    [INFO DRT-0199]   Number of violations = 14008.    (37.5 min)
    [INFO DRT-0199]   Number of violations = 525.      (24.5 min)
    [INFO DRT-0199]   Number of violations = 14.       (5.2 min)
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 26:17:32, elapsed time = 02:27:36, memory = 38900.00 (MB), peak = 46434.21 (MB)
    route: 0 violations after detailed routing
    [INFO ANT-0002] Found 0 net violations.

The stage took 154.1 minutes (``reports/times/route.txt``: 9,245 s and
47,548,628 KiB, that is 45.3 GiB of peak resident memory; the machine has
47 GiB), against 94.8 minutes in
:doc:`clean_pass`. Its first three passes leave about 1.5 times the
violations of :doc:`clean_pass` and take 1.6 times as long. The 5,429 hold
buffers of the routing stage (3,922 in chains at the ports, 1,507 by hold
repair) remain the most likely cause; it is not shown, since the
violations were not read by region (the router writes its report only at
the fifth pass and at the end, by which point fewer than 20 were left).

ECO stage, fill and GDS
-----------------------

The ECO stage extracts the routed design and swaps threshold flavours
on it, keeping every wire (10.6 minutes, 9.2 GiB)::

    slow   setup WNS    -45.2 ps  TNS    -1131.2 ps   hold WNS     19.8 ps  TNS        0.0 ps
    fast   setup WNS    233.6 ps  TNS        0.0 ps   hold WNS      1.8 ps  TNS        0.0 ps
    LVT 26.1 %, RVT 64.1 %, SLVT 9.8 %
    ... (threshold swaps)
    slow   setup WNS    -23.9 ps  TNS      -36.7 ps   hold WNS     19.8 ps  TNS        0.0 ps
    fast   setup WNS    233.6 ps  TNS        0.0 ps   hold WNS      1.8 ps  TNS        0.0 ps
    LVT 25.9 %, RVT 63.7 %, SLVT 10.4 %
    eco: 938 cells took another threshold flavour, placement unchanged

The drift from the end of global routing to extraction is 26.7 ps
(-18.5 to -45.2 ps, 191 endpoints below 0), about that of
:doc:`rebuild_pass` (26 ps) and under the 45 ps setup margin of the routing
stage's first repair. The hold miss at FF that the global-route repair
left (-3.7 ps) reads +1.8 ps on extraction. Fill took 5.3 minutes and the
GDS merge 0.4.

.. list-table:: Extracted setup at SS and hold at FF, after the ECO stage's swaps
   :header-rows: 1

   * -
     - :doc:`rebuild_pass` (RTL ``0794af4``)
     - this run (RTL ``e48b627``)
   * - WNS before the swaps
     - -68.4 ps
     - -45.2 ps
   * - WNS after the swaps
     - -37.4 ps
     - -23.9 ps
   * - TNS after the swaps
     - -0.61 ns
     - -0.04 ns
   * - hold at FF
     - +7.8 ps
     - +1.8 ps
   * - swaps
     - 1,437
     - 938

Stage times
-----------

From ``reports/times/`` of the build folder (wall time; peak resident
memory in GiB; earlier records give GNU time's KiB divided by 10^6 as GB):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - peak memory
   * - synthesis
     - 8.4
     - 0.97 GiB
   * - floorplan to scan insertion
     - 1.9
     - 1.6 GiB
   * - global placement (beside two trial runs)
     - 59.9
     - --
   * - placement repair, detailed placement, stitching
     - 4.2
     - 2.2 GiB
   * - clock tree and repair
     - 21.8
     - 4.5 GiB
   * - global routing and repair
     - 82.5
     - 7.4 GiB
   * - detailed routing (12 threads)
     - 154.1
     - 45.3 GiB
   * - ECO stage (threshold swaps)
     - 10.6
     - 9.2 GiB
   * - fill and final views
     - 5.3
     - 6.2 GiB
   * - GDS merge
     - 0.4
     - 1.2 GiB

To GDS that is about 5 hours 50 minutes (synthesis to GDS, the two
detailed-routing attempts not added), against the 4.5 hours the project
aims at for a whole ``make signoff``.
