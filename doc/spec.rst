Lestes-WS specification
=======================

Lestes-WS is the warp scheduler of one shader core. It contains two issue
schedulers, each with ``WARPS`` warps of 32 threads. Divergence is tracked
with a split table and a reconvergence table instead of a stack. Every open
path of a warp (a split) is eligible to issue, so one path hides the latency
of another. The block is implemented flat in ASAP7 at 850 MHz with 24
two-port macros. The ports and registers are given in :doc:`interface`,
which you need next to this page to verify the design.

``WARPS`` is a parameter of the top, 24 to 32. It is set once from the first
synthesis (see `Sizes and margins`_). Every warp has eight splits and eight
reconvergence slots, whatever ``WARPS`` is.

Model of execution
------------------

Decode sends back one return for every issued instruction. A return names
the warp and split that issued, echoes the issued mask, and gives the next
PC. For a branch it also gives the taken mask, the target and the
post-dominator PC (pdom). For the SIMT execution model behind this block see
*NVIDIA Tesla: A Unified Graphics and Computing Architecture*, section
"SIMT multithreaded instruction unit".

.. list-table:: Return kinds
   :header-rows: 1

   * - ``kind``
     - meaning
   * - 0
     - plain instruction: the threads continue at ``next_pc``
   * - 1
     - branch: threads in ``taken`` continue at ``target``, the others at
       ``next_pc``, and both sides meet again at ``pdom``
   * - 2
     - exit: the issued threads end
   * - 3
     - reserved: the return is dropped and reported (cause 3)

A branch is uniform when ``taken`` equals the issued mask or is empty. It
then behaves as a plain return at ``target`` or ``next_pc``. ``taken`` bits
outside the issued mask are ignored. Decode gives the reserved pdom value
``0x3FFFFFFF`` (all ones) to a branch whose paths all end in an exit, so
that nested regions that all end in exits share one pdom.

Warps, splits and slots
-----------------------

A warp is free when its ``live`` mask is empty and none of its splits is
valid or parked. A launch gives a free warp its ``live`` mask and one split.

A split is one path of a warp: a PC and an active mask, kept in the split
RAMs, and these flip-flops.

.. list-table:: Split state
   :header-rows: 1

   * - bit
     - meaning
   * - ``valid``
     - the split holds a path
   * - ``busy``
     - issued, its return not yet applied
   * - ``stalled``
     - set by a scoreboard stall, cleared by a release
   * - ``held``
     - waiting for a slot, a split or the deferred row buffer, see `Out of
       slots`_
   * - ``link``, ``link_valid``
     - the slot the split reconverges at
   * - ``parked``
     - the split ended while stalled; its number is not reused until the
       scoreboard releases it
   * - ``inherit``
     - the split carries threads whose stall may still be open; see
       `Scoreboard events`_

A split is eligible when it is valid and not busy, stalled or held, and, if
``inherit`` is set, no split of its warp is stalled or parked. A split is
free when it is neither valid nor parked.

A slot records one open divergence of a warp. Its tag row holds the
post-dominator and its mask row holds the pending and reconvergence masks.
The pending mask lists the threads that have not yet reached the pdom; the
reconvergence mask lists all threads that will merge there.

.. list-table:: Slot state
   :header-rows: 1

   * - bit
     - meaning
   * - ``valid``
     - the slot is open
   * - ``serial``
     - the divergence runs one side at a time
   * - ``same_pc``
     - a serial slot whose pdom equals its parent's (tag row holds a mask)
   * - ``phase``
     - serial only: 0 while the first side runs, 1 while the second runs
   * - ``drain``
     - marked for re-evaluation after an inconsistent exit
   * - ``parent``, ``parent_valid``
     - the slot that the merged split links to when this one releases
   * - ``pdom_slot``
     - the slot whose tag row holds this slot's pdom: itself, or for a
       ``same_pc`` slot its parent's ``pdom_slot``

Each warp also has this state.

.. list-table:: Warp state
   :header-rows: 1

   * - state
     - meaning
   * - ``live``
     - the threads that have not exited
   * - split pointer
     - the split round-robin pointer of `Issue`_
   * - ``token_valid``, ``token``
     - the split that may open slots, see `Out of slots`_

Memories
--------

Each scheduler has twelve macros, 24 in all. Every macro has one read port
and one write port on ``core_clk``, a read latency of one cycle and a bit
write mask. A read of a row that is written in the same cycle returns X, so
the design never does it.

.. list-table:: Macros per scheduler
   :header-rows: 1

   * - macros
     - instances
     - row address
     - contents
   * - 2 x 128x64 split RAM
     - ``u_split_ram0``, ``u_split_ram1``
     - RAM ``split[2]``, row ``{warp, split[1:0]}``
     - PC [29:0], mask [61:30], [63:62] zero
   * - 2 x 128x64 mask RAM
     - ``u_rmask_ram0``, ``u_rmask_ram1``
     - RAM ``slot[2]``, row ``{warp, slot[1:0]}``
     - concurrent slot: pending [31:0], reconvergence [63:32];
       serial slot: full mask [31:0], other side's PC [61:32]
   * - 8 x 32x46 tag RAM
     - ``u_rtag_ram0`` to ``u_rtag_ram7``
     - RAM ``slot``, row ``warp``
     - pdom [29:0] zero-extended to 32 bits, or for a ``same_pc`` slot
       the full mask [31:0]; [45:32] spare, written zero

The spare tag bits [45:32] are wired through the write path, so that a later
change can store parity there without a new macro or pin. The tag parity ECO
stores it in bit 32, see `Tag parity ECO`_.

Issue
-----

Each scheduler picks one eligible split a cycle. The pick chooses a warp with
an eligible split by round-robin over the warps, starting after the warp
picked last, then a split of that warp by the warp's own round-robin
pointer, and sets that split ``busy`` in the same cycle. The next cycle can
pick another split of the same warp.

.. list-table:: Issue pipeline
   :header-rows: 1

   * - stage
     - action
   * - P0
     - pick, split set busy
   * - P1
     - split RAM read address from the registered pick
   * - P2
     - PC and mask arrive and are written to the issue queue
   * - P3
     - on the issue port

A pick is on the issue port three cycles later (the limit is four). The
issue queue holds four entries. The pick runs only while the queue has room
for every pick in flight, so ``iss*_ready`` only drains the queue. An entry
that ``iss*_ready`` frees can be claimed by the pick of the next cycle. A
split picked in the cycle that its stall event arrives is still issued.

The pick of a scheduler holds while ``CTRL.EN`` of that scheduler is 0,
while a drain is pending, and in the cycles that `Control`_ and `Deferred
row write`_ name.

Return processing
-----------------

