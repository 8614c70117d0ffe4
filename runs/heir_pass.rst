heir_pass
=========

The RTL of this tree (the token mend of ``6fdb10d`` on top of the cause 6
parent test, the holder assertion's scope and the slot-state read's lookup
select) from an empty build folder, ``make place``, ``make cts`` and then
``make gds`` with ``FLOW_THREADS=8``, in a working clone. The stages up to
the tree ran with the flow of ``f3aef0d``, whose inputs to those stages
equal this tree's; the routing stage ran with ``084dde2`` (the clock split
at 40 ps with its changes on placement parasitics). The placement ran
beside the tree stage and routing stage of :doc:`lookup_pass`, the trials
:doc:`hold_trial` and :doc:`est_trial` and CI; the tree stage beside the
routing stage of :doc:`lookup_pass`. A first routing-stage attempt with the
split at 55 ps was stopped after global routing, when :doc:`est_trial` had
found the cause of the split's stop.

Up to the clock tree
--------------------

Global placement ran two routability rounds (final weighted congestion
0.9684) and took 65.3 minutes.

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS
     - hold at FF
     - cells
   * - floorplan (synthesized netlist)
     - --
     - --
     - 137,277
   * - global placement
     - -35.5 ps (TNS -0.93 ns)
     - -8.6 ps
     - 139,035
   * - placement repair
     - +1.0 ps
     - -5.4 ps
     - 141,199
   * - after the tree (register-file chains: 440 pins, 1,734 buffers)
     - +0.1 ps (TNS 0)
     - +4.0 ps
     - 146,175 (18,017 um2, 54.3%)

Routing stage
-------------

Port chains: 3,694 buffers (endpoints below zero at FF, sized to 25 ps).
After global routing, setup -142.5 ps at SS (TNS -21.4 ns; -151.5 ps and
-28.4 ns in :doc:`chain_pass`), hold -17.1 ps at FF. The clock split at
40 ps replaced two drivers and split 13 nets (26 buffers), none left on
the port budgets' reference path.

The stage's repairs, in order, from its log (``084dde2``):

