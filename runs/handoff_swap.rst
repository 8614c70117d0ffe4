handoff_swap
============

``make handoff`` from the frozen design's final database of
:doc:`swap_signoff` (``HANDOFF_ODB`` and ``HANDOFF_GDS`` pointed at its
``final.odb`` and ``final.gds``), commit ``1780c8c``, 4 threads, about 18
minutes. It is the first build of the views from a routed database; the
parity ECO, which the views are meant to come from, has no routed
database yet.

Every view was written and read back by its own check::

    gds: 2134265 instances, box (0,0;146.448,232.2), abstract 146.448 by 232.2
    lef: 712 pins, block covered on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
    east edge: 510 pins
    == check netlist: lestes_ws.v passed
    == check netlist_pg: lestes_ws_pg.v passed
    == check spef: lestes_ws_ss.spef passed
    == check spef: lestes_ws_ff.spef passed
    == check liberty: lestes_ws_ss.lib passed
    == check liberty: lestes_ws_ff.lib passed
    == check sdc: lestes_ws_func.sdc passed
    == check sdc: lestes_ws_shift.sdc passed
    handoff: every view written and checked in build/handoff from .../final.odb

.. list-table:: Views
   :header-rows: 1

   * - view
     - size
   * - ``lestes_ws.gds``
     - 218 MB
   * - ``lestes_ws.lef``
     - 118 kB
   * - ``lestes_ws.v``, ``lestes_ws_pg.v``
     - 24 MB, 32 MB
   * - ``lestes_ws_ss.spef``, ``lestes_ws_ff.spef``
     - 302 MB each (one extraction)
   * - ``lestes_ws_ss.lib``, ``lestes_ws_ff.lib``
     - 501 kB, 500 kB
   * - ``lestes_ws_func.sdc``, ``lestes_ws_shift.sdc``
     - 321 kB, 357 kB
   * - ``lestes_ws_pins.csv``
     - 34 kB

The timing models carry the frozen design's setup miss (-45.1 ps at SS),
and the views are not those of a signed-off database.