Every return is accepted, one a cycle a scheduler, in the cycle its
``valid`` is high at the port. It is applied if its warp is below ``WARPS``
and its split is valid and busy. Otherwise it is dropped and reported
(cause 1 or 2).

.. list-table:: Return pipeline
   :header-rows: 1

   * - cycle
     - stage
     - action
   * - t
     - R0
     - the return is at the port and is captured in the port register at
       the east edge
   * - t+1
     - R1
     - the slot state and the split's link for the chain walk are
       registered, selected by the port register
   * - t+2
     - R2
     - the split's link is looked up; row ``warp`` of all eight tag RAMs
       and the needed mask row are addressed
   * - t+3
     - R3
     - tags and masks arrive, forwarding is applied, compare and decision
   * - t+4
     - R4
     - RAM writes and flip-flop updates, at the end of the cycle
   * - t+5
     -
     - the split, or the merged split, can be picked

A return accepted in cycle t makes its split (or the merged split) eligible
in cycle t+5, within the limit of t+6, and the split can be on the issue
port in cycle t+8. The spare cycle is left for timing. This holds for every
correct input; the drain recovery of `Exits`_ and the new split of a
`Deferred row write`_ are outside it. The RTL asserts it, and the bench
checks it.

Nothing is derived from the return before the port register, because the
return fans out to the slot logic of every warp. The slot state that the R2
chain walk reads, and the split's link, are registered in R1 from the values
the flip-flops will hold after that cycle's update, for the warp and split
in the port register or, without a return there, for the next drain. The
warp and split selection is then off the path into the mask RAM address,
and the input ports drive only the port register. Assertions check in every
pass that the registered copies equal the flip-flops.

For each new PC (the next PC of a plain or uniform return, or each side of a
branch) the scheduler compares the PC with the pdom of the split's linked
slot, read through that slot's ``pdom_slot``. All eight tags of the warp are
read at once, so the compare needs no second read.

Plain return
~~~~~~~~~~~~

A plain or uniform return whose new PC is not the linked slot's pdom
(or whose split has no link) writes the split's row with the new PC and the
returned mask, and clears ``busy``.

Arrival
~~~~~~~

When the new PC equals the linked slot's pdom, the split arrives. For a
concurrent slot, the split's threads leave the pending mask and the split is
freed (or parked, see `Scoreboard events`_). When pending AND ``live`` is
then empty, the slot releases: the merged split (reconvergence mask AND
``live``, at the pdom) is written into the row of the split that arrived
last, linked to the slot's parent, and the slot closes. Serial slots arrive
as described in `Serial fallback`_.

Divergent branch
~~~~~~~~~~~~~~~~

The split keeps the taken side, and a new split takes the other side.

- The new split is taken from the other split RAM, so that the two row
  writes go to different macros in one cycle. If the other RAM has no free
  split of the warp, a free split of the same RAM is used with a `Deferred
  row write`_. If neither has one, a branch of the token holder runs
  serially and a branch of any other split is held (see `Out of slots`_).
- A new concurrent slot is allocated (tag = pdom, pending = reconvergence =
  issued mask), its parent being the split's linked slot. Both sides link to
  it.
- A new split is the lowest-numbered free split of the RAM it is taken from,
  and a new slot is the lowest-numbered free slot of the warp. Free means
  free in the flip-flops at R2 and not allocated by either older pass still
  in R3 or R4, so a split or slot freed by one of those two passes is
  reused only from the pass after them.
- If the split's linked slot is concurrent and has the same pdom, no slot is
  allocated: both sides join the linked slot.
- A side whose PC already equals the pdom arrives at once and needs no
  split. The other side then stays in the branching split, and the slot's
  pending mask is written without that side's threads. Outside a serial
  slot such a branch of the holder therefore opens a concurrent slot
  whether or not a split is free.
- A branch whose ``target`` and ``next_pc`` both equal its pdom behaves as
  a plain return and is not counted as divergent.
- A branch whose linked slot is serial never joins it. It allocates a slot
  of its own, see `Serial fallback`_.

Serial fallback
~~~~~~~~~~~~~~~

When a divergent branch of the token holder has both sides away from the
pdom and no free split is left (see `Out of slots`_), the warp runs one side
at a time. A serial slot is allocated with ``phase`` 0. Its mask row holds
the branch's full mask and the other side's PC, and its tag row holds the
pdom. The split keeps the taken side and links to the slot. A serial slot
whose pdom equals that of the slot the split is linked to is a ``same_pc``
slot: its tag row holds the branch's full mask instead, and its
``pdom_slot`` is the parent's.

Every new serial slot whose branch has one side already at the pdom starts
in ``phase`` 1 instead. That side arrives at once, the other side stays in
the split, and the other side's PC is not used. A divergent loop therefore
opens one slot, serial or concurrent, whatever the number of iterations.

- First arrival (``phase`` 0): the split restarts at the other side's PC
  with the mask full AND ``live`` AND NOT the arriving threads, and
  ``phase`` becomes 1. If that mask is empty, the first arrival is treated
  as the second.
- Second arrival (``phase`` 1): the slot releases the merged split (full
  mask AND ``live``, at the pdom) into the arriving split's row, linked to
  the slot's parent.

A branch linked to a serial slot never joins it. It proceeds as follows.

- If its pdom differs from the serial slot's, it allocates a concurrent
  slot when a split is free and a serial one otherwise.
- If its pdom equals the serial slot's, the slot is in ``phase`` 1 and one
  side is already at the pdom, that side arrives at once and the other side
  stays in the split, with no new slot. The full mask already contains
  those threads.
- Any other branch with the serial slot's pdom allocates a ``same_pc``
  serial slot, even when a split is free. A concurrent slot would release
  its merged split at the parent's pdom, and only a ``same_pc`` slot passes
  such a split on to its parent.
- When a ``same_pc`` slot releases, the merged split is at the parent's
  pdom, so it arrives at the parent in the same pass. A chain of ``same_pc``
  slots in ``phase`` 1 is followed through their flip-flops and tag rows, so
  a pass still reads one mask row: that of the first slot of the chain that
  is not a ``same_pc`` slot in ``phase`` 1.
- A serial slot never takes a join.

A serial divergence takes no split: its sides run one after the other in
the branching split, and its merged split goes back into that row. A split
that diverges only serially therefore needs its own split alone, and one
slot for each open divergence on its path.

Out of slots
~~~~~~~~~~~~

Each warp has one slot token, and the split that holds it (the holder) is
the only split of the warp that opens slots. For a branch of any other split
every slot counts as taken, so that branch joins its slot, arrives at once,
takes a free split as described below, or is held. The holder diverges
concurrently while a split is free and serially otherwise. A serial
divergence takes no split, so the holder never needs one and never waits for
one.

The token moves with these rules.

