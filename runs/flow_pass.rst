flow_pass
=========

The restructured flow on the frozen RTL (``1b1635a``), from synthesis in an
empty build folder, to measure where a rebuild spends its time. The flow is
that of commit ``0709d76``: the grid stage draws M8 and M9 at 7.2 um, the
placement repair buffers bare ports, the tree stage takes the register-file
clock-pin buffers, the clock-net splits and the read-gate skew, the routing
stage repairs with margins on global-route parasitics, and the ECO after
detailed routing swaps thresholds only. Stages ran on 8 threads while other
runs and simulations shared the machine, so the times are upper bounds.

Stage times
-----------

From ``reports/times`` (wall time and peak resident memory of each stage)
and, for synthesis and placement, which started before the stage timer was
added, from the command's own timing and the log's minute marks.

.. list-table:: Stage times of flow_pass and rtl2_pass
   :header-rows: 1

   * - stage
     - flow_pass (8 threads)
     - rtl2_pass (6 threads)
     - peak memory
   * - synthesis
     - 5.4 min
     - 6.0 min
     - 1.0 GB
   * - floorplan to scan swap
     - --
     - 1.8 min
     - 1.6 GB
   * - constraints, both modes
     - --
     - 2.1 min
     - 1.2 GB
   * - global placement (timing- and routability-driven)
     - 55 min
     - 52.7 min
     - 2.9 GB
   * - placement repair
     - 6.8 min
     - 2.4 min
     - 2.0 GB
   * - detailed placement, stitching
     - 1.5 min
     - 1.2 min
     - 2.2 GB
   * - clock tree and repair
     - 42.6 min
     - 23.5 min
     - 4.4 GB
   * - global routing and repair
     - 29.5 min
     - 37.0 min
     - 7.3 GB

Global placement is the largest stage that the flow controls. Its
timing-driven mode rebuffers every one of about 112,000 driver pins at each
of its two reweighting points (overflow 0.64 and 0.20), single-threaded,
which takes most of the hour. A trial with one reweighting point (overflow
0.30, 4 threads) took 53 minutes as well and left -43.8 ps after the
placement repair instead of -0.1 ps, so the two points were kept. Without
the timing-driven and routability-driven modes the placement takes under
2 minutes but leaves -118 ps and 17,540 failing endpoints after repair,
which is why only continuous integration places that way.

In the tree stage of this run, hold repair spent 21 of its 43 minutes on a
single path from an input port (``u_sched0.r1_warp[0]``, -41.4 ps), whose
total negative slack it moved from -7.46 to -7.40 ns. Paths from input
ports are now set aside during that repair, since the routing stage repairs
them against the port budgets.

Timing
------

.. list-table:: Timing at SS (setup) and FF (hold), flow parasitics
   :header-rows: 1

   * - after
     - WNS
     - TNS
     - hold at FF
     - SLVT
   * - global placement
     - -221.1 ps
     - -29.17 ns
     - -11.9 ps
     - 8.5%
   * - placement repair
     - -0.1 ps
     - -0.1 ps
     - -11.9 ps
     - 9.8%
   * - tree and repair
     - -28.5 ps
     - -0.86 ns
     - -19.7 ps (one port path)
     - 11.2%
   * - global routing and repair
     - -49.8 ps
     - -1.77 ns
     - +10.7 ps
     - 12.1%

Global routing ends without overflow (41.8% of the M2 to M7 resources,
1.35 m of wire). The port hold repair added 213 buffers (one BUFx2 adds
26.4 ps at FF and 40.7 ps at SS) and left one endpoint short of setup room.
Setup repair on global-route parasitics, bounded to 20% of the negative
slack and 200 iterations, stopped at -49.8 ps, short of its 30 ps margin.
The worst paths are the ``pre_parent`` and ``pre_skip`` registers fed from
``ret0_valid`` and ``ret1_valid``, the paths that the RTL change after the
freeze removes (see :doc:`rtl2_pass`).

Post-route ECO
--------------

The ECO stage was tried as a probe (a copy of ``flow/scripts/eco.tcl`` that
reads this run's global-routing database and uses placement parasitics in
place of extraction). ``repair_timing -sequence vt_swap`` ran to its end
without the OpenSTA assertion of :doc:`vt_trial`, and the stage's own
checks passed on its result::

    slow   setup WNS    -45.7 ps  TNS    -1940.7 ps   hold WNS     32.7 ps
    fast   setup WNS    176.8 ps  TNS        0.0 ps   hold WNS     -2.2 ps
    ...
    slow   setup WNS    -45.7 ps  TNS    -1848.1 ps   hold WNS     32.7 ps
    fast   setup WNS    176.8 ps  TNS        0.0 ps   hold WNS     -2.2 ps
    LVT 27.8 %, RVT 60.1 %, SLVT 12.1 %
    eco: 114 cells took another threshold flavour; placement and wires unchanged

The repair's threshold swaps are few (114 cells) next to the 2,747 of the
bulk swap in :doc:`vt_trial`, and the worst path, a port path that is SLVT
already, does not move. The stage has not yet run on an extracted routed
database.

Detailed routing
----------------

Detailed routing ran on 8 threads (``ROUTE_THREADS`` = 8 on the command
line, to leave memory for the other runs)::

    [INFO DRT-0199]   Number of violations = 56784.
    [INFO DRT-0267] cpu time = 04:04:09, elapsed time = 00:34:23, memory = 37123.54 (MB), peak = 38435.42 (MB)
    [INFO DRT-0199]   Number of violations = 10416.
    [INFO DRT-0267] cpu time = 05:06:58, elapsed time = 00:40:10, memory = 37089.98 (MB), peak = 41444.55 (MB)

Its third pass had started when this record was written. Two passes on 8
threads already took 75 minutes, against 68 minutes for the whole routing
on 12 threads in :doc:`third_pass`, so the fixed count of 12 threads stays.

What was not run
----------------

The end of detailed routing, the ECO stage on extracted parasitics, fill,
the GDS and the sign-off run were not run on this database, so the drift from global-route to extracted parasitics was not
measured again.