- slew repair: 442 buffers; first setup repair to the 45 ps margin: worst
  -23.2 ps (``u_sched0.tbl_data[10]``); capture skew on 6 flops, 16
  buffers; second setup repair: worst **+16.5 ps** against the margin
  (the repair's own reading, TNS 0);
- endpoint hold chains (``aab8dd6``), then ``repair_timing -hold``::

    endpoint hold round 1: 1905 endpoints below 15 ps (1905 at FF, 55 at SS)
    endpoint hold: one BUFx2_ASAP7_75t_R adds 14.0 ps of hold at FF, 26.7 ps at SS, and costs 30.5 ps of setup at SS
    endpoint hold round 1: 2211 buffers on 1904 pins, 0 endpoints short of setup room (117 s)
    endpoint hold round 2: 87 buffers on 83 pins, 0 endpoints short of setup room (179 s)
    endpoint hold round 3: 2 buffers on 2 pins, 0 endpoints short of setup room (252 s)
    [INFO RSZ-0033] No hold violations found.

- port buffers, legalisation (max displacement 12.2 um, average 0.1 um)
  and the incremental route: setup **-45.0 ps** at SS (TNS -0.75 ns), hold
  -0.1 ps at FF;
- slew repair and late hold repair: the end of the stage.

End of the stage: **setup -26.8 ps at SS (TNS -0.68 ns), hold +8.5 ps at
FF**, 152,899 cells, 18,548 um2, 55.9% of the core, SLVT 10.2%, no
overflow (47.32% of the resources used), 64.3 minutes and 8.0 GB. The
three worst endpoints were ``u_sched1.r3_x_mask[16]``, ``[25]`` and
``[11]`` (-26.8 to -24.8 ps), each driven by a NOR2 with no chain.

Reading: the hold chains and ``repair_timing -hold`` together took 4.2
minutes, against most of the stage's 87.2 in :doc:`chain_pass`, and left
no hold miss. Setup lost 61 ps after them, on paths without a chain,
which points to the legalisation of about 6,000 chain and port buffers
among critical cells and to the incremental route of their nets. The stage
has no setup repair after that point, so ``70d08a4`` adds one before the
last slew and hold repairs. The stage was then run again from the same
tree database with ``70d08a4``; the first attempt's database was not taken
to detailed routing.

Second attempt (``70d08a4``)
----------------------------

Every step up to the chains repeated the first attempt's figures. The new
setup repair after the chains, on global-route parasitics, took the worst
endpoint from -45.0 ps to +12.6 ps by its own reading (681 resized, 39
buffers); the slew repair added 49 buffers and the late hold repair 12, on
15 endpoints. After the last legalisation and incremental route:

.. list-table:: End of the routing stage
   :header-rows: 1

   * - 
     - :doc:`chain_pass`
     - first attempt
     - second attempt
   * - setup at SS
     - -5.2 ps (TNS -7.4 ps)
     - -26.8 ps (TNS -0.68 ns)
     - **-9.2 ps (TNS -48.2 ps)**
   * - hold at FF
     - +9.1 ps
     - +8.5 ps
     - **+8.5 ps**
   * - cells, area
     - 152,903, 18,603 um2
     - 152,899, 18,548 um2
     - 152,936, 18,552 um2
   * - time, memory
     - 87.2 min, 8.3 GB
     - 64.3 min, 8.0 GB
     - 63.4 min, 7.9 GB

No overflow (47.32%). The worst endpoints are ``u_sched1.r3_x_mask[2]``,
``[16]`` and ``[1]`` (-9.2 to -7.9 ps). The legalisation and incremental
route after the late repair still cost 21.8 ps against that repair's own
reading.

Detailed routing, ECO stage and GDS
-----------------------------------

The routing database (``5_0_groute.odb``) was kept in the build folder
and taken on by ``make gds FLOW_THREADS=8`` in the working clone that had
built it, brought to ``60413a3`` (whose flow equals ``70d08a4``). A
second clone at another path, linked to the same build folder, had first
been started: the synthesis record holds the RTL files' paths, so make
saw changed inputs and removed the synthesis results before it was
stopped. The synthesis was run again in the first clone; its database came
out byte for byte the same (the hash in the floorplan stage's record), so
no later stage ran again.

- Detailed routing (12 threads): 141 minutes (8,448 s), peak resident
  memory 46.9 GB by the ``time`` command (the router's own peak 45.8 GB).
  Violations after each pass: 75,614, 17,487, 14,294, 579, 25, 3, 3 and
  **0**. Wire length 1,267,861 um, 1,907,528 vias.
- ECO stage (6.9 minutes): on the flow's extraction, before the swaps,
  setup **-27.5 ps** at SS (TNS -0.33 ns, 47 endpoints) and hold +1.3 ps
  at FF; the threshold swaps worked the worst 10% of the TNS (4 of 47
  endpoints) and swapped 322 cells, which left the worst endpoint at
  -27.5 ps and TNS at -0.26 ns on 23 endpoints. The worst endpoints are
  all R3 mask registers of scheduler 1: ``u_sched1.r3_x_mask[4]``
  (-27.5 ps), ``[1]`` (-27.3), ``[2]`` (-24.1), ``[3]`` (-22.1) and
  ``[25]`` (-19.1).
- Final stage (5.5 minutes) and GDS (22 s): the same figures on the
  flow's extraction (setup -27.5 ps, TNS -0.26 ns, hold +1.3 ps at FF).

The drift from the end of global routing to the extraction was 18 ps
(-9.2 to -27.5 ps), against 39 ps in :doc:`chain_pass`. The threshold
swaps do not reach the worst path. A probe in a scratch folder (not part
of the flow) read the clock pins at TT on the flow's extraction of the
final database with OpenSTA: the worst is 49.1 ps
(``u_control.ahb_hrdata[19]``), against 60 allowed. The same probe on
the final database of :doc:`chain_pass` read 61.8 ps on
``u_control.ahb_hrdata[10]``, the figure that sign-off had read there.

The stage times of this run from an empty folder (``reports/times``, the
second synthesis counted in place of the first): 318 minutes, 5 hours 18
minutes, of which 141 are detailed routing. The rebuild target of 4.5
hours is not met.

On the tree database the worst path into the readback register
``u_sched1.tbl_data[9]`` starts at ``count_return``, the R1 return flag
that now selects the slot lookup (fanout 47), and runs about 1.1 ns
through the slot multiplexers and the pdom-slot chain (+6.9 ps on
placement parasitics, ``report_checks`` in a script of its own). The
readback registers were the worst endpoints of the first setup repair
here too (-23.2 ps), and none of the last.