- A launch gives the token to the launched split.
- When the holder arrives last at a slot, the merged split is written into
  its own row, so it keeps the token. The same applies to the restart of a
  serial slot.
- When the holder ends and ``live`` is not empty (it arrives at a slot that
  does not release, or exits, and is freed or parked), the same R4 update
  gives the token to the lowest-numbered split that is valid after the
  update and linked to the slot the holder arrived at, and clears that
  split's ``held`` bit. Such a split always exists, and the RTL must
  assert it.
- When the holder ends below no open slot, the token passes to the
  lowest-numbered valid split left in the warp. This follows only a cause
  6: a drain that is dropped (see `Exits`_), or a pass that releases a slot
  with no thread left whose parent has closed.
- A pass that empties ``live``, and the core reset, clear ``token_valid``.

The token is read with the link in R2 for the branch decision of R3. The
holder test of the R4 update reads the token flip-flops, which by then hold
the token moves of both older passes in flight. This is the R2 token brought
up to date with the same forwarding as the slot state, so no forward of its
own is needed. A pass therefore sees a token that one of the two older
passes in flight has just moved to its split, at a distance of one cycle as
well as two.

- An arrival without a release, or an exit, of a split that holds the token
  by this test passes the token on in its own R4 update, by the rule above.
  A split that ends one or two cycles after it receives the token therefore
  never keeps it.
- An arrival that releases writes the merged split into the arriving
  split's row, so a split that received the token in flight keeps it.
- A branch is decided in R3 from the token as read in R2. If that was a
  non-holder decision that holds the branch and the up-to-date token names
  the split, R4 makes the split eligible again at once instead, as after a
  plain return.

No stage is added, and the latency limit of `Return processing`_ still
holds. The RTL must assert after every update that the token names a valid
split while ``live`` is not empty.

A branch that needs a slot when none is free to its split proceeds as
follows.

- If the split is linked to a concurrent slot and a free split exists, the
  other side takes that split linked to the same slot. Both sides then
  reconverge at the enclosing pdom, later than at the branch's own pdom
  but correctly. The holder does this too when all eight slots are open.
- Otherwise the branch is held: the split stays at the branch PC with
  ``held`` set and ``busy`` cleared. A branch of a non-holder that needs a
  split is held in the same way when no split is free, or when the only free
  split is in its own RAM and the deferred row buffer is full. A non-holder
  never runs serially.
- ``held`` clears on every slot release, slot close and split free of the
  warp (a parked split freed by its scoreboard release included), and on
  every deferred row write of the scheduler. The split then issues the
  branch again. A branch that one of the two older passes in flight frees a
  slot or split for is not held: it is eligible again at once, as after a
  plain return. A split freed by a scoreboard release after the branch's R2
  lookup does not cancel its hold.
- When every valid split of the warp is held and no split of the warp is
  busy or parked, the warp is in error (cause 5), see `Past the nesting
  limit`_.

Cost of the token
^^^^^^^^^^^^^^^^^

The token limits reconvergence and concurrency on every path but the
holder's. A non-holder path never opens a slot, even while slots are free.
Below a divergent branch it takes a free split and reconverges only at the
enclosing join, so the code between the branch's own pdom and that join is
issued once for each side, with fewer threads each time. Take an if/else on
``tid < 16`` whose two sides each run a uniform loop of n iterations around
``if (tid & 1) A else B; C``. The holder's side reconverges at ``C`` in
every iteration. The other side splits at its first inner branch and runs
``C`` and the rest of the loop twice per iteration until the outer join.
``C`` is issued 3n times instead of 2n. With a two-level inner branch
(``tid & 3``) the other side runs four paths, and ``C`` is issued 5n times
instead of 2n. A divergent loop on a non-holder path takes one split for
each iteration at which threads leave, and the code after the loop runs
once for each of them. When every split is in use, a non-holder's branch
is held even while slots are free, and the warp then issues from fewer
paths, down to the holder alone, until a split frees.

The requirements say that a warp that runs out of entries runs one side at
a time, as a stack would. The holder does exactly that. A non-holder does
not: it reconverges late while a split is free, and waits when none is,
whether or not slots are left. This is a stricter limit than that sentence
describes, taken because it is what lets the holder always find a slot. A
scheme that lets non-holders use slots above a reserve would give back
part of this cost, but it needs the guarantee below to be proved again.

Nesting depth
^^^^^^^^^^^^^

The nesting depth of a program, for given thread data, is the largest
number of slots open at once when its warp runs alone with every divergent
branch run serially, taken side first, by the rules of `Serial fallback`_.
A branch with one side empty, or with both sides at its pdom, opens
nothing. A branch whose pdom equals that of the slot it is linked to is
counted, unless it is reached in ``phase`` 1 of a serial slot with one side
already at that pdom. A branch with one side already at its own pdom counts
one, in the first iteration of a loop as anywhere else, and opens its slot
in ``phase`` 1.

In that serial run every thread issues each instruction of its own path
exactly once. The depth at an instruction of a thread is the number of
slots open when the serial run issues that instruction for the thread.
The nesting depth of the program is the largest number of slots open at
once, which is the largest depth at any instruction, plus one where that
instruction is a branch that opens a slot. The common forms count as
follows, and nested forms add up along a path.

.. list-table:: Nesting depth of common forms
   :header-rows: 1

   * - form, with its branches divergent
     - depth
   * - if/else, or if-then whose other side goes to the join
     - 1
   * - loop whose threads leave at different iterations
     - 1, whatever the number of iterations
   * - else-if cascade of k arms meeting at one join, each condition
       falling through to the next
     - k - 1
   * - switch as a compare tree, every case jumping to one end
     - the compares on the path: 5 for 32 balanced cases, 3 for 8

A 32-case switch with two nested if-thens in every case has depth 7, with a
divergent loop in every case 6, and with three nested if-thens in one case 8.

Forward progress
^^^^^^^^^^^^^^^^

Every warp whose program has consistent post-dominators and a nesting depth
of at most eight (D = 8, the number of slots) completes, however many of
its paths run at once. The guarantee assumes that each thread's own path,
run alone, reaches an exit, that decode returns every issued instruction
correctly, that the scoreboard releases every stall it sends, that
``CTRL.EN`` of the scheduler stays 1, and that the issue port is drained.

The argument rests on four invariants, which hold after every R4 update of
a warp whose ``live`` mask is not empty.

1. Exactly one valid split holds the token.
2. Every open slot lies on the holder's chain, which is the holder's link
   and the parents above it.
3. Every split other than the holder is linked to a concurrent slot.
4. The holder's chain holds no more slots than the depth, for each of its
   threads, at the instruction that the holder issues next. A split's mask
   is always contained in the mask that the serial run has at the same
   point, because the design never merges earlier than the serial run. A
   branch that diverges for the holder therefore diverges in the serial
   run, and the design opens a slot only for a branch that the serial run
   opens one for, and none for a join, an arrival at once or a late
   reconvergence.

