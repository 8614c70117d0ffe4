Floorplan and clocking
======================

Lestes-WS is floorplanned from its data flow. Returns from decode and
scoreboard events arrive on the east edge, where dispatch also takes the
issues. Each return fans out to the eight tag RAMs and a mask RAM of its
scheduler, and the merged result goes back to the split RAMs and the split
state beside them. The macros of a scheduler therefore stand in one block at
the west end of its half, with the pins of every macro facing east towards the
logic, and the port registers stand against the east edge. Launch and AHB-Lite
come from the north edge, where the shared launch and control logic sits.
Scheduler 0 fills the north half and scheduler 1 the south half, mirrored
about the horizontal centre line, so that both see the same distances.

Outline
-------

The core is sized from the synthesized netlist, at 56% utilization (cells and
macros over the core area), 1.6 times as tall as it is wide, so that the long
side faces east. The flow computes it from every synthesis and writes it to
``build/flow/reports/floorplan.txt``, so the outline follows the netlist until
RTL freeze. At RTL freeze (commit ``1b1635a``) it was fixed by setting
``CORE_OUTLINE`` to 144.288 by 230.040 um in ``flow/config.mk``, the core of
run ``first_pass``; the floorplan it gives is the same database as before.
The figures on this page are those of the plan's estimate.

.. list-table:: Outline from the plan's estimate
   :header-rows: 1

   * - item
     - value
   * - standard-cell area
     - about 8,000 um2 with scan flops
   * - macro area
     - 8 x 280.9 + 16 x 102.1 = 3,881.5 um2
   * - core area at 56%
     - (8,000 + 3,881.5) / 0.56 = 21,217 um2
   * - core width
     - sqrt(21,217 / 1.6) = 115.2 um
   * - core height
     - 1.6 x 115.2 = 184.3 um
   * - margin to the die
     - 1.08 um on every side

The width is rounded to 0.432 um, a multiple of both the 0.054 um site and the
0.048 um M5 pitch. The height is rounded to an odd multiple of 1.08 um (four
rows), and the die margin is 1.08 um. The north core edge then lies on the
48 nm grid of the die and the south edge half a pitch off it. The macros' pin
centres lie 12 nm above that grid counted from the macro origin, as the M4
tracks do from the die origin, so an unflipped macro needs its origin on the
grid and a macro flipped in y needs it half a pitch off. Macros flush with the
north edge (unflipped) and the south edge (flipped) therefore have every pin
on an M4 track. Rounding moves the utilization by less than 0.5 points.

Macros
------

Each scheduler has twelve macros in four columns, flush with the west core
edge and with the scheduler's outer edge (north for scheduler 0, south for
scheduler 1).

.. list-table:: Macro columns, from the west edge
   :header-rows: 1

   * - column
     - macros, from the outer edge
     - macro size (um)
     - column (um)
   * - 1
     - ``u_rtag_ram0`` to ``u_rtag_ram3``
     - 6.08 x 16.8
     - 6.08 x 67.2
   * - 2
     - ``u_rtag_ram4`` to ``u_rtag_ram7``
     - 6.08 x 16.8
     - 6.08 x 67.2
   * - 3
     - ``u_rmask_ram0``, ``u_rmask_ram1``
     - 8.36 x 33.6
     - 8.36 x 67.2
   * - 4
     - ``u_split_ram0``, ``u_split_ram1``
     - 8.36 x 33.6
     - 8.36 x 67.2

Every column is 67.2 um tall (4 x 16.8 or 2 x 33.6), which leaves 25 um of
each 92.3 um half between the columns and the centre line for the return path
from the port registers to the tag channels. The LEF puts every signal pin on the west
edge, on M4, so scheduler 0's macros are placed MY and scheduler 1's R180. Both
face their pins east, and R180 is MY mirrored about the horizontal line.

A channel of 10 um, rounded up to the site grid, lies east of each column.
The minimum is 8 um. A tag column has 4 x 152 = 608 signal pins on 67.2 um,
one every 0.11 um of edge, and the compare and write logic of those RAMs sits
in its channel. After the 1.08 um keep-out on both sides, a channel keeps
7.8 um of rows (about 520 um2, of which the 62% placement density fills about
320 um2) and 208 M5 tracks. The four columns and three channels take 58.9 um of
the 115 um core width, which leaves about 56 um east of the split RAMs for the
split state, the pick, the issue queue and the port registers. The late
parity change is placed in the tag channels, where the placement target
density of 62% leaves room for it.

