split_trial
===========

The clock split of commit ``fbc7f7a``, which chose the nets to split by the
clock pins of registers only, in both the tree stage and the routing
stage: a copy of the build folder of :doc:`heir_pass` (this tree's RTL) in
a clone at ``fbc7f7a``, ``make groute FLOW_THREADS=8``, beside CI. The
synthesis ran again first (its record's paths changed with ``b02a2d2``)
and gave the same database; the tree stage ran again since its record
holds ``clock_fixes.tcl``.

Tree stage
----------

The split now took one net of the 3 that :doc:`heir_pass`'s tree stage had
split: it left ``delaynet_9_core_clk`` and ``delaynet_25_core_clk`` (12
register-file gates each, 103.7 and 81.0 ps at a gate's clock pin at SS)
as they were. The stage ended at setup +0.1 ps at SS and hold +4.1 ps at
FF (+0.1 and +4.0 ps in :doc:`heir_pass`), 18.6 minutes.

The project's layout figures (``make layout-figures FIGURES_ODB=...``,
placement estimates) on the two tree databases:

.. list-table:: After the tree, SS
   :header-rows: 1

   * - 
     - :doc:`heir_pass`
     - this run
   * - register files' clock pins against the flops' mean
     - -34.9 to +41.2 ps
     - -34.6 to **+66.0 ps**
   * - flops' insertion delay, min / mean / max
     - 391.2 / 432.5 / 478.1 ps
     - 391.2 / 432.3 / 478.1 ps

and on the routing database of :doc:`heir_pass` (its routing stage's
split on gates' pins): -34.1 to +64.9 ps, flops 391.2 / 436.5 / 514.7 ps.

Routing stage
-------------

The routing stage split 3 leaf nets (6 buffers) and resized one driver,
against 13 nets and 2 drivers in :doc:`heir_pass`. After its global
route setup read -175.1 ps at SS and hold -15.5 ps at FF (-142.5 and -17.1
ps in :doc:`heir_pass`). The stage was stopped in its second setup repair
(369 endpoints, 310 iterations, 55 minutes in), once the tree's figures
above showed that the tree stage must keep its splits of gate nets; its
end figures were not reached.

Reading
-------

At the tree stage the split of a gate net with a slew of 80 to 104 ps
makes the register files' clocks earlier, not later: the faster edge at
the gates' clock pins saves more than the buffer costs. In the routing
stage, at the 40 ps target, the splits of gate nets with 44 to 62 ps
added a buffer level and made them later. Commit ``0eed264`` therefore
keeps the tree stage's split as in :doc:`heir_pass` and leaves the gates'
pins out in the routing stage only. That combination has not been run.