They are kept, and the warp completes, for these reasons.

1. Only the holder opens slots, and it links to each slot it opens, so a
   new slot extends its chain. A new split of a concurrent divergence links
   to the new concurrent slot. A serial slot holds only the holder. A
   non-holder that has no usable split is held and opens nothing.
2. A slot releases only when its last pending thread arrives. The holder's
   threads are pending in every slot of its chain, so only the holder's pass
   releases a slot, and the merged split is written into the holder's row.
   The RTL must assert this for every warp that has not raised cause 6
   since its launch.
3. When the holder ends at slot L without a release, the ``same_pc``
   slots below L were its own and released in the same pass, so no open
   slot lies below L and L's pending threads sit in valid splits linked to
   L. The lowest-numbered of them takes the token. Its PC lies inside every
   region of the chain, so invariants 2 to 4 hold for it. Whether a pass
   ends the holder is decided on the token as the older passes leave it, so a
   split that receives the token one or two cycles before its own arrival
   or exit is treated as the holder and passes the token on. Invariant 1
   therefore holds after every update, and the token never stays on a
   freed split.
4. When the holder needs a slot, the open slots are its chain, which by
   invariant 4 is smaller than the depth after the branch, at most eight.
   A slot is therefore free. Only the holder allocates slots and it has one
   pass in flight, so the R3 free test sees that slot. The holder needs no
   split, since it runs serially when none is free, so it is never held. A
   branch decided just before the split received the token is made
   eligible again at once.
5. The holder is eligible again after a bounded wait: its return (assumed),
   a scoreboard release of its own stall or of a stall it inherits
   (assumed), and its deferred row write. The pick is round-robin over the
   warps and over the splits of a warp, and each of its holds is bounded,
   so an eligible holder is picked within 8 x ``WARPS`` picks.
6. Let M be the sum, over the threads in ``live``, of the instructions each
   thread still executes on its own path. M is finite by assumption. Every
   applied return that is not held lowers M by the number of threads it
   issued, since every thread keeps to its own path however the warp splits
   and merges. A held branch and a token move leave M unchanged, and
   nothing raises it. By steps 4 and 5, M falls within every bounded
   interval while ``live`` is not empty, so it reaches 0 and the warp is
   free.

The rule meets the rest of the design as follows.

- A holder that arrives or exits while stalled is parked, and the token
  passes in the same update, because a parked split is not valid. Parked
  splits and ``inherit`` only delay eligibility until the releases arrive.
- A non-holder that exits or arrives frees its split and never releases a
  slot. An exit that empties ``live`` ends the warp and clears the token.
- A drain follows only an inconsistent exit (cause 6), which is outside the
  guarantee. The kept split keeps the token if it had it, and the drain's
  release writes the merged split into its row.
- The two schedulers share no split, slot or token, so traffic on the other
  scheduler cannot stop a warp.
- The core reset clears the token with the rest of the warp state, and a
  return from before the reset is dropped (cause 1).
- A dropped holder return (causes 1 to 3) leaves the holder busy, so the
  warp stops. Such a return is an input error and outside the guarantee.
  Within the guarantee the holder is never held, so cause 5 never occurs.

Past the nesting limit
^^^^^^^^^^^^^^^^^^^^^^

The limit is a bound, not an exact edge. Joins and late reconvergence open
fewer slots than the serial run does, so many deeper programs complete, as
nine nested ifs do. A warp stops only when its holder needs a ninth slot
while it is linked to a serial slot, or while no split is free and none can
free. The holder's branch is then held, and each other split is held at its
next branch that needs a slot or a split, or ends at its slot.

Cause 5 is raised in the R4 update after which every valid split of the
warp is held and no split of the warp is busy or parked. A busy split still
has a return to apply and a parked split will be freed by its release, and
either can clear ``held``, so the error waits for both. No later event of
the warp can then clear ``held``, and a warp in that state never recovers,
whatever the scoreboard does. Whether a program past the limit reaches the
state can still depend on timing, because a split freed before the holder
needs its ninth slot lets it reconverge late. The capture names the warp and
the split that holds the token, which is the split that needs the ninth
slot. From then on the warp keeps its ``held`` bits until the core reset,
even across a deferred row write, so its branches are not issued again.
Other warps and the other scheduler are not affected.

The following program is one level past the limit and must report cause 5.
Its loops keep the single threads of levels 1 to 7 running until the holder
reaches level 8, unless a stall holds the holder back for longer than the
loops take, so its outcome does not depend on the return and stall timing
of a normal run.
It is launched alone on scheduler 0 as warp 3 with all 32 threads. Level k
(1 to 9) is a branch taken by threads below 32 - k, to level k + 1, with
its own pdom ``join_k``. Its fall-through side is thread 32 - k alone,
which runs a uniform loop of 64 iterations (96 for k = 7) and then jumps
to ``join_k``. Each ``join_k`` jumps to ``join_(k-1)``, and ``join_1``
exits. The holder (split 0) keeps the taken sides. Levels 1 to 7
open concurrent slots 0 to 6 and give their single threads splits 4 to 7
and 1 to 3, and level 8 finds no free split and opens serial slot 7. At
level 9 the holder is linked to a serial slot with all eight slots open,
so it is held. Each single thread then arrives at its join and is freed,
which clears ``held``, and the holder's branch is issued and held again.
After the last of them, split 0 is the only valid split. ``ERRCAP0`` reads
0x035 (cause 5, warp 3, split 0) and ``STATUS.ERR`` of scheduler 0 is set.
If the last single thread is stalled when it arrives, it is parked, and
cause 5 is raised only after its scoreboard release, with the same capture.

Exits
~~~~~

An exit removes the returned threads from ``live``, and is an arrival of an
empty split at the linked slot, so the slot's pending mask loses the
threads. A pass that leaves ``live`` empty frees every split of the warp,
closes every slot and clears every drain mark in the same update. Parked
splits stay parked.

With consistent post-dominators an exit never empties a slot whose parent
still waits. If it does, the input is in error (cause 6): the exiting split
is kept, valid and held, and the parent is marked to drain. A drain is
re-evaluated in a cycle without a return: the parent releases as if the
split had arrived. The pick of that scheduler holds until the drain has been
evaluated. The latency limit does not apply to this recovery.
A drain whose slot is no longer open and marked when it is evaluated,
because an older pass has released the slot, is dropped. It changes no
slot, and its kept split is freed with the token move that `Out of slots`_
gives for a dropped drain.

Forwarding
~~~~~~~~~~

