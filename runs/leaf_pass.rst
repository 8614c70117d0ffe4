leaf_pass
=========

The RTL of this tree (``6fdb10d``) with the routing stage's clock split of
``0eed264``, which chooses the nets to split by the clock pins of
registers only: ``make gds FLOW_THREADS=8`` in a clone of ``588b921`` whose
build folder is a copy of the stages of :doc:`heir_pass` up to the clock
tree (``3_4_stitch.odb`` and the stage records). The synthesis ran again
first, because the copied record held the old clone's absolute paths, and
gave the same database (the floorplan stage did not run again); the tree
stage ran again, because its record holds ``clock_fixes.tcl``. The tree
and routing stages ran beside :doc:`parity_apply` and a CI run; detailed
routing ran with nothing else heavy beside it.

Clock tree
----------

The same figures as :doc:`heir_pass`, line for line in the stage's
summary: register-file chains 1,734 buffers, hold repair 341 buffers,
setup +0.1 ps at SS and hold +4.0 ps at FF, 20.7 minutes, 4.6 GB.

Routing stage
-------------

Port chains 3,694 buffers; after global routing, setup -142.5 ps at SS
(TNS -21.4 ns) and hold -17.1 ps at FF, no overflow (47.32% of the
resources), as in :doc:`heir_pass`.

The clock split, now chosen by registers' clock pins, split 4 leaf nets
with 10 buffers (``cts_clock_split_1_net23155`` with the worst pin
``u_control.ahb_hrdata[19]`` at 48.8 ps, ``clknet_8_144__leaf_core_clk_regs``,
``clknet_8_22__leaf_core_clk_regs`` and
``clknet_4_15__leaf_u_sched1.r2_clk``), against 13 nets, 26 buffers and 2
replaced drivers in :doc:`heir_pass`; no net above a register file's clock
gate was split.

The repairs, from the stage's log:

- slew repair: 442 buffers; first setup repair: worst -23.5 ps against the
  margin (2,455 resized, 123 buffers); capture skew on 8 flops, 20
  buffers; second setup repair: worst +19.1 ps by its own reading;
- endpoint hold chains: 1,652 buffers in three rounds (1,598 endpoints
  below 15 ps at FF in the first), then ``repair_timing -hold``, one
  buffer; two port buffers;
- legalisation (max displacement 11.6 um, average 0.1 um) and the
  incremental route: setup -108.5 ps at SS (TNS -0.16 ns, worst
  ``u_sched0.u_split_table.pre_link[0]``), hold +4.7 ps at FF;
- the late setup repair (333 resized, 23 buffers, 4 endpoints left below
  its margin), the slew repair and the late hold repair (3 buffers).

.. list-table:: End of the routing stage
   :header-rows: 1

   * - 
     - :doc:`heir_pass`
     - this run
   * - setup at SS
     - -9.2 ps (TNS -48.2 ps)
     - **+33.5 ps** (TNS 0)
   * - hold at FF
     - +8.5 ps
     - **+8.9 ps**
   * - cells, area
     - 152,936, 18,552 um2
     - 152,270, 18,502 um2
   * - time, memory
     - 63.4 min, 7.9 GB
     - 83.5 min, 7.9 GB (beside :doc:`parity_apply` and CI)

The worst endpoints at the end are ``u_sched0.tbl_data[10]`` (+33.5 ps),
``u_sched1.r3_x_pc[2]`` and ``[1]`` (+43.3 and +43.6 ps).

The project's layout figures on the routing database (placement
estimates, ``make layout-figures FIGURES_ODB=...``) pass: the register
files' clock pins stand -35.0 to **+41.1 ps** against the flops' mean at
SS (+64.9 ps on the routing database of :doc:`heir_pass`, +41.2 ps on the
tree database of both), flops' insertion 391.2 / 432.6 / 501.8 ps (min /
mean / max; 514.7 ps max in :doc:`heir_pass`), skew 110.6 ps.

Detailed routing, ECO stage and GDS
-----------------------------------

- Detailed routing (12 threads): 163.5 minutes (9,812 s), peak resident
  memory 47.0 GB by the ``time`` command (the router's own peak 45.9 GB),
  with nothing heavy beside it. Violations after each pass: 61,352,
  16,825, 14,594, 684, 39, 4, 4 and **0**; 0 antenna violations. Wire
  length 1,262,341 um, 1,896,529 vias. The third and fourth passes took
  longer than in :doc:`heir_pass` (141 minutes in all there).
- ECO stage (8.1 minutes, 9.4 GB): on the flow's extraction, before the
  swaps, setup **-18.7 ps** at SS (TNS -92.1 ps, 29 endpoints, worst
  ``u_sched0.u_split_table.g_state[1].ready_r[3]``) and hold +5.7 ps at
  FF; the threshold swaps worked the worst 10% of the TNS and swapped 207
  cells, which left setup at **+5.9 ps** at SS (TNS 0; worst
  ``u_sched0.u_split_table.pre_link[2]``) and hold at +5.7 ps at FF.
- Final stage (6.3 minutes) and GDS (26 s): the same figures on the
  flow's extraction (setup +5.9 ps at SS, hold +5.7 ps at FF), 152,270
  cells, 18,502 um2.

The drift from the end of the routing stage to the extraction was 52 ps
(+33.5 to -18.7 ps), against 18 ps in :doc:`heir_pass`; the routing
stage's margin of 45 ps held it, with the swaps.

Stage times of this run (``reports/times``): synthesis 6.8 minutes, tree
20.7, routing stage 83.5 (beside other runs), detailed routing 163.5, ECO
stage 8.1, final stage and GDS 6.7; with the stages up to the tree as in
:doc:`heir_pass` (74.3 minutes from the floorplan to stitching, 8.5 for
its synthesis) the flow from an empty folder would take about 365
minutes, 6 hours 5 minutes, on this machine. The 4.5-hour target is not
met.
