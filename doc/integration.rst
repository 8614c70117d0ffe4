Integration notes
=================

Lestes-WS sits between dispatch, decode and the scoreboard of one shader
core, with one copy in each of the 96 cores. This page lists what the
surrounding blocks must do for it to work, and what you receive from this
repository.

Neighbours
----------

Decode
  must send exactly one return for each issue, with the issued mask echoed,
  no later than 60 cycles after the issue was taken. The 64-cycle hold-off of
  ``launch_ready`` after a core reset relies on this. For a branch whose paths
  all end in an exit, decode gives the pdom ``0x3FFFFFFF``. Decode is two
  blocks away, which is why returns have a budget of 590 ps.

Scoreboard
  must send the stall for an issued instruction no later than two cycles
  after decode sends that instruction's return, and later releases the same
  (warp, split). A stall may name a split that has since ended; the release
  then frees it.

Dispatch
  takes issues with ``iss*_ready``. The issue payload is stable while
  ``valid`` is high. The east edge carries the issue, return and scoreboard
  groups in dispatch's bit order.

Launch and AHB-Lite
  come from the north edge. ``launch_ready`` is registered. AHB-Lite is a
  word-only slave on ``fabric_clk`` with wait states on every access that
  reaches the core side.

Clocks, resets and scan
-----------------------

``core_clk`` and ``fabric_clk`` are asynchronous to each other. Either reset
can be asserted alone at any time, and the block behaves as
:doc:`interface` states. Scan shift runs both clocks at 100 MHz with
``scan_en`` high. Hold ``scan_en`` low in functional mode.

Power and IR drop
-----------------

The block's static drop is held within 2% of the supply on each rail. In a
hierarchy this budget is the block's share of the core's total, since the
drops of the levels add. Macro power is an estimate: 1.8 mW for each 128x64
macro and 0.6 mW for each 32x46 macro, on top of their Liberty clock power.

Hand-off
--------

The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are built by
``make views`` from a routed database. They are not built yet: the design
has been taken through placement only. See the README for what is closed.