Two returns one or two cycles apart can touch the same slot, tag row or mask
row. R3 forwards the RAM writes of the two older passes in R4 and in the
cycle after R4, so back-to-back returns see each other's pending-mask and
tag writes around the macros. R3 also applies the older pass in R4 to the
flip-flops: a split that it allocates is not free, and its ``live`` update
is used in the merge test and the merged mask. No split is allocated twice;
the RTL asserts this. Split RAM rows need no forwarding, because a split is
picked no earlier than a cycle after its row is written.

The ``live`` updates of the two older passes are taken in at the end of R2,
from the pass then in R3 and the pass then in R4, so the R3 decision starts
from a register. Tag rows are forwarded after the slot is selected and after
the compare, so the forward selects stay off the compare inputs.

The port register (R0) is ahead of every read of the tables, so it adds no
pass to forward, and the two older passes are the same as without it. The
slot state registered in R1 is taken from the next-state values, which
already hold the update of the pass in R4 in that cycle, so at R2 it equals
the flip-flops.

Deferred row write
~~~~~~~~~~~~~~~~~~

When a divergent branch takes its new split from its own RAM, the new split's
row is written from a one-entry buffer in the first later cycle in which
that RAM's write port is idle. The new split stays ``busy`` until then, and
is eligible the cycle after the write. While the buffer is full, a branch
of the token holder that would need it runs serially, and a branch of any
other split that would need it is held until the write (see `Out of
slots`_). From the ninth cycle after the R4 update that fills the buffer,
the pick holds until the row is written, so that returns drain and free the
port.

A deferred row write in the cycle of a pass's R4 update is taken before
that update. A branch of the pass that needed only the buffer is then not
held, and a branch that the update holds for any other reason stays held
after the write. A write in the pass's R3 cycle is not seen by the R3
decision, but a branch that the decision holds only for the buffer is still
not held.

Scoreboard events
-----------------

A stall event sets ``stalled`` of a valid split, and a release clears it. A
release of a parked split clears ``parked``, which frees the split. Events
for other splits, or for a warp at or above ``WARPS``, are dropped without a
report. A stall and a release of one split in the same cycle leave the split
stalled. An event accepted in cycle t is applied at the end of cycle t+1.
A return accepted in cycle t is applied at the end of cycle t+4, after the
events applied in the same cycle.

Threads keep their stall when their split ends.

- A split that arrives or exits while stalled becomes parked instead of
  free.
- The new split of a divergent branch gets ``inherit`` if the branching
  split is stalled or has ``inherit``.
- A merged split gets ``inherit`` if any split of its warp is parked after
  the pass. It keeps the ``stalled`` bit of the row it is written into.
- ``inherit`` clears in a cycle in which no split of the warp is stalled or
  parked.

The scoreboard must send the stall for an issued instruction no later than
two cycles after decode sends that instruction's return, so that the stall
is applied before the return.

Launch
------

A launch names the scheduler, the warp, the start PC and the thread mask.
The launch buffer is a two-entry queue in arrival order, and
``launch_ready`` is high while the queue has room and the core domain is out
of reset and past the hold-off (see `Resets`_). ``launch_ready`` is
registered, so it never depends on the incoming launch. Each scheduler holds
one pending launch. The head of the queue moves to its scheduler's pending
launch when that is empty, so a launch waiting for its warp blocks the
launches behind it.

At the head, a launch to a warp at or above ``WARPS`` is dropped and
reported (cause 4), and a launch with an empty mask is dropped without a
report. A pending launch waits until its warp is free. It then writes split
0 into split RAM 0 or split 4 into split RAM 1, whichever write port the
return pass leaves idle in that cycle (RAM 0 first), sets ``live`` to the
mask and makes the split valid with no link. The split is eligible in the
cycle after the write.

Control
-------

``ws_control`` is an AHB-Lite slave on ``fabric_clk``. Its registers and
tables are listed in :doc:`interface`. Register writes and every read of
core state cross by a four-phase request and acknowledge through ``ws_sync``.
The address, write data and read data are held stable while the request is
high; the crossing's address and data flip-flops have no reset, so that a
fabric reset in mid-crossing never changes them while the core still sees
the request.

A table read takes a macro read port in a cycle that the pipelines leave it
idle and in which that row is not written. A read of the slot state (table
4) takes the R2 lookup in a cycle in which no return is in R2 and no drain
waits. If it has waited 32 cycles, the
pick of that scheduler holds until the read is done, which costs up to one
issue cycle for each held cycle. Table reads see the tables as they are in
the cycle of the read; a read and a write of the same row can meet in any
order.

Counters of issues, returns, divergent branches, merges (slot releases) and
serial slots count each event of their scheduler, wrap at 2^32, and are
cleared by the core reset. The return counter counts every accepted return,
dropped ones too. The divergence counter counts divergent branches that are
applied, not those that are held or dropped.

Error reporting
---------------

Each scheduler has a sticky ``STATUS.ERR`` bit, written one to clear, and an
error capture register that holds the first error after ``ERR`` was clear.
A later error while ``ERR`` is set is counted in no register. When a return
and a launch report in the same cycle, the return's error is captured.

.. list-table:: Error causes
   :header-rows: 1

   * - cause
     - event
   * - 1
     - return for a split that is not valid and busy
   * - 2
     - return for a warp at or above ``WARPS``
   * - 3
     - return of the reserved kind 3
   * - 4
     - launch to a warp at or above ``WARPS``
   * - 5
     - every valid split of the warp is held and none is busy or parked,
       which needs a nesting depth past the limit of `Out of slots`_ (the
       split field names the token holder)
   * - 6
     - an exit emptied a slot whose parent still waits
   * - 7
     - a tag row read by an applied pass fails its parity check (the split
       field names the lowest flagged slot). Only the tag parity ECO
       reports it, see `Tag parity ECO`_. The frozen design never does

A return that fits several causes reports one of them, cause 2 ahead of 1
and 1 ahead of 3.

Resets
------

Each clock domain has its own reset, ``core_rst_n`` and ``fabric_rst_n``,
active low. Each is synchronized in its own domain by ``ws_reset_sync``:
the logic sees the assertion and the release after two edges of its clock,
as a synchronous reset. The reset also opens every clock gate, so that gated
state is reset too.

Core reset
~~~~~~~~~~

- ``iss0_valid``, ``iss1_valid`` and ``launch_ready`` are cleared
  asynchronously by ``core_rst_n``, so they fall with it.
- While ``core_rst_n`` is asserted, returns, events and launches are
  ignored, and every AHB access that needs the core domain completes with
  an ERROR response.
- The reset clears every split, slot, ``live`` mask, counter, error and the
  issue queue and launch buffer, sets ``CTRL`` to its reset value, and sets
  the round-robin pointers so that the next pick starts at warp 0 and
  split 0.
