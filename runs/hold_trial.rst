hold_trial
==========

Trials of the routing stage's hold chains and clock-net split on the tree
database (``4_1_cts.odb``) of :doc:`chain_pass`. The script ran the
stage's first steps with the project's scripts as they stood: port hold
chains on placement parasitics, global routing, the clock-net split, slew
repair, the endpoint hold chains and ``repair_timing -hold``. The stage's
setup repairs and capture skew were left out, so setup in the figures below
is the unrepaired one. Four threads, beside the placement of
:doc:`lookup_pass`.

Clock-pin slew
--------------

On global-route parasitics at SS the clock pin that read 61.8 ps at TT in
:doc:`chain_signoff` read 44.6 ps::

    trial: hrdata10 u_control.ahb_hrdata[10]$_SDFFE_PP0P_/CLK 44.591927
    trial: 29 clock pins over 45 ps

With the split target at 55 ps (``CLOCK_SLEW_TARGET``) the routing stage
never touched that net. The stage now splits to ``ROUTE_CLOCK_SLEW_TARGET``
= 40 ps: 67 pins were over it here, and the split added 24 buffers
(12 at 55 ps in :doc:`chain_pass`).

Slack bound of the hold chains
------------------------------

With the chains of ``64dbe14`` the first round found 200 endpoints, all
below zero, and ``repair_timing -hold`` afterwards found 1,933 below its
15 ps margin, as it found 1,863 in :doc:`chain_pass`::

    endpoint hold round 1: 200 endpoints below 15 ps (200 at FF, 69 at SS)
    fast   setup WNS    264.2 ps  TNS        0.0 ps   hold WNS     -7.6 ps
    [INFO RSZ-0046] Found 1933 endpoints with hold violations.

``find_timing_paths`` takes ``-slack_max`` in the library's time unit
(ps), and the chains passed the margin in seconds (15e-12), so they saw
only the endpoints below zero. Reading both corners, as planned, would not
have mended this. The chains now convert the bound (``slack_ui`` in
``flow/scripts/clock_fixes.tcl``).

With the bound mended, the port chains asked for 25 ps at FF found 12,753
port endpoints below it on placement parasitics, against 755 below zero.
Sign-off passed all but three port paths in :doc:`chain_signoff`, so the
port and register-file chains still take only the endpoints below zero,
now written out, and size each chain to the margin (3,023 buffers at 25 ps
here, 2,344 at 15 ps in :doc:`chain_pass`). After global routing the
unrepaired setup read -184.1 ps at SS, against -138.1 ps with chains sized
to 15 ps; the stage's setup repairs, not run here, work on that.

Chains on global-route parasitics
---------------------------------

With the bound mended, the endpoint chains found 2,027 endpoints (2,027
below 15 ps at FF, 139 at SS), and their first round had not ended after
16 minutes. A stack of the process stood in
``grt::FastRouteCore::check2DEdgesUsage``, under
``EstimateParasitics::updateParasitics`` in ``insert_buffer``: with
global-route parasitics active, each buffer routes its nets again and then
checks every edge of the grid, about a second a buffer. The stage's
``repair_timing -hold`` runs under the same incremental routing. The chains now go
in on placement parasitics, and the next global-route estimate routes the
new nets together.

Result
------

With both mends (``aab8dd6``)::

    endpoint hold round 1: 2027 endpoints below 15 ps (2027 at FF, 139 at SS)
    endpoint hold: one BUFx2_ASAP7_75t_R adds 13.9 ps of hold at FF, 27.2 ps at SS, and costs 31.0 ps of setup at SS
    endpoint hold round 1: 2259 buffers on 2002 pins, 24 endpoints short of setup room (98 s)
    endpoint hold round 2: 93 buffers on 92 pins, 24 endpoints short of setup room (173 s)
    endpoint hold round 3: 2 buffers on 2 pins, 24 endpoints short of setup room (253 s)
    [INFO RSZ-0046] Found 24 endpoints with hold violations.
    trial: repair_timing -hold 96 s

.. list-table:: Hold repair after global routing, same tree database
   :header-rows: 1

   * - 
     - :doc:`chain_pass`
     - this trial
   * - chains
     - 201 endpoints, 451 buffers, 4.8 min
     - 2,096 endpoints, 2,355 buffers, 4.2 min
   * - ``repair_timing -hold``
     - 1,863 endpoints, 1,514 buffers, to its bound
     - 24 endpoints, 1.6 min
   * - hold after
     - -9.8 ps at FF (after legalisation and routing)
     - +15.0 ps at FF, +34.2 ps at SS (before them)

The second and third rounds found 116 and 26 endpoints again at FF: the
step of one buffer is measured on one pin, and chains on long wires add
less. Not checked here: setup after the stage's repairs, legalisation and
incremental routing with these chains, which :doc:`lookup_pass` ran.
