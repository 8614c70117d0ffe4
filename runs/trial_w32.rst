Trial at WARPS = 32
===================

The first full-size synthesis and placement, with the scheduler RTL of
``cd5d04c`` and ``WARPS`` = 32.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 169,993 (17,311 of them buffers)
   * - flip-flops
     - 18,249
   * - standard-cell area after synthesis
     - 23,278 um2
   * - placed cells, cell area
     - 186,223, 22,300 um2
   * - setup at SS, WNS and TNS
     - -294.2 ps, -106.9 ns
   * - hold at FF
     - -7.3 ps (not repaired before the clock tree)

Diagnosis
---------

The cell count is 3.5 times the estimate of about 49,000. The flip-flop
count is what the plan's per-split and per-slot state gives, so the excess
is combinational: the next-state logic of about 3,000 split and 1,700 slot
flip-flops per scheduler and the warp-wide lookups. A generic synthesis of
one scheduler gave 27,822 cells at 8 warps, 39,065 at 16 and 76,846 at 32.

Decision
--------

``WARPS`` was set to 24, the value in the allowed range nearest the
estimate, and the scheduler's lookups and payload resets were reworked
(``c81d8c1``), which saved 5% more. See :doc:`trial_w24`.