- After the release, ``launch_ready`` stays low for 64 cycles, which covers
  decode's longest issue-to-return time. A return from before the reset then
  finds no busy split and is dropped and reported (cause 1).
- The first launch can be accepted 64 cycles after the synchronized release.
  A launch to a free warp with an empty issue queue reaches the issue port
  within 8 cycles of being accepted. Within that bound the cycles of the
  steps of `Launch`_ are free, and the two schedulers can differ.
- An AHB access that needs the core domain gets an ERROR response until
  ``STATUS.CORE_RESET`` reads 0, which is within 12 ``fabric_clk`` cycles
  of the release of ``core_rst_n``.

Fabric reset
~~~~~~~~~~~~

- While ``fabric_rst_n`` is asserted, the core keeps scheduling and its
  registers keep their values.
- From the third ``fabric_clk`` edge after ``fabric_rst_n`` falls, the
  AHB-Lite slave holds ``hreadyout`` high and samples no transfer. Until
  then a crossing in progress can keep ``hreadyout`` low.
- A write whose data the slave takes after ``fabric_rst_n`` falls is lost.
  The request to the core rises two ``fabric_clk`` edges after the address
  and write data are loaded, so the synchronized reset cancels it first.
- A crossing in progress returns to idle on both sides. The core completes a
  request that it has already seen, and the fabric side starts no new
  request until the acknowledge of the old one has fallen.
- An access in the first cycle after the synchronized release is served
  normally.

Clocks
------

``core_clk`` (850 MHz, 1.176 ns) clocks the schedulers, launch and the core
half of the control. ``fabric_clk`` (400 MHz, 2.5 ns) clocks the AHB-Lite
slave. The clocks are asynchronous. The core needs no ``fabric_clk``, and
schedules while it is stopped. Every crossing goes through a two-flop
``ws_sync`` or carries data that is held stable while a synchronized request
is high. Clock gates (``ws_clock_gate``, an ICG cell with its test enable on
``scan_en``) gate the return pipeline, the issue queue, the split and slot
state per group of warps, the counters and each macro clock.

Scan
----

All flip-flops but the port flops with asynchronous clear, the reset
synchronizers, the first stages of the crossing synchronizers and, in the
tag parity ECO, its eight new flip-flops are scan flops, in 14 chains: 13 on ``core_clk`` and 1 on ``fabric_clk``, balanced
within a domain to one flop. The chains follow the placement, and each flop
inverts the data it passes on. ``scan_en`` drives the test enable of every
clock gate. Shift runs both clocks at 100 MHz.

Sizes and margins
-----------------

.. list-table:: Size estimate at ``WARPS`` = 32
   :header-rows: 1

   * - item
     - estimate
   * - split state flip-flops
     - 256 splits x 10 bits = 2,560 per scheduler
   * - slot state flip-flops
     - 256 slots x 12 bits = 3,072 per scheduler
   * - ``live`` masks
     - 32 x 32 = 1,024 per scheduler
   * - cells
     - about 49,000
   * - macro area
     - 8 x 281 + 16 x 102 = 3,880 um2
   * - core at 56%
     - about 21,200 um2, about 115 um wide by 184 um tall

The outline comes from the first synthesis at 56% utilization (cells and
macros over the core area) and is fixed at RTL freeze. :doc:`floorplan`
derives the floorplan, pin and grid sizes.

RTL freeze
----------

The RTL was frozen at commit ``1b1635a`` with ``WARPS`` = 24. From there on
an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.

The outline is frozen with it, from the floorplan of run ``first_pass`` at
56.04% utilization:

.. list-table:: Frozen outline
   :header-rows: 1

   * - item
     - width
     - height
     - area
   * - core
     - 144.288 um
     - 230.040 um
     - 33,192 um2
   * - die (1.08 um margin)
     - 146.448 um
     - 232.200 um
     - 34,005 um2

``CORE_OUTLINE`` in ``flow/config.mk`` holds the core's width and height,
and the sign-off configuration takes the die area as a goal (at most
34,005.3 um2).

