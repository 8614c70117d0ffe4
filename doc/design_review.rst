Design review
=============

The plan was reviewed before design work by reading it against the
requirements, and a second time later. Each row gives the failing case that
was shown, its severity, the fix now in :doc:`spec`, and the bench run or
flow run that covers it. Bench runs are named by their ``+test`` value.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A serial slot counted a join or an immediate arrival on its side as
       its first arrival, so an else-if chain skipped part of a then block
       or released before the else side ran.
     - serious
     - A serial slot never takes a join or an immediate arrival in its first
       phase. A branch linked to a serial slot allocates its own slot.
     - ``serial``: else-if chains of four, six and eight arms with the other
       split RAM full, and again with one split freed mid-chain
   * - 2
     - In a four-arm else-if chain the third nested serial slot compared its
       pdom with a tag that held a mask, so two arms ran past the join
       alone.
     - serious
     - Each slot keeps ``pdom_slot``, and every compare uses that slot's
       tag.
     - ``serial``: four- and eight-arm chains checked against the model
   * - 3
     - Two divergent returns of one warp one cycle apart both took split 5,
       and two exits one cycle apart read ``live`` stale.
     - serious
     - R3 applies the older pass in R4 to the free-split search and to
       ``live``.
     - ``backtoback``, and the RTL assertion that no split is allocated
       twice
   * - 4
     - Full-rate uniform returns kept split RAM 0's write port busy, so a
       launch waited for ever and blocked the shared port.
     - serious
     - A launch writes split 0 or split 4, whichever write port is idle.
     - ``launch``: launches under full-rate uniform returns, with the
       launch-to-first-issue latency checked in every run
   * - 5
     - Slot overflow in a four-level nest dropped half the threads of a
       leaf.
     - serious
     - The other side links to the same concurrent slot, or the branch is
       held and issued again when a slot or split frees.
     - ``overflow``: four- and nine-level nests and nine nested ifs, every
       thread checked against the model
   * - 6
     - A drain released into a reused split row, and a launch could
       overtake the drain.
     - serious
     - An inconsistent exit is an input error (cause 6) that keeps the
       exiting split for the drain. A pass that empties ``live`` closes
       every slot of the warp.
     - ``exits``: exits in nested divergence; ``errors``: an
       inconsistent-pdom run that checks cause 6 and the recovery
   * - 7
     - Launches in the first cycles of a core reset were accepted and lost,
       and a return from before the reset overwrote a new split.
     - serious
     - ``iss*_valid`` and ``launch_ready`` are cleared asynchronously,
       stale returns are dropped, and ``launch_ready`` stays low for 64
       cycles after the reset.
     - ``core_reset``
   * - 8
     - Macro clock power was left out of the IR-drop budget (137 mW for
       free-running macros against 24 mW).
     - serious
     - The wrappers gate each macro clock with its enable, and the grid over
       the macro columns is sized for about 90 mW.
     - sign-off ``power`` and ``ir`` on the routed design, run
       ``third_pass``: 107.3 mW on the workload at TT, of which 74.0 mW in
       the macros; static drop 3.996% on VDD (28 mV, at
       ``u_sched1.u_reconv.u_rtag_ram1``, west edge) and 1.777% on VSS,
       with the grid fed over its 7 supply pin shapes on M9. VDD misses the
       2% limit and stands in ``signoff/pending``.
   * - 9
     - Macros hung on a leaf buffer broke the 227 ps clock slew limit and
       missed hold at FF.
     - serious
     - The wrappers' clock gates drive the macro clock pins and are sinks of
       the register tree, and hold buffers are budgeted on macro inputs.
     - run ``third_pass``. After the tree the clock gates drove the 48
       macro clock pins with up to 101.8 ps of slew at SS (62.1 ps at FF);
       a BUFx8 at each pin, added before routing, gives 38.5 ps at SS and
       21.7 ps at FF on the routed design (``make layout-figures``), with
       the pins' arrival within 44.3 ps (SS) and 29.0 ps (FF) of the flops'
       mean. Hold at FF: the misses on macro write data, with the other
       paths from input ports, were repaired by buffer chains; hold at FF
       is +6.3 ps in sign-off on the routed design.
   * - 10
     - A table read took the idle read port of a row written in that cycle
       and read X.
     - minor
     - A table read never takes a row written in that cycle.
     - ``readback``: table reads under full traffic against the model
   * - 11
     - The same-PC serial form's mask used bits declared spare for parity.
     - minor
     - Tag payload [31:0], spare [45:32], parity in bit 32.
     - the late change's run with injected tag bit errors
   * - 12
     - A warp group idle during reset kept its clock gate closed and its
       state.
     - minor
     - The reset opens every clock gate.
     - ``core_reset``: reset in mid-traffic, then a launch to every warp
   * - 13
     - Launches, returns and events to warps at or above ``WARPS`` had no
       outcome.
     - minor
     - They are dropped, and launches and returns are reported.
     - ``errors``: causes 2 and 4 with warp numbers at or above
       ``WARPS``, events to such warps dropped
   * - 14
     - The late parity check would flag forwarded and never-written rows.
     - minor
     - The check is qualified by the forwarding selects and slot ``valid``.
     - the late change's workload run

Second review
-------------

.. list-table:: Cases from the second review
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - An eight-way switch gives eight paths that each need a slot for an
       inner branch when none is left, so every split is held and a legal
       warp stops (cause 5).
     - serious
     - Only the holder of the warp's slot token opens slots, and the token
       passes to a split under the slot where its holder ends. The holder
       is never held while the nesting depth is at most eight, so every
       such warp completes (:doc:`spec`, section Out of slots).
     - ``switch8``, run on its own and listed as a known failure
   * - 16
     - A divergent loop under a serial slot took a new slot on every
       iteration and ran out of slots.
     - serious
     - A side already at the pdom counts as the first arrival of a new
       ``same_pc`` slot, and a serial slot in its second phase accepts
       further immediate arrivals.
     - ``serial``: a loop with per-thread trip counts under a serial slot
   * - 17
     - A stalled split that merged or diverged lost its stall, so threads
       issued before their operands were ready.
     - serious
     - Splits that end while stalled are parked until released, and merged
       or new splits inherit the stall.
     - ``stalls``: stalled splits that merge and that diverge, and a stall
       and a release in one cycle
   * - 18
     - A warp ran serially while three splits of its own RAM were free.
     - serious
     - The new split may come from the own RAM through a one-entry deferred
       row write.
     - ``overflow``: a warp whose split RAM 1 is full uses splits 1 to 3,
       checked by table readback
   * - 19
     - A fabric reset in mid-crossing could hand the core cleared or
       partial address and data.
     - serious
     - Reset assertion is synchronized too, and the crossing's address and
       data flip-flops have no reset.
     - ``fabric_reset``: reset in the middle of a ``CTRL`` write