The flow finds the macros by master name and instance path
(``u_sched<N>...u_<kind>_ram<I>``), never by a list, and stops when a macro is
missing, doubled or matches no column.

Keep-outs
---------

Rows are cut 1.08 um (four rows) around each macro, so no cell stands within
1.08 um of a macro edge and the M1 and M2 rails stop short of it. Every row
segment, also the short ones in the channels, gets a tap cell at both ends
(the kit's end cap is its tap cell) and one every 25 um, against the kit's
30 um limit.

Pins
----

.. list-table:: Pins per edge
   :header-rows: 1

   * - edge
     - groups, in order
     - pins
     - span (um)
     - pitch (um)
   * - east, north half
     - ``iss0_*`` (72), ``ret0_*`` (165), ``sb0_*`` (18)
     - 255
     - 92.3
     - 0.336
   * - east, south half
     - ``sb1_*`` (18), ``ret1_*`` (165), ``iss1_*`` (72)
     - 255
     - 92.3
     - 0.336
   * - north, east of the macros
     - ``launch_*`` (70), ``ahb_*`` (97), clocks (2), resets (2), ``scan_*`` (29)
     - 200
     - 55.4
     - 0.24
   * - south, west
     - none
     - 0
     -
     -

East pins are on M4 and north pins on M5, 24 nm wide and 0.2 um long, each
on a track. Within a group the fields follow the port declaration and every
bus runs bit 0 first, from the north on the east edge and from the west on
the north edge. Scheduler 1's groups come in reverse order, so that each
scheduler's issue port is at its outer end, beside its split RAMs, and both
return ports lie close to the centre line. The pitch is the span over the
pins plus a gap of four pitches between groups, rounded down to whole tracks.
``build/flow/reports/pins.txt`` lists the final order.

Power grid
----------

.. list-table:: Grid layers
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch per net (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - vertical
     - 0.12
     - 5.4, and 2.16 over macros
     - straps, joined to the macros' M4 rails
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps
   * - M8, M9
     - horizontal, vertical
     - 1.6
     - 7.2
     - straps and the block's supply pins

The M7, M8 and M9 straps alternate VDD and VSS at half their pitch. The
M5 to M7 pitches double from layer to layer (5.4 and 10.8 um), so every
strap crosses the ones below it at the same places in each period. The
macro grid adds M5 straps at 2.16 um over every macro, three to four a net
across each macro, and joins the macros' M4 supply rails to them. The vias
between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9
0.114 um, since the default arrays break the cut spacing rules. The
platform gives M8 and M9 no resistance, so the flow's timing setup sets the
extraction rules' values (8.4e-3 and 8.9e-3) for them. Signals route on M2
to M7 only, and M8 and M9 carry nothing but the grid.

The M8 and M9 pitch is set by the static drop. With one strap a net every
21.6 um on both layers, the routed design of run ``third_pass`` dropped
3.996% on VDD in sign-off, at the west column of the reconvergence tag RAMs,
whose nearest VDD strap on M9 was 6 um east of their edge. With a strap a
net every 7.2 um, added after routing in run ``eco_pass``, the drop was
1.86% on VDD and 1.40% on VSS in sign-off. The grid stage now draws that
pitch itself. Its straps include every strap of the 21.6 um grid that the
shader core's grid meets at integration (offset 2.0 um), so that grid is
kept as a subset.

Clocks and constraints
----------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - uncertainty, setup and hold (ps)
   * - ``core_clk``
     - 1176 ps
     - 10000 ps
     - 35, 8
   * - ``fabric_clk``
     - 2500 ps
     - 10000 ps
     - 75, 8

``core_clk`` enters on the north edge and serves every flop and, through the
wrappers' clock gates, the 48 macro clock pins. ``fabric_clk`` enters beside
the AHB-Lite pins and serves only the control unit next to them. The two
clocks are asynchronous. Every crossing lies in ``ws_control`` and is bounded
to one core period by ``set_max_delay -ignore_clock_latency`` with its hold
check removed, as are the raw resets.

Each mode has its own SDC: ``sdc/lestes_ws.sdc`` (functional, also read by the
flow) and ``sdc/lestes_ws_shift.sdc``. Times are in ps and loads in fF. Both
derate cells and nets by 5% early and late, and the typical-only register
files by 10%. Port budgets count from the mean clock arrival at the
registers. ``scan_en`` is held at 0 in functional mode and at 1 in shift mode.
In shift the functional ports keep their functional budgets and the scan
ports get 2500 ps each way. In functional mode the scan ports are timed with
no outside delay.

Scan
----

Synthesis maps flops to DFFHQN, and the flow swaps each for the SDFH flop of
the same drive and threshold, keeping its name, with ``SE`` on ``scan_en``.
Until the chains are stitched after placement, ``SI`` shares the ``D`` net. The
flops with an asynchronous clear (DFFASRHQN), the reset synchronizers and the
first stages of the crossing synchronizers stay out of the chains.

The stitch stage keeps the flops behind each clock gate together and orders
them along bands of eight rows, west to east in one band and east to west in
the next. The gates' groups follow each other by the place of their first
flop, and the order is cut into the domain's chains. A hop between two
branches of the clock tree sees their skew and needs hold buffers, so few
hops cross between branches. Each ``SI`` takes the ``QN`` of the flop before it,
so the data inverts at every flop, the first ``SI`` takes ``scan_in[i]`` and
``scan_out[i]`` takes the last ``QN``. ``build/flow/reports/scan_chains.txt``
gives each chain's length, end flops and wire length by distance, and
``scan_order.txt`` the full order, which the shift simulation reads.

.. list-table:: Chain plan
   :header-rows: 1

   * - chains
     - clock
     - length
   * - 0 to 12
     - ``core_clk``
     - core flops / 13, balanced to one flop
   * - 13
     - ``fabric_clk``
     - all fabric flops

Running the flow
----------------

``make place`` runs synthesis and the flow's own stages through detailed
placement and scan stitching, and ``make gds`` continues to the GDS. Each stage reads the previous stage's database and writes its own
under ``build/flow``. A stage reruns only when the content of its inputs
changes (scripts, constraints, the previous database and the settings it
uses), which ``build/flow/stamps`` records, so you can edit a script or a
setting and rerun ``make place`` from the first stage it affects.

.. list-table:: Stages
   :header-rows: 1

   * - target
     - script
     - database
   * - ``synth``
     - ORFS synthesis with ``flow/config.mk``
     - ``results/asap7/lestes_ws/base/1_synth.odb``
   * - ``floorplan``
     - ``flow/scripts/floorplan.tcl``
     - ``2_1_floorplan.odb``
   * - ``macros``
     - ``flow/scripts/macros.tcl``
     - ``2_2_macros.odb``
   * - ``taps``
     - ``flow/scripts/taps.tcl``
     - ``2_3_taps.odb``
   * - ``pins``
     - ``flow/scripts/pins.tcl``
     - ``2_4_pins.odb``
   * - ``pdn``
     - ``flow/scripts/pdn.tcl``
     - ``2_5_pdn.odb``
   * - ``scan``
     - ``flow/scripts/scan.tcl``
     - ``2_6_scan.odb``
   * - ``constraints``
     - ``flow/scripts/constraints.tcl``, each mode
     - none
   * - ``global_place``
     - ``flow/scripts/place.tcl``
     - ``3_1_place.odb``
   * - ``repair``
     - ``flow/scripts/repair.tcl``
     - ``3_2_repair.odb``
   * - ``detail``
     - ``flow/scripts/detail.tcl``
     - ``3_3_detail.odb``
   * - ``place``
     - ``flow/scripts/stitch.tcl``
     - ``3_4_stitch.odb``, ``placed.odb``
   * - ``cts``
     - ``flow/scripts/cts.tcl``
     - ``4_1_cts.odb``
   * - ``groute``
     - ``flow/scripts/groute.tcl``
     - ``5_0_groute.odb``
   * - ``route``
     - ``flow/scripts/route.tcl``
     - ``5_1_route.odb``
   * - ``eco``
     - ``flow/scripts/eco.tcl``
     - ``5_2_eco.odb``
   * - ``final``
     - ``flow/scripts/final.tcl``
     - ``6_final.odb``, ``final.odb``, and DEF, netlists and SPEF under
       ``results``
   * - ``gds``
     - the flow's KLayout merge of the final DEF
     - ``final.gds``

After the tree, the stages read the functional SDC again with
``clock_tree_built`` set, so that port budgets count from the tree's mean
arrival, and leave ``scan_en`` free, so that the shift paths from each
``QN`` to the next ``SI`` get hold repair with the functional paths. Hold is
repaired to 15 ps at both corners. The placement repair puts a buffer at every port but the clocks that meets
a cell other than a buffer, and later repairs keep port buffers (buffer
removal is off).

The tree stage builds the tree without sink clustering and reports the mean
arrival of each clock gate's branch. It then puts a BUFx8 at each
register-file clock pin, splits each clock net whose pins have more than
55 ps of slew at SS on placement parasitics (or upsizes its driver), and
repairs slew and setup. It moves the clock of each clock gate whose enable
misses setup later, by buffers ahead of its clock pin, as far as the paths
that the gated clock launches allow, repairs setup again, and repairs hold.
Ahead of that hold repair, each register-file input pin that misses hold
gets a chain of buffers sized from the measured delay of one buffer, as the
routing stage does at the ports, because the register files' write clocks
arrive up to 95 ps after the registers that drive them, against a library
hold time of 50 ps.
Paths from input ports are set aside during that hold repair, since the
routing stage repairs them against the port budgets.

The ``groute`` stage repairs hold on paths from input ports by chains of
buffers, which repair_timing leaves unrepaired, then routes globally. On
global-route parasitics it splits the clock nets that miss the tree's 55 ps
slew target, as the tree stage does on placement parasitics, and then
repairs slew and capacitance (20% margin), setup (45 ps margin) and hold,
with incremental global routing. The setup margin is the loss from
global-route parasitics to the extracted routed design that runs
``third_pass``, ``eco_pass`` and ``clean_pass`` measured (33 to 42 ps).
The slew margin covers the worst data pin of ``swap_signoff``, 16% over
the limit after a repair at 10%, and the clock-net split covers its two
leaf nets that met the target on placement parasitics and missed it once
routed. The stage stops when global routing overflows. The ``route`` stage routes the whole design in detail
once, on a fixed thread count, and counts the violations that the router
leaves; they are left to the sign-off run.

The ``eco`` stage extracts the routed design by the flow's rules, reads the
parasitics for each corner and repairs setup by threshold swaps alone. The
SLVT, LVT and RVT twins of a cell have the same size, pins and metal, so no
wire changes and nothing is routed again. The stage fails if any cell moved
or changed size or any net's pins changed. The detailed router has no mode
for a few nets: given a routed database, it runs every worker of its first
pass over the whole die again, with the old wires loaded as well (on the
platform's gcd design, ten nets taken off and routed again took as long as
the first routing of all of them). That is why the ECO route of run
``eco_pass`` ran out of the machine's memory, and why every repair that
adds a cell is made before routing. The ``final`` stage fills the rows,
writes the views, and reports timing on parasitics extracted by the flow's
rules.

The flow stops with an error through global placement when a constraint
names nothing, when ``check_setup`` finds an unconstrained endpoint, a port
without a delay or an unclocked register in either mode, when a path between
the two clocks has no ``set_max_delay``, when a macro is not
fixed inside the core, off the grid, overlapping or not facing east, and when
any supply pin has no net. In shift mode, ``scan_en`` holds the SE pin of
every clock gate at 1, and OpenSTA then passes no clock edge through the gate.
The endpoints of the registers and macros behind a gate, and those whose
every startpoint is such a register, are therefore counted apart in that
mode and do not stop the flow. The sign-off command times them.
``make check-floorplan`` holds the placed database
to this page: utilization, aspect, macro orientation and columns, keep-outs,
pin sides and bit order, routing layers and the scan swap. It prints one line
a check and fails on any miss. ``make early`` runs the sign-off command's early
checks (constraints, exceptions and taps) on the placed database.

Set ``FLOW_BUILD`` to build elsewhere and ``FLOW_RTL`` to synthesize another
list of sources, for example a stand-in for a unit whose RTL is not ready.
At most ``FLOW_THREADS`` threads (8) are used.