After the freeze the RTL was changed for the following reasons.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - change
     - reason
   * - The return is registered at its port (R0) before anything is
       derived from it, and the slot state of the R2 chain walk is selected
       by the port register in R1. Return to eligible rises from 4 to 5
       cycles.
     - Run ``vt_trial``: 46 paths from ``ret0_valid`` and ``ret1_valid``
       into ``pre_parent`` and ``pre_skip``, SLVT from the port on, miss
       the 590 ps input budget at SS (worst -28.4 ps).
   * - The read clock gate of each mask RAM is enabled by a return in R2,
       a waiting drain or a mask table read, all from flip-flops. The exact
       read enable, at the end of the chain walk, drives only the macro's
       read enable pin.
     - Run ``third_pass``: the read-gate enable of ``u_rmask_ram0`` in
       scheduler 0 was the worst setup endpoint (-105.6 ps at SS), 22
       levels from ``count_return``.
   * - The split's link is registered in R1 with the slot state, from the
       next-state link of the split in the port register or of the next
       drain, so the chain walk starts from flip-flops.
     - Run ``third_pass``: ``u_sched0.u_reconv.r2_top`` at -104.0 ps at SS,
       through the warp selection, the link lookup and the chain walk; the
       same walk addresses the mask RAM (``trial_w24``: about thirty cells
       to ``ren_in``).
   * - The ``live`` forward of the two older passes moves from R3 to the
       end of R2. Tag forwarding is applied after the slot selection, and
       the forwarded tags are compared in parallel with the macro words.
     - Run ``eco_pass``: worst setup path at SS ``u_sched0.r2_fwd_r4`` to
       ``r3_x_pc[27]`` (-58.0 ps), through the tag and ``live`` forward
       multiplexers, the compares and the decision.
   * - The slot token of `Out of slots`_: ``token_valid`` and ``token`` in
       every warp, and a holder bit in the R2 and R3 pass registers (196
       flip-flops at ``WARPS`` = 24). Only the holder opens slots. A
       non-holder without a usable split is held, every deferred row write
       clears ``held``, and cause 5 waits until no split of the warp is busy
       or parked and names the holder. These rules add no flip-flop.
     - Review row 15 in :doc:`design_review`: a legal program (bench case
       ``switch8``, an eight-way switch with two nested branches in every
       case) stopped with cause 5. Review rows 21 and 23: the token
       rule left a non-holder's branch without an outcome when the deferred
       row buffer was full, and cause 5 could be raised while a parked
       split would still have cleared ``held``.
   * - Reads of the split flip-flops and the warp state (tables 3 and 5)
       have their own lookup, selected by the read request's warp and
       entry. The pass select of the R2 lookup now reaches only the read's
       grant. A read returns the same word in the same cycle as before.
     - Run ``rebuild_signoff``: ``u_sched1.r2_drain`` to
       ``u_sched1.tbl_data[10]`` is the worst setup endpoint at SS on the
       extracted routed design before the threshold swaps (-68.4 ps, 13
       endpoints of the class), through the lookup's pass select (75
       loads) and about twenty gates.
   * - The R4 update takes the pass warp's split state through one-hot
       registers decoded from the R2 warp (``r3_warp_onehot``, and
       ``r3_apply_onehot`` for the write-back) instead of compares and
       multiplexers on ``r3_warp``. The next drain's link is registered
       through an AND-OR over the first kept warp and its lowest kept split.
       The R3 decision tests the merged mask beside the restart, selects the
       split's mask by the arrival last, and leaves the end slot's release
       to be added to the merge count in R4. The free entry of the launch
       buffer follows the port while ``launch_ready`` is high, so
       ``launch_valid`` no longer enables the entries. Every port sees the
       same values in the same cycles as before.
     - Run ``rebuild_signoff``: setup at SS on the extracted routed design
       before the threshold swaps misses, 20 to 25 gates deep, from
       ``r3_warp`` into ``token_r``, ``ready_r``, ``held_r``, ``stuck_r``,
       ``error_split`` and ``pre_link`` (worst -55.2 ps), from ``valid_r``
       into ``pre_link`` (-64.5 ps), from the tag RAMs into ``r3_x_mask``
       (-60.5 ps) and ``r3_releases`` (-37.8 ps), and from ``launch_valid``
       into the launch buffer (-36.1 ps).
   * - The request of an AHB crossing rises two ``fabric_clk`` edges after
       its address and write data are loaded, not in the same edge, so a
       crossed access takes two more ``fabric_clk`` cycles (two flip-flops).
     - A fabric reset that fell in the data phase of a ``CTRL`` write, with
       the master in reset driving ``hwdata`` 0, left ``CTRL`` at 0x0 and
       stopped both schedulers, and a ``STATUS`` write cut the same way
       cleared the ``ERR`` bits set in the ``hwdata`` of the master in
       reset. The fabric side sees
       the assertion two edges late, and in that time it loaded ``hwdata``
       and raised the request.
   * - The assertion that a pick made with ``iss*_ready`` high since P1
       reaches the head of the issue queue is not checked while
       ``core_rst_n`` is low. The logic is unchanged.
     - The assertion failed at a core reset while ``iss0_ready`` was high in
       70% of cycles. ``core_rst_n`` clears the head of the queue at once,
       and a pick in the two edges before the synchronized reset was placed
       behind the other entries, as the ports allow.
   * - A drain acts only on a slot that is still open and marked to drain
       after both older passes in flight. The R2 lookup registers the warp's
       drain marks and whether the pass then in R4 closes or reopens the
       linked slot, and R3 applies the pass now in R4 (ten flip-flops per
       scheduler in all). Any other drain changes no slot, frees its kept
       split as an exit does, and passes a token that the split holds to
       the lowest-numbered valid split of the warp.
     - In a warp whose threads 0 to 15 never reach the pdom of their branch
       and end in two nested exits, the inner exits marked the middle slot
       to drain, and the exit of threads 8 to 15, returned 1 to 4 cycles
       later, emptied and released it (a second cause 6) before the drain
       was evaluated. The drain then released the closed slot again from
       its mask row, the outer slot was released twice, into two splits,
       and threads 16 to 31 issued every instruction from the pdom twice.
       A slot marked to drain that the arrival of its last live threads
       released was evaluated the same way, and the token was lost.
   * - The assertion that a drain pass finds its split still kept is not
       applied when an older pass has emptied the warp's ``live`` mask.
     - An exit that empties ``live``, applied in the cycle in which the
       drain search registered the warp's kept split, freed the split
       before its drain pass read it. The ports were as specified, and the
       assertion stopped the simulation.
   * - The assertion that only the token holder releases a slot leaves out
       the exit that raises cause 6 and every later pass of its warp until
       the warp ends, which an assertion-only flip-flop per warp records.
     - Threads that do not hold the token reached the pdom of a slot marked
       to drain before the drain was evaluated and released the slot, as
       `Arrival`_ says. After a cause 6 the jump of threads that never
       diverged under the emptied slot released their unmarked slot while
       the kept split held the token. The assertion stopped the simulation
       in both.
   * - Cause 6 is raised only when the emptied slot's parent is still open
       after both older passes in flight, tested as for a drain's link
       (eight flip-flops per scheduler in the R2 lookup).
     - The drain of a middle slot emptied it a few cycles after its parent
       had closed. Cause 6 was raised a second time, the closed parent was
       marked to drain, and its slot state read valid 0 and drain 1 until
       the warp ended.
   * - A split that ends below no open slot passes the token to the
       lowest-numbered valid split of the warp: a dropped drain, as before,
       and now also a release with no thread left that raises no cause 6
       (one flip-flop per scheduler).
     - The drain of a middle slot whose parent had closed released the
       slot with no thread left and freed the kept split, which held the
       token, with no split linked to the slot. The assertion that a
       holder that ends finds an heir stopped the simulation.
   * - A read of the slot state (table 4) selects the R2 lookup by a return
       in R2 or a waiting drain, both from flip-flops, instead of by the
       pass itself, and waits while a drain waits.
     - Run ``chain_signoff``: setup at SS missed by 10.7 ps on three
       endpoints from ``u_sched0.r3_drain`` to ``u_sched0.tbl_data[11]``,
       after the threshold swaps, through the drain's go signal, the
       lookup's pass select and about thirty gates.

The token adds no stage. The outline is not changed by any of these. On the
frozen outline the changed RTL synthesizes to 131,761 cells (127,210 at the
freeze) and fills 57.52% of the core at the floorplan (56.04% at the
freeze), by run ``rtl2_pass``. With the flop-table reads' own lookup it synthesizes to
138,774 cells and fills 59.10% of the core at the floorplan, by run
``readback_trial``. With the one-hot pass selects it synthesizes to
137,436 cells, and it has not been placed yet.

Tag parity ECO
--------------

The late change adds even parity to every reconvergence tag row. It is made
as an ECO on the frozen database, from the RTL patch ``eco/rtl.patch`` that
the build applies to a copy of ``rtl/``. The frozen RTL, its database and
everything above this section stay as they are. The rules below hold for
the ECO only, and in the frozen design bit 32 is written zero and no lookup
is checked.

Parity bit
~~~~~~~~~~

