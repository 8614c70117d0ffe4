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
     - ``switch8``, which must pass. ``switch32_nested`` (a 32-way
       per-thread switch with two nested branches in every case, depth 7),
       ``switch32_depth`` (nesting to depth 8 on one path inside that
       switch) and ``switch32_loop`` (a divergent loop in every case,
       depth 6), each under scoreboard stalls with the other scheduler busy,
       every thread checked against the model and no cause 5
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

Review of the slot token
------------------------

The slot token rule of row 15 was reviewed against the requirements and the
specification alone. Every finding below is fixed in :doc:`spec`, sections
Out of slots, Serial fallback, Divergent branch and Deferred row write.

.. list-table:: Findings on the slot token
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - The holder split 0 arrived at its slot one cycle before split 1, which
       took the token and then arrived too. Split 1 had read the token in
       R2 before the move, so it was freed with the token, and the last
       split of the warp was held at depth 1 (cause 5).
     - serious
     - R3 brings the token up to date with the older passes in flight, as
       for the slot state. A split that arrives without a release or exits
       one or two cycles after receiving the token passes it on.
     - ``token_handoff``: split 1 returns one and two cycles after split 0,
       by arrival and by exit; the warp completes with no error
   * - 21
     - Divergent branch and Deferred row write let any branch run serially,
       which a non-holder must never do. A non-holder whose only free split
       needed a full buffer had no defined outcome.
     - moderate
     - Only the holder runs serially. A non-holder without a usable split is
       held, and a deferred row write clears ``held``.
     - ``nonholder_buffer``: the other RAM and the buffer full when a
       non-holder branches
   * - 22
     - Only the holder's path reconverges at nested pdoms. In an if/else on
       ``tid < 16`` with a loop of ``if (tid & 1) A else B; C`` on each
       side, ``C`` issues 3 times per iteration instead of 2, and 5 instead
       of 2 with ``tid & 3``. Non-holders are held while slots are free.
     - moderate
     - The cost and its relation to the requirements' one-side-at-a-time
       fallback are stated in Cost of the token. The rule is kept, because
       a reserve of slots for non-holders needs the guarantee proved again.
     - ``token_cost``: issues of ``C`` and issued thread-instructions
       against the ideal, and the same for ``switch8``
   * - 23
     - Cause 5 could be raised while a split was parked, whose release would
       have let the holder finish, and the capture's split was not defined.
     - moderate
     - Cause 5 needs every valid split held and none busy or parked, and the
       capture names the token holder. A nine-level program that must
       report it is given.
     - ``past_depth``: that program with and without a stall on the last
       single thread, after which ``ERRCAP0`` reads 0x035
   * - 24
     - Row 15 listed ``switch8`` as a known failure, though its depth is 5.
     - minor
     - ``switch8`` is a passing test.
     - ``switch8``
   * - 25
     - Only ``same_pc`` slots started in phase 1 with a side at the pdom, so
       a divergent loop could be read as depth 2. The depth at a PC used by
       the proof was not defined.
     - minor
     - Every new serial slot with a side at the pdom starts in phase 1. The
       depth at an instruction of a thread is defined on the serial run.
     - ``loop_exits``: threads leaving at three different iterations, alone
       and under a serial slot, with the open slots checked
   * - 26
     - A same-pdom branch under a serial slot in phase 1 with a split free
       could be read as opening a concurrent slot, whose merged split would
       run on past its join.
     - minor
     - Such a branch always opens a ``same_pc`` serial slot.
     - ``cascade_free``: a four-arm cascade that starts serially and frees a
       split before its second condition

Review of the tag parity ECO
----------------------------

The registered check with cause 7 first was reviewed from the
requirements, the specification, the interface and the RTL patch, by hand
and without simulation.

.. list-table:: Findings on the tag parity ECO
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - 27
     - The eight new flip-flops are on no scan chain, which the
       specification's scan rule did not allow, so scan neither loads nor
       observes the check's logic.
     - moderate
     - Listed as an exception of the scan rule with its reason (the frozen
       chains stay as they are). Stitching them into the eight shortest
       core chains in the ECO stage is open.
     - none yet; the ECO stage reports them as not on a chain
   * - 28
     - A parity error in the pass that raises cause 5 replaces it, and cause
       5 is never raised again, so the warp waits without that report.
     - minor
     - Kept, since a damaged row is the more severe fault and every later
       error of the scheduler still sets ``ERR``. The outcome is written in
       the specification's and the interface's tables.
     - ``+test=parity``: two passes report cause 7 in place of cause 5, and
       ``ERRCAP`` reads cause 7 with the damaged slot
   * - 29
     - The documents listed cause 1 to 3 beside cause 7 in one pass, which
       cannot happen, since a dropped return is not checked.
     - minor
     - The tables name cause 5 or 6 only, and the Check section says that
       every lookup that a pass uses is checked.
     - ``+test=parity``: dropped returns over a damaged row report cause 1

