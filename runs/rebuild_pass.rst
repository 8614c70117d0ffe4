rebuild_pass
============

The frozen design rebuilt from a clean clone of commit ``0794af4`` with an
empty build folder on a new machine, by ``make gds FLOW_THREADS=8``
(detailed routing on its fixed 12 threads). The RTL and every stage up to
the tree are those of :doc:`clean_pass`. The routing stage is new: it
splits the clock nets that miss the tree's 55 ps target on global-route
parasitics, and repairs slew at a 20% margin and setup at a 45 ps margin
with a bound of 40% of the failing endpoints (was 10%, 30 ps and 20%).

Other work shared the machine until the routing stage: a CI run of the
same commit during global placement, a second tree stage (the trial below)
and two probes on the tree database. The machine had cores and memory to
spare for them, yet the tree stage took 31 minutes longer than in
:doc:`clean_pass`.

Synthesis and floorplan
-----------------------

Synthesis gave the same 133,661 cells as :doc:`clean_pass` (57.91% of
the frozen outline at the floorplan), and the global placement was the
same to the last figure (setup -148.1 ps after placement).

Timing through the stages
-------------------------

.. list-table:: Setup at SS, hold at FF, flow parasitics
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
   * - tree, before repair
     - -242.7 ps
     - -137.8 ns
     - -45.6 ps
     - 6.9%
     - 142,137
   * - tree and repair
     - -0.1 ps
     - -0.0 ns
     - -31.7 ps (inputs set aside)
     - 8.0%
     - 145,804
   * - global routing, before repair
     - -221.1 ps
     - -49.86 ns
     - -34.2 ps
     - 7.8%
     - 148,725
   * - global routing and repair
     - -42.0 ps
     - -0.66 ns
     - +14.2 ps
     - 9.6%
     - 149,574

Against :doc:`clean_pass` the routing stage ends 3.1 ps better in WNS
and 3.7 times better in TNS (-0.66 against -2.42 ns), with hold met at
FF. The 45 ps margin was not reached: setup repair stayed at -41.6 ps on
``u_sched0.tbl_data[10]`` from its 550th iteration on, the table read
path through a 52-load buffer that also limits the ECO repairs
(:doc:`eco_route_pass`)::

     554* | 0 | 442 | 24 | 2 | 21 | +0.0% | -41.588 | -59082.8 | -2464.8 | 2039 | u_sched0.tbl_data\[10\]$_DFFE_PP_/D
    1014* | 0 | 638 | 36 | 4 | 25 | +0.0% | -41.588 | -58657.5 | -1036.2 | 2039 | u_sched0.tbl_data\[10\]$_DFFE_PP_/D

Global routing ended with no overflow (43.7% of the M2 to M7 resources).
The clock-net split found the two leaf nets that failed clock-pin slew in
:doc:`swap_signoff` (``u_sched1`` R2 registers at 113.6 ps and
``u_split_table.pre_link[1]`` at 91.3 ps on global-route parasitics at
SS) and five register-file gate nets behind the tree's delay buffers (up to
141.9 ps), and added 16 buffers. ``repair_design`` then buffered 112 nets
for slew and capacitance.

Hold repair in the tree stage
-----------------------------

The tree stage took 104 minutes, of which about an hour went to hold
repair on one pin. ``-max_passes 800`` did not bound it: it followed
:doc:`clean_pass` pass for pass, and stayed at -30.5 ps on a split RAM
write data pin from pass 580 to pass 2,410::

      580 | 0 | 1404 | 0 | +0.5% | -30.532 | -446.088 | u_sched0.u_split_table.u_split_ram1.u_macro/wdata_in[61]
     2270 | 0 | 2999 | 0 | +1.0% | -30.532 | -363.642 | u_sched0.u_split_table.u_split_ram1.u_macro/wdata_in[61]