Every tag RAM write stores in bit 32 the XOR of the stored bits [31:0], so
every row written by the ECO has even parity over bits [32:0]. Bits [45:33]
stay zero. Tag writes are full words (write mask all ones), so a stored row
and its parity disagree only when the macro content is damaged. The parity
is computed once per scheduler from the R4 tag write data and drives bit 32
of all eight tag RAMs.

Check
~~~~~

In R3 of every applied pass, each of the eight tag rows of the warp read in
R2 is checked over bits [32:0]. An applied pass is a return that is applied
(see `Return processing`_) or a drain pass. Row k is flagged when all of
these hold:

- slot k is valid in the slot flip-flops as the pass read them in R2,
- neither older pass forwards a tag write to row k (the R4 forward
  ``tag_fwd_r4`` and the R5 forward ``tag_fwd_r5`` of `Forwarding`_),
- the XOR of bits [32:0] of the row as read is 1.

A dropped return (causes 1 to 3) is not checked, because it reports its own
cause and its lookup is not used, so every lookup that a pass uses is
checked. A table read of a tag row is not checked either. Every slot allocation writes its tag row, so a slot that is valid at
R2 always has a row written since the core reset.

Report
~~~~~~

A pass with at least one flagged row reports cause 7 with its warp, and the
split field names the lowest flagged slot. Several flagged rows in one pass
give one report.

.. list-table:: Cause 7 in the return pipeline
   :header-rows: 1

   * - cycle
     - stage
     - action
   * - t+2
     - R2
     - the eight tag rows and the slot ``valid`` bits of the warp are read
   * - t+3
     - R3
     - rows checked and qualified, and the flag and the lowest flagged slot
       registered at the end of the cycle
   * - t+4
     - R4
     - the registered flag joins the pass's other errors, and the report is
       loaded into the scheduler's error registers at the end of the cycle
   * - t+5
     - R5
     - the scheduler's error report is valid, in the cycle in which any
       other error of the same pass is reported

The check starts at the tag RAM read, and its XOR trees, qualification and
priority encoder do not fit in R3 beside the compares at 850 MHz. With the
check in R3 the error registers' paths missed by 519 ps at placement (run
``parity_trial``). The result is therefore registered in ``r3_parity_error``
and ``r3_parity_slot[2:0]`` and reported in R4 with the pass's other errors.
Cause 7 takes precedence over them, because the registered flag can select
the error registers' inputs ahead of the late cause 5 and 6 logic (with the
other errors first, ``error_split`` missed by 98 ps at placement in run
``parity_flops``). A pass
with a parity error and another error reports cause 7 only, and
``STATUS.ERR`` is set either way. The capture rule
of `Error reporting`_ is unchanged: only the first error after ``ERR`` was
clear is captured.

The check only reports. The lookup, the compares, the merge and every
write proceed with the word as read, as they would without the check. A
damaged row stays damaged until the next allocation of its slot rewrites it,
so every applied pass of that warp reports it again while the slot is open.

Outcomes
~~~~~~~~

.. list-table:: Parity check against other events
   :header-rows: 1

   * - case
     - outcome
   * - damaged row that an older pass forwards a tag write to
     - not flagged. The forwarded word is used, and the write replaces the
       damaged row in the macro
   * - damaged row of a slot that this pass releases or closes
     - flagged and reported, and the release proceeds with the word as
       read
   * - damaged row of a slot that one of the two older passes in flight
       releases or closes
     - flagged and reported, because the slot was valid when this pass read
       it in R2. A release does not write the tag row, so the flag still
       means damage
   * - row of a slot that one of the two older passes in flight opens
     - not checked, because the slot was not valid at R2 and its row is
       forwarded
   * - damaged row of a slot that is not valid
     - not flagged. The allocation that opens the slot again rewrites the
       row with its parity
   * - core reset
     - tag rows are not cleared, every slot closes and passes in flight are
       dropped without a report. A slot is valid only after its allocation
       has written its row, so a row not written since the reset is never
       flagged
   * - damage in bit 32 alone
     - flagged, with the function unchanged
   * - damage in a data bit [31:0]
     - flagged, and the compares and the merge use the damaged word
   * - parity error and cause 5 or 6 of the same pass
     - cause 7 is reported, the other error is not. A cause 6 pass still
       drains. A cause 5 is not raised again, because the warp's last
       branch has been taken and no further pass of the warp follows, so
       the warp waits without a report until a core reset or until software
       reads ``ERRCAP`` (cause 7) and resets the core. Cause 1 to 3 never
       meets a parity error, since a dropped return is not checked

Cost
~~~~

The patch changes ``rtl/ws_reconv.sv`` and ``rtl/ws_sched.sv``. It adds
four flip-flops per scheduler (``r3_parity_error`` with a synchronous reset
and ``r3_parity_slot[2:0]``, on ``core_clk`` without a clock gate), and no
macro and no port of ``lestes_ws``. ``ws_reconv`` gains
one output, ``tag_parity_error[7:0]``, to ``ws_sched``. Per scheduler the
logic is one 32-input XOR tree on the write data, eight 33-input XOR trees
on the tag read data, their qualification, a priority encoder of eight
flags, the four flip-flops, and a select in front of the error registers.

.. list-table:: Synthesis with the flow's settings, ``WARPS`` = 24 (run ``parity_precedence``)
   :header-rows: 1

   * - item
     - frozen RTL
     - ECO RTL
     - difference
   * - cells
     - 133,685
     - 134,245
     - +560
   * - standard-cell area
     - 18,861.5 um2
     - 18,970.0 um2
     - +108.5 um2 (+0.6%)
   * - flip-flops, clock gates and macros
     - 14,078
     - 14,086
     - +8

In the frozen layout the ECO adds 737 cells (109.1 um2, 0.33% of the core
area) and removes 35, and 587 of the new cells lie in the channels beside
the tag RAMs. The check runs in parallel with the R3 compares and adds one
load to each tag read bit [32:0].

.. list-table:: Netlist changes per scheduler (``u_sched0``, ``u_sched1``)
   :header-rows: 1

   * - object
     - change
   * - ``error_valid``, ``error_cause[2:0]``, ``error_warp[4:0]``,
       ``error_split[2:0]``
     - new next-state logic (``error_cause[3]`` stays constant 0)
   * - ``u_reconv.u_rtag_ram0.u_macro`` to ``u_reconv.u_rtag_ram7.u_macro``,
       pin ``wdata_in[32]``
     - driven by the write parity instead of the constant 0
   * - tag read data ``u_reconv.u_rtag_ramK.rd_data[32:0]``
     - one more load each, into the check
   * - ``r3_parity_error``, ``r3_parity_slot[2:0]``
     - new flip-flops. The ECO places them with the check and links no scan
       chain through them, because the frozen chains, their order and their
       balance stay as they are. Scan therefore neither loads nor observes
       them, and the check's logic is not tested by scan
