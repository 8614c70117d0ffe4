Integration notes
=================

Lestes-WS is a hard block with one copy in each of the 96 shader cores. It
sits between dispatch, decode and the scoreboard of its core, takes warp
launches and AHB-Lite accesses from the north, and is closed flat in ASAP7 on
a die of 146.448 by 232.200 um. Its signal pins lie on the east edge (M4) and
the north edge (M5), and its supply pins are the M8 and M9 straps of its own
grid. You integrate it from the hand-off views that ``make handoff`` builds.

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
  (warp, split). A stall may name a split that has since ended. The release
  then frees it.

Dispatch
  takes issues with ``iss*_ready``. The issue payload is stable while
  ``valid`` is high. The east edge carries the issue, return and scoreboard
  groups in dispatch's bit order, as the pin order view lists them.

Launch and AHB-Lite
  come from the north edge. ``launch_ready`` is registered. AHB-Lite is a
  word-only slave on ``fabric_clk`` with wait states on every access that
  reaches the core side.

South and west
  face the register file and carry no pins.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 1176 ps (850 MHz)
     - 10000 ps (100 MHz)
     - 35 ps
     - 8 ps
   * - ``fabric_clk``
     - 2500 ps (400 MHz)
     - 10000 ps (100 MHz)
     - 75 ps
     - 8 ps

The two clocks are asynchronous to each other. Every crossing is
synchronized inside the block, so no path between them needs timing at your
level. Both clocks enter on the north edge and drive the block's own trees.
The Liberty models give the insertion delay of each tree as the minimum and
maximum clock tree path of its clock pin, so that you can balance your
clock tree against it.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous to both
clocks. Each is synchronized in its own domain and takes effect after two
edges of its clock, except that ``iss0_valid``, ``iss1_valid`` and
``launch_ready`` fall with ``core_rst_n`` at once. Either reset can be
asserted alone at any time, and the ports behave as :doc:`interface` states
in its section on resets. Inside the block each raw reset reaches its
synchronizer and the asynchronous clears within one core period (1176 ps)
of the pin, with no hold check, so you can drive it from any clock domain
as long as each reset stays low for the minimum width that
:doc:`interface` gives under Ports. A shorter ``core_rst_n`` pulse can
clear ``iss*_valid`` and ``launch_ready`` without resetting the core, and a
shorter ``fabric_rst_n`` pulse can be missed by the slave.

Port budgets
------------

Each budget is the external delay that the block's SDC allows, counted from
the mean clock arrival at the block's port registers. An input delay is the
time that your logic takes before the pin, and an output delay the time that
your logic needs after it. The minimum external delay is 0 on every port.
The block is timed with a ``BUFx2_ASAP7_75t_R`` driving each input and 10 fF
on each output.

.. list-table:: Budgets, functional mode
   :header-rows: 1

   * - ports
     - clock
     - direction
     - external delay
   * - ``iss*_valid``, ``iss*_warp``, ``iss*_split``, ``iss*_pc``, ``iss*_mask``
     - ``core_clk``
     - out
     - 470 ps
   * - ``iss*_ready``
     - ``core_clk``
     - in
     - 530 ps
   * - ``ret*``
     - ``core_clk``
     - in
     - 590 ps
   * - ``sb*``
     - ``core_clk``
     - in
     - 530 ps
   * - ``launch_valid``, ``launch_sched``, ``launch_warp``, ``launch_pc``, ``launch_mask``
     - ``core_clk``
     - in
     - 640 ps
   * - ``launch_ready``
     - ``core_clk``
     - out
     - 470 ps
   * - ``ahb_*`` inputs
     - ``fabric_clk``
     - in
     - 1250 ps
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - ``fabric_clk``
     - out
     - 1250 ps
   * - ``scan_in[12:0]``, ``scan_out[12:0]``
     - ``core_clk``
     - in, out
     - 294 ps
   * - ``scan_in[13]``, ``scan_out[13]``
     - ``fabric_clk``
     - in, out
     - 625 ps

In shift mode the scan ports get 2500 ps each way and every other port keeps
its functional budget. Chains 0 to 12 shift on ``core_clk`` and chain 13 on
``fabric_clk``. Hold ``scan_en`` low in functional mode.

Power and IR drop
-----------------

The static drop inside the block must stay within 2% of the supply on each
rail, from the M8 and M9 supply pins to the cells. In a hierarchy the drops
of the levels add, so the drop of your grid up to those pins must fit in
what the chip's budget leaves above the block's share. The block's M8 and M9
straps are 1.6 um wide, one strap a net every 7.2 um from an offset of
2.0 um. Every third strap of each net lies on the 21.6 um grid of the shader
core, so each strap of that grid over the block lands on a block strap of
its own net.

.. list-table:: Static drop of the frozen design's routed database (run ``swap_signoff``)
   :header-rows: 1

   * - rail
     - limit
     - measured
     - share of the limit
   * - VDD
     - 2%
     - 1.84% (12.8 mV)
     - 92%
   * - VSS
     - 2%
     - 1.40% (9.8 mV)
     - 70%

These are the sign-off figures of the changed RTL's routed database after
the threshold swaps, with ideal supplies at the 20 M9 pin shapes of each
rail. The parity ECO adds 109 um2 of cells and has no sign-off run yet, so
its own figures are not known. Until then, plan with these.

Estimates
---------

The register files have a typical Liberty view only. The flow reads it at
both corners and derates it by 10% early and late, so every timing figure
that includes a macro arc is an estimate, and so are the macro arcs in the
hand-off Liberty models. Macro power is an estimate as well: 1.8 mW for each
128x64 macro and 0.6 mW for each 32x46 macro, on top of their Liberty clock
power. The static drop rests on these figures.