A probe on the tree database read the path at FF: the register file's write
clock passes the tree's delay buffers, a clock split, its write gate and
the macro clock buffer, and arrives 95 ps after the clock of the register
that drives the pin (``u_sched0.r3_x_mask[31]``), against the register
file's 50 ps library hold time::

    241.47 ^ u_sched0.r3_x_mask[31]$_DFF_P_/CLK
    324.71 v u_sched0.u_split_table.u_split_ram1.u_macro/wdata_in[61]
    336.69 ^ u_sched0.u_split_table.u_split_ram1.u_macro/wclk
     50.00   library hold time
    -42.15   slack (VIOLATED)

Commit ``d9ba68b`` gives every register-file input pin that misses hold a
buffer chain ahead of the tree stage's hold repair, as the routing stage
does at the ports. The same probe ran it on this tree database: one
BUFx2 adds 11.7 ps at FF and 27.6 ps at SS, 468 buffers went on 148 pins,
one pin was short of setup room, and the worst register-file pin left was
``u_sched1.u_reconv.u_rmask_ram1`` ``ren_in`` at -3.1 ps. It has not run
inside a tree stage.

Trial of a setup margin in the tree stage
-----------------------------------------

A second tree stage on a copy of the placed database, with
``CTS_SETUP_MARGIN`` at 20 ps, ended its first setup repair at -27.4 ps
(117 endpoints) where the main run at 0 ps ended at -14.7 ps (9
endpoints), both at the same iteration bound. The margin spreads the
bounded repair over more endpoints, so it was dropped, and the trial was
stopped in its hold repair to free memory for detailed routing.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis
     - 6.6 min
     - 1.0 GB
   * - floorplan, macros, taps, pins, grid, scan swap
     - 1.8 min
     - 1.6 GB
   * - constraints of both modes
     - 2.2 min
     - 1.2 GB
   * - global placement
     - 50.0 min
     - 2.9 GB
   * - placement repair, detailed placement, stitching
     - 4.2 min
     - 2.1 GB
   * - clock tree and repair
     - 104.0 min
     - 6.1 GB
   * - global routing and repair
     - 51.8 min
     - 8.6 GB
   * - detailed routing (12 threads)
     - 104.7 min
     - 44.9 GB

The run reached the end of global routing 3 hours 42 minutes after its
start, and the end of detailed routing 5 hours 27 minutes after it.

Routed design
-------------

Detailed routing left no violation (59,837 and 10,809 after its first two
passes, 0 at the end). The ECO stage's extraction by the flow's rules
read::

    slow   setup WNS    -68.4 ps  TNS    -3565.8 ps   hold WNS     37.0 ps
    fast   setup WNS    205.5 ps  TNS        0.0 ps   hold WNS      7.8 ps

against -86.9 ps, -12.92 ns and +7.7 ps in :doc:`clean_pass`. The loss
from global route to extraction fell from 42 to 26 ps. The swaps gained
42 ps on :doc:`clean_pass`'s routed design; the same gain here would still
leave about -26 ps. The run was stopped in the ECO stage,
so the swaps, fill, GDS and sign-off have not run.

Detailed routing
----------------

The router held 5.7 GB after pin access, guides and track assignment, and
its memory grew through the first pass as the workers finished, to
38.3 GB at its end, and did not fall after it::

    [INFO DRT-0267] cpu time = 00:00:02, elapsed time = 00:00:02, memory = 5740.94 (MB), peak = 5786.42 (MB)
    [INFO DRT-0199]   Number of violations = 59837.
    [INFO DRT-0267] cpu time = 04:01:14, elapsed time = 00:21:27, memory = 38333.49 (MB), peak = 40441.41 (MB)
    [INFO DRT-0199]   Number of violations = 10809.
    [INFO DRT-0267] cpu time = 05:34:26, elapsed time = 00:29:55, memory = 38978.63 (MB), peak = 43852.00 (MB)

The design's own data is loaded before the first pass, so the growth
comes from the workers' allocations. OpenROAD here links the C library's
allocator, whose per-thread arenas keep freed memory, and that is the
likely cause of the route of a few nets on a routed database running out
of memory (:doc:`eco_repair_pass`). A route with ``MALLOC_ARENA_MAX`` set
is the next test; it has not run.
