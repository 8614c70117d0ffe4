First pass
==========

The first run from synthesis towards the GDS, on the RTL of ``1b1635a``
(``WARPS`` = 24), with the flow of the same commit through placement and
scan stitching. It is the first run with the slot state for the R2 chain
walk registered a cycle ahead and with setup repair at placement.

Placement
---------

The trial at 24 warps (:doc:`trial_w24`) missed setup by 184 ps on the R2
chain walk: the warp's slot state was selected from the flip-flops by the
returning warp and then walked by pointer doubling into the mask RAM address.
The state the pass will see is now selected one cycle earlier, from the
next-state values, so the R2 path starts at a register. The new registers'
inputs became the worst endpoints at global placement, because the returning
warp comes from the port with its 590 ps budget::

    slow   setup WNS   -221.1 ps  TNS   -29169.5 ps   hold WNS     -7.9 ps
    Repairing 231 out of 463 (50.00%) violating endpoints...
       0* | ... | -221.508 | ... | u_sched0.u_reconv.pre_skip\[1\]$_SDFF_PN0_/D

Setup repair at placement, which the trial did not run, took the worst slack
to -8.4 ps, by 2,083 threshold swaps, 416 upsizes, 75 buffers and 27 clones.

.. list-table:: Placement
   :header-rows: 1

   * - figure
     - trial at 24 warps
     - first pass
   * - synthesized cells
     - 122,028
     - 127,210 (16,743 buffers, 13,490 flops)
   * - core, utilization
     - 142.560 x 227.880 um, 56.12%
     - 144.288 x 230.040 um, 56.04%
   * - setup at SS after placement, WNS and TNS
     - -184.1 ps, -72.0 ns
     - -7.5 ps, -18.3 ps (6 endpoints)
   * - hold at SS and FF, before the tree
     - +35.2 ps, -5.9 ps
     - +8.9 ps, -11.3 ps
   * - placed cells, cell area
     - 132,455, 15,992 um2
     - 131,912, 15,965 um2
   * - LVT, RVT, SLVT
     - 30.8%, 61.5%, 7.7%
     - 28.7%, 61.3%, 9.9%

The die is 146.448 x 232.200 um (34,005 um2). ``make check-floorplan`` passes
every check, chains included, and ``signoff run --early`` on the placed
database passed lock, placement, constrained and exceptions but failed its
sdc check on the scan ports, which the stitched chains now connect and which
had no functional budget. They get one in ``sdc/lestes_ws_scan.sdc``, read
from the clock tree on; the placement stages read the functional SDC alone.

Scan chains
-----------

Stitching by placement gave 13 chains of 1,031 or 1,032 flops on
``core_clk`` and one of 76 on ``fabric_clk``, 13,480 flops in all, with 25.0 mm
of chain wire by distance.

Clock tree
----------

The first tree run stopped in the tree builder on its dummy load cell::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx3_ASAP7_75t_L.

The tree is now built without dummy loads. The tree builder put the clock
pins of the 94 wrapper clock gates that drive register files on a tree of
their own (``Clock net "core_clk" for macros has 94 sinks``) beside the
register tree (1,870 sinks, most of them clock gates of up to 452 flops).
After the tree, with the SDC read again and ``scan_en`` left free::

    slow   setup WNS   -214.9 ps  TNS   -82928.3 ps   hold WNS   -114.7 ps  TNS   -53036.3 ps
    fast   setup WNS    168.5 ps  TNS        0.0 ps   hold WNS    -81.5 ps  TNS   -55474.6 ps

Setup repair took the worst slack to -26 ps within twenty minutes and then
worked for forty more on the last picoseconds of 644 endpoints, so it was
stopped and bounded to 200 iterations. Bounded, it ended at -34.6 ps and
-1.13 ns over 101 endpoints, the worst being the registers of the slot state
registered ahead (``u_sched1.u_reconv.pre_parent``) and the enables of the
mask RAM read clock gates. Hold repair then found 5,502 violating endpoints.
After 3,400 iterations and 4,579 buffers its total had gone from -53 ns to
-19 ns, but the worst stayed at -81.5 ps, on a chain hop from a free-running
flop to the SI of the gated return register ``u_sched1.r1_warp[1]``, and the
total no longer moved, so the run was stopped without writing its database.

The chain order is the cause of most of the hold work: hops between a flop
on one branch of the tree and a flop on another see the skew between the
branches. The chains now keep each gate's flops together, and hold repair is
bounded to 1,500 iterations. The second pass (:doc:`second_pass`) runs the
stages from stitching on with these changes.
