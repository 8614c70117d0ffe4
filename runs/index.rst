Run records
===========

Each row is one run of the flow. Timing is at SS (0.63 V, 100 C) for setup
and FF for hold, with 5% OCV, the specification's uncertainty and estimated
placement parasitics. Routing figures are empty until a run reaches global
route.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold (FF)
     - overflow
     - DRC
     - cell area
   * - :doc:`trial_w32`
     - ``cd5d04c``, ``WARPS`` = 32
     - detailed placement
     - -294.2 ps
     - -106.9 ns
     - -7.3 ps
     - --
     - --
     - 22,300 um2
   * - :doc:`trial_w24`
     - working tree between ``95cd507`` and ``c81d8c1``, ``WARPS`` = 24
     - detailed placement
     - -184.1 ps
     - -72.0 ns
     - -5.9 ps
     - --
     - --
     - 15,992 um2
   * - :doc:`first_pass`
     - ``1b1635a``, ``WARPS`` = 24
     - detailed placement and scan stitching
     - -7.5 ps
     - -18.3 ps
     - -11.3 ps
     - --
     - --
     - 15,965 um2
   * - :doc:`first_pass`
     - ``1b1635a``, ``WARPS`` = 24
     - clock tree, stopped in hold repair
     - -34.6 ps
     - -1.13 ns
     - -81.5 ps (5,502 endpoints before repair)
     - --
     - --
     - --
   * - :doc:`second_pass`
     - ``1b1635a``, ``WARPS`` = 24
     - clock tree (chains by clock gate)
     - -34.6 ps
     - -1.52 ns
     - -74.8 ps before repair (2,725 endpoints)
     - --
     - --
     - --
   * - :doc:`third_pass`
     - ``1b1635a``, ``WARPS`` = 24
     - clock tree (no sink clustering)
     - -36.6 ps
     - -1.79 ns
     - -24.2 ps (-54.0 ps before repair, 2,929 endpoints)
     - --
     - --
     - 17,304 um2
   * - :doc:`third_pass`
     - ``1b1635a``, ``WARPS`` = 24
     - global routing and repair
     - -73.1 ps
     - -9.5 ns
     - +1.9 ps
     - none
     - --
     - 17,451 um2
   * - :doc:`third_pass`
     - ``1b1635a``, ``WARPS`` = 24
     - detailed routing, GDS and the whole sign-off run (FAIL: slack,
       electrical, ir, clocks)
     - -105.6 ps
     - -47.1 ns
     - +6.3 ps
     - none
     - 0 after routing; sign-off drc passes
     - 17,265 um2
   * - :doc:`eco_pass`
     - ``1b1635a``, ``WARPS`` = 24
     - ECO on the routed database, routed again, GDS, whole sign-off
     - -58.0 ps
     - -14.14 ns
     - +5.1 ps
     - none
     - 0 router violations, drc passes
     - 17,494 um2
   * - :doc:`vt_trial`
     - ``1b1635a``, ``WARPS`` = 24
     - threshold swaps on the routed database of :doc:`eco_pass` (stopped by
       an OpenSTA assertion before writing)
     - -28.4 ps (flow)
     - -0.48 ns (flow)
     - +5.1 ps
     - unchanged
     - unchanged
     - 17,494 um2
   * - :doc:`flow_pass`
     - ``1b1635a``, ``WARPS`` = 24, flow of ``0709d76``
     - global routing and repair (stage times)
     - -49.8 ps
     - -1.77 ns
     - +10.7 ps
     - none
     - --
     - 17,342 um2
   * - :doc:`rtl2_pass`
     - ``b264b0d``, ``WARPS`` = 24, flow of ``0709d76``
     - global routing and repair
     - -38.5 ps
     - -0.49 ns
     - +11.1 ps
     - none
     - --
     - 17,870 um2
   * - :doc:`clean_pass`
     - ``053c330`` (same logic as ``b264b0d``), from an empty build folder
     - ECO stage's threshold swaps, extracted (stopped on its routing check)
     - -45.1 ps
     - -1.05 ns
     - +5.4 ps
     - none
     - 0
     - 18,152 um2
   * - :doc:`swap_signoff`
     - ``053c330``, the routed ``clean_pass`` with the ECO swaps of ``29191ad``
     - sign-off (SIGNOFF FAIL: setup, data slew, clock slew, record)
     - -45.1 ps
     - -1.05 ns
     - +5.4 ps
     - none
     - 0
     - 17,966 um2
   * - :doc:`eco_route_pass`
     - ``053c330``, the swapped ``swap_signoff`` database, ECO repairs of ``cbf7e97``
     - ECO repairs; detailed route stopped for memory
     - -3.6 ps (before the route)
     - -3.6 ps
     - +5.4 ps
     - --
     - --
     - 18,171 um2
   * - :doc:`eco_repair_pass`
     - ``053c330``, the swapped ``swap_signoff`` database, ECO stages of ``df61dca``
     - ECO repairs written; route of the touched nets stopped for memory
     - -7.3 ps (before the route)
     - -25.3 ps
     - +7.0 ps
     - --
     - --
     - --
   * - :doc:`parity_trial`
     - ``053c330`` with ``eco/rtl.patch``, on the routed ``clean_pass``
     - ECO cones placed, setup repair of the new cells
     - -446.7 ps (placement estimates)
     - --
     - --
     - --
     - --
     - +850 cells, -39
   * - :doc:`handoff_swap`
     - ``053c330``, the final database of ``swap_signoff``
     - hand-off views built and checked
     - -45.1 ps
     - -1.05 ns
     - +5.4 ps
     - none
     - 0
     - 17,966 um2
   * - :doc:`parity_precedence`
     - ``46be723`` with ``eco/rtl.patch`` (cause 7 first), on the swapped ``swap_signoff`` database
     - ECO cones and new flip-flops placed, repaired
     - -17.3 ps at the changed endpoints (placement estimates)
     - -47.5 ps
     - -10.4 ps
     - --
     - --
     - +737 cells, -35
   * - :doc:`parity_flops`
     - ``1cec04a`` with ``eco/rtl.patch`` (check registered), on the routed ``clean_pass``
     - ECO cones and new flip-flops placed, repaired
     - -97.7 ps (placement estimates)
     - -0.48 ns
     - -5.4 ps
     - --
     - --
     - +730 cells, -39
   * - :doc:`rebuild_pass`
     - ``0794af4`` (the RTL of ``053c330``), from an empty build folder on a new machine
     - global routing and repair (margins 45 ps and 20%, clock-net split)
     - -42.0 ps
     - -0.66 ns
     - +14.2 ps
     - none
     - --
     - 18,131 um2
   * - :doc:`rebuild_pass`
     - ``0794af4`` (the RTL of ``053c330``)
     - detailed routing, extracted at the start of the ECO stage
     - -68.4 ps
     - -3.57 ns
     - +7.8 ps
     - none
     - 0
     - 18,131 um2
   * - :doc:`rebuild_signoff`
     - ``0794af4``, the routed ``rebuild_pass`` with the ECO swaps of ``37abf54``
     - sign-off (SIGNOFF FAIL on two stale pending rows; setup open; record)
     - -37.4 ps
     - -0.61 ns
     - +7.8 ps
     - none
     - 0
     - 17,945 um2
   * - :doc:`rebuild_signoff`
     - ``0794af4``, the swapped database with the ECO repairs, routed again from the guides
     - ECO repairs and a second detailed route, fill and GDS (not signed off)
     - -54.1 ps
     - -0.64 ns
     - +5.1 ps
     - none
     - 0
     - --
   * - :doc:`readback_trial`
     - ``ded99e2`` (flop-table reads' own lookup), from an empty build folder
     - placement repair and scan stitching
     - +0.1 ps
     - 0.0 ns
     - -13.4 ps
     - --
     - --
     - 17,159 um2
   * - :doc:`tree_rerun`
     - ``37abf54``, from an empty build folder
     - tree stage, stopped in its hold repair
     - -14.7 ps (first setup repair)
     - --
     - +4.1 ps
     - --
     - --
     - --
   * - :doc:`readback_pass`
     - ``ded99e2``, the placed :doc:`readback_trial`, flow of ``5e2998f``
     - clock tree and repair (42.1 min)
     - -53.4 ps
     - -0.08 ns
     - +2.4 ps
     - --
     - --
     - 18,132 um2
   * - :doc:`readback_pass`
     - ``ded99e2``, flow of ``5e2998f``
     - global routing and repair (97.2 min); stopped before detailed routing
     - -70.9 ps
     - -2.91 ns
     - +4.5 ps
     - none
     - --
     - 18,501 um2
   * - :doc:`capture_pass`
     - ``e48b627``, from an empty build folder, flow of ``6720eab``
     - clock tree and repair (21.8 min)
     - -2.7 ps
     - 0.00 ns
     - +5.0 ps
     - --
     - --
     - 18,038 um2
   * - :doc:`capture_pass`
     - ``e48b627``, flow of ``6720eab``
     - global routing, repair and capture skew (82.5 min)
     - -18.5 ps
     - -0.04 ns
     - -3.7 ps
     - none
     - --
     - 18,485 um2
   * - :doc:`capture_pass`
     - ``e48b627``, flow of ``6720eab``
     - detailed routing (154.1 min, second attempt; the first was stopped in its third pass), extracted at the start of the ECO stage
     - -45.2 ps
     - -1.13 ns
     - +1.8 ps
     - none
     - 0
     - 18,485 um2
   * - :doc:`capture_signoff`
     - ``e48b627``, the routed ``capture_pass`` with the ECO stage's 938 swaps, commit ``0691d01``
     - sign-off (SIGNOFF FAIL: data slew; setup open; record)
     - -23.9 ps
     - -0.04 ns
     - +1.7 ps
     - none
     - 0
     - 18,299 um2
   * - :doc:`slew_trial`
     - ``e48b627``, the tree database of :doc:`capture_pass`, with the flow changes of the commit that records it (slew margin 30%, a second slew repair, capture skew judged at the data pin)
     - global routing and repair (78.9 min)
     - -8.1 ps
     - -0.01 ns
     - -7.3 ps
     - none
     - --
     - 18,516 um2
   * - :doc:`mend_pass`
     - RTL of ``8f1ef74`` (mends of the fabric-reset crossing, drains and assertions), clean clone of ``8f1ef74``
     - global routing and repair (87.1 min), stopped at the start of detailed routing
     - -5.2 ps
     - -0.01 ns
     - +8.5 ps
     - not read
     - --
     - --
   * - :doc:`mend_rebuild`
     - RTL of ``8f1ef74``, clean clone of ``ecd4269`` on a replaced machine
     - detailed routing, stopped in its fourth pass (14,244 violations after the third)
     - -5.2 ps (global route)
     - -0.01 ns
     - +8.5 ps
     - none
     - --
     - 18,572 um2
   * - :doc:`chain_pass`
     - RTL of ``8f1ef74``, clean clone of ``696b0bf`` brought to ``64dbe14`` before the clock tree stage, on a replaced machine
     - GDS: detailed routing (125.8 min, 0 violations), the ECO stage's 692 swaps, fill
     - -10.7 ps (flow's extraction after the swaps; -44.0 ps before them, -5.2 ps at global route)
     - -0.01 ns
     - +4.1 ps
     - none
     - 0
     - 18,603 um2
   * - :doc:`chain_signoff`
     - RTL of ``8f1ef74``, the final database of :doc:`chain_pass`, commit ``64dbe14``
     - sign-off (SIGNOFF FAIL: slack, clocks, electrical; record)
     - -10.7 ps
     - -0.01 ns
     - -0.6 ps (3 port paths)
     - none
     - 0
     - 18,603 um2
   * - :doc:`untimed_place`
     - ``e48b627``, global placement without its timing-driven mode
     - clock tree and repair (32.3 min)
     - -43.5 ps
     - -2.57 ns
     - +4.0 ps
     - --
     - --
     - 18,593 um2
   * - :doc:`balance_trial`
     - ``e48b627``, the placed :doc:`capture_pass`, tree with ``-balance_levels``
     - clock tree, stopped after setup repair (the same tree as without the option)
     - -2.3 ps (setup repair)
     - --
     - --
     - --
     - --
     - --
   * - :doc:`route_memory`
     - the routed ``rebuild_pass`` database
     - two probes of the detailed router's memory on 2,070 unwired nets
     - --
     - --
     - --
     - --
     - --
     - --
   * - :doc:`hold_trial`
     - RTL of ``8f1ef74``, the tree database of :doc:`chain_pass`
     - routing stage's first steps without setup repair: hold chains and ``repair_timing -hold``
     - -184.1 ps (unrepaired)
     - --
     - +15.0 ps
     - --
     - --
     - --
   * - :doc:`lookup_pass`
     - ``d5d2c64``, working clone
     - global routing; the routing stage stopped three times with EST-0104 in the clock split
     - -3.4 ps (tree), -235.4 ps (global route, unrepaired)
     - -6.4 ps (tree)
     - +2.1 ps (tree)
     - --
     - --
     - 18,254 um2 (tree)
   * - :doc:`est_trial`
     - ``d5d2c64``, the tree database of :doc:`lookup_pass`
     - the clock split's replacement and insert, four ways
     - --
     - --
     - --
     - --
     - --
     - --
   * - :doc:`heir_pass`
     - RTL of ``6fdb10d``, working clone, from an empty build folder
     - GDS: global routing and repair twice (without and with the late setup repair), detailed routing (140.8 min, 0 violations), the ECO stage's 322 swaps, fill
     - -27.5 ps (flow's extraction after the swaps; -9.2 ps at global route, +0.1 ps after the tree)
     - -0.26 ns
     - +1.3 ps
     - none (47.32%)
     - 0
     - 18,552 um2
   * - :doc:`heir_signoff`
     - RTL of ``6fdb10d``, the final database of :doc:`heir_pass`, commit ``708fd0c``
     - sign-off (SIGNOFF FAIL: slack, clocks; record)
     - -27.5 ps
     - -0.26 ns
     - +1.3 ps
     - none
     - 0
     - 18,552 um2
   * - :doc:`parity_heir`
     - ``6fdb10d`` with ``eco/rtl.patch``, on the ECO-stage database of :doc:`heir_pass`, flow of ``08f42b4``
     - ECO cones and new flip-flops placed, whole design routed globally, repaired; twice, the second with tap buffers on the start's nets (``7c21706``)
     - changed endpoints -438.8 ps, then -347.4 ps; the start's -175.0 ps, then -415.0 ps (global-route parasitics)
     - -130.8 ns, then -69.95 ns
     - -34.8 ps, then -71.4 ps
     - none (50.52%, then 51.98%)
     - --
     - +1,164 cells, then +2,508; -32
   * - :doc:`split_trial`
     - RTL of ``6fdb10d``, a copy of the build folder of :doc:`heir_pass`, flow of ``fbc7f7a``
     - clock tree again; routing stage stopped in its second setup repair
     - +0.1 ps (tree), -175.1 ps (global route, unrepaired)
     - 0 (tree)
     - +4.1 ps (tree)
     - --
     - --
     - --
   * - :doc:`parity_apply`
     - ``6fdb10d`` with ``eco/rtl.patch`` of ``06c519b``, on a copy of the ECO-stage database of :doc:`heir_pass`
     - ECO cones (check flag without ``apply``) placed, whole design routed globally, repaired; start nets keep the frozen guides
     - changed endpoints -3.3 ps; the start's -136.4 ps (global-route parasitics)
     - -15.58 ns
     - -11.1 ps
     - none (49.33%)
     - --
     - +1,342 cells; -30
   * - :doc:`leaf_pass`
     - RTL of ``6fdb10d``, a copy of the stages of :doc:`heir_pass` up to stitching, flow of ``588b921`` (clock split of ``0eed264``)
     - GDS: tree again, routing stage (split on registers' clock pins only), detailed routing (163.5 min, 0 violations), the ECO stage's 207 swaps, fill
     - +5.9 ps (flow's extraction after the swaps; -18.7 ps before them, +33.5 ps at global route)
     - 0
     - +5.7 ps
     - none (47.32%)
     - 0
     - 18,502 um2
   * - :doc:`leaf_signoff`
     - RTL of ``6fdb10d``, the final database of :doc:`leaf_pass`, commit ``e0c6583``
     - sign-off (SIGNOFF FAIL: clocks, port skew 65.3 ps at SS; record)
     - +5.9 ps
     - 0
     - +5.7 ps
     - none
     - 0
     - 18,502 um2

Stage times and peak memory of each stage are in :doc:`flow_pass`,
:doc:`clean_pass`, :doc:`rebuild_pass` and :doc:`capture_pass`.

``runs/signoff.csv`` holds the figures of the sign-off run of
:doc:`leaf_signoff`, written by ``signoff run --record``.

Synthesis alone, ``WARPS`` = 24 at commit ``95cd507``: 120,446 cells, of
which 14,050 are buffers, and 17,713 um2 (ORFS synthesis, its own report).
At ``1b1635a``: 127,210 cells, of which 16,743 are buffers and 13,490 flops,
and 18,241 um2.