Hand-off views
--------------

The block is handed over as the tag parity ECO. It has the frozen design's
outline, pins and macro placement, adds no port, and reports a tag parity
error through ``STATUS`` and ``ERRCAP`` as :doc:`interface` describes in its
section on the ECO.

``make handoff`` builds the views into ``build/handoff/`` from the signed-off
database of the parity ECO, ``build/parity/final.odb`` and
``build/parity/final.gds``. Set ``HANDOFF_ODB`` and ``HANDOFF_GDS`` to build
them from another database, for example the frozen design's
``build/flow/final.odb`` and ``build/flow/final.gds``, and ``HANDOFF_DIR`` to
write them elsewhere. Every OpenROAD session has its log under
``build/handoff/work/logs``.

.. list-table:: Views
   :header-rows: 1

   * - file
     - content
     - use
   * - ``lestes_ws.gds``
     - the signed-off GDS, copied
     - stream-in at the chip level
   * - ``lestes_ws.lef``
     - abstract: size, every pin with its shapes, one obstruction over the
       die on each of M1 to M9
     - placement and routing of the level above
   * - ``lestes_ws_ss.lib``, ``lestes_ws_ff.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C)
     - timing of the level above
   * - ``lestes_ws.v``, ``lestes_ws_pg.v``
     - flat netlist without and with power pins, every cell included
     - flat timing, simulation and LVS
   * - ``lestes_ws_ss.spef``, ``lestes_ws_ff.spef``
     - parasitics extracted from the routed database
     - flat timing with the netlist
   * - ``lestes_ws_func.sdc``, ``lestes_ws_shift.sdc``
     - the constraints of each mode, written by OpenSTA
     - flat timing with the netlist
   * - ``lestes_ws_pins.csv``
     - every signal pin with its direction, edge, order along the edge,
       layer and centre in um
     - pin planning and bus order of the neighbours

The east edge is listed from the north and the north edge from the west. On
the east edge the order runs ``iss0_*``, ``ret0_*``, ``sb0_*``, ``sb1_*``,
``ret1_*``, ``iss1_*``, each group in port order with bit 0 first. On the
north edge it runs ``launch_*``, ``ahb_*``, the clocks, the resets and
``scan_*``.

The timing models are written by ``write_timing_model``, one OpenSTA session
a corner, on the extracted parasitics, with propagated clocks and the
functional SDC (``sdc/lestes_ws.sdc`` and ``sdc/lestes_ws_scan.sdc``). Their
``set_driving_cell`` is dropped by the build, so that every input arc is
characterized over the model's slew table. The models include the SDC's
derates (5% on cells and nets, 10% on the register files), so you must not
derate their arcs again. ``scan_en`` is held at 0 in this mode and has no
arc. Inputs without a load in the netlist, such as ``ahb_hburst`` and
``ahb_hprot``, have no arc either.

The kit has one set of extraction rules for every corner. The SS and FF
SPEF files therefore hold the same extraction, written once under each
corner's name, and the corners differ only in their cells. The SDC files
give each port budget against a named reference register, the clock pin
nearest the mean arrival of its clock, so they read on the block's own
netlist.

Each view is checked in a session of its own after it is written, and a view
that fails is kept with the suffix ``.failed`` while the build stops.

.. list-table:: Checks
   :header-rows: 1

   * - view
     - check
   * - GDS
     - KLayout reads it, its only top cell is ``lestes_ws``, and it fits the
       abstract's size
   * - LEF
     - read back on the kit's technology LEF, with the die's size, every
       pin of the database on its own layers, VDD and VSS as power and
       ground, and an obstruction over the die on each of M1 to M9
   * - Liberty
     - read back by OpenSTA, at the cells' voltage and temperature, with
       every signal pin and an arc at every timed pin (clock tree path at
       the clocks, clock to output at the outputs, setup and hold at the
       inputs, setup alone at the resets)
   * - netlists
     - linked on the kit's LEF (and Liberty, without power pins), with the
       database's ports, instances, masters and signal nets, and every
       supply pin on its net in the netlist with power pins
   * - SPEF
     - read on the hand-off netlist for its corner with no warning, and no
       driver left without parasitics
   * - SDC
     - read on the hand-off netlist with every name found, both clocks
       present, every ``check_setup`` check clean and every crossing
       bounded. In shift mode the endpoints behind a clock gate, which
       OpenSTA leaves untimed while ``scan_en`` holds the gate open, are
       counted apart, as in the flow's own check
   * - pin order
     - no signal pin on the south or west edge, every pin on an edge and on
       its layer, each scheduler's east pins in its half, and both edges in
       the order that ``flow/scripts/pins.tcl`` places them, worked out again
       from the port list of the RTL header

A database without wires cannot be extracted, so the SPEF step stops on
one. For a test on such a database, set ``HANDOFF_PARASITICS`` to
``placement`` or ``global_routing``, and the SPEF files and the models then
hold estimated parasitics. ``global_routing`` needs a database written after
global routing, which keeps its routes.

The views have not yet been built from the parity ECO database, which does
not exist yet, nor from any routed database, so extraction has not run in
this step. ``make handoff`` has run through every view and check with
``HANDOFF_PARASITICS=placement`` on the placed database and on the clock
tree database of the changed RTL, with a small test layout in place of the
GDS, since those databases have none. On its global-routing database the
SPEF step stopped in the extracted mode, as it must, and passed its checks
with ``global_routing``. Each check has been seen to fail on a damaged
input.
