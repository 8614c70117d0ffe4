Lestes-WS interface
===================

This page gives what is seen at the ports and registers of ``lestes_ws``.
Behaviour behind the ports is given in :doc:`spec`.

Ports
-----

Every input is registered at the block edge and every output comes from a
flip-flop, so no path runs from an input to an output. Budgets count from
the mean clock arrival at the port registers.

.. list-table:: Issue, per scheduler (prefix ``iss0_``, ``iss1_``), ``core_clk``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``valid``
     - out
     - 1
     - an issue is offered; cleared asynchronously by ``core_rst_n``
   * - ``ready``
     - in
     - 1
     - the issue is taken when ``valid`` and ``ready`` are both high at a
       rising edge (budget 530 ps)
   * - ``warp``
     - out
     - 5
     - warp number
   * - ``split``
     - out
     - 3
     - split number; name it in returns and events
   * - ``pc``
     - out
     - 30
     - instruction word address
   * - ``mask``
     - out
     - 32
     - active threads, never empty

The payload is stable while ``valid`` is high and ``ready`` low. Outputs
have a budget of 470 ps.

.. list-table:: Return from decode, per scheduler (prefix ``ret0_``, ``ret1_``), ``core_clk``, 590 ps
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``valid``
     - 1
     - a return, accepted in that cycle; there is no ready
   * - ``warp``, ``split``
     - 5, 3
     - as issued
   * - ``kind``
     - 2
     - 0 plain, 1 branch, 2 exit, 3 reserved
   * - ``mask``
     - 32
     - the issued mask
   * - ``next_pc``
     - 30
     - the fall-through PC
   * - ``taken``
     - 32
     - branch only: threads that take the branch
   * - ``target``
     - 30
     - branch only: the taken PC
   * - ``pdom``
     - 30
     - branch only: post-dominator PC, all ones when every path exits

.. list-table:: Scoreboard events, per scheduler (prefix ``sb0_``, ``sb1_``), ``core_clk``, 530 ps
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``stall_valid``, ``stall_warp``, ``stall_split``
     - 1, 5, 3
     - stall the split
   * - ``release_valid``, ``release_warp``, ``release_split``
     - 1, 5, 3
     - release the split

.. list-table:: Warp launch (prefix ``launch_``), ``core_clk``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``valid``
     - in
     - 1
     - a launch is offered (640 ps)
   * - ``ready``
     - out
     - 1
     - registered; cleared asynchronously by ``core_rst_n`` (470 ps)
   * - ``sched``
     - in
     - 1
     - scheduler 0 or 1
   * - ``warp``
     - in
     - 5
     - warp number
   * - ``pc``
     - in
     - 30
     - start PC
   * - ``mask``
     - in
     - 32
     - threads of the warp

The AHB-Lite slave (prefix ``ahb_``, ``fabric_clk``, 1.25 ns each way) has
the usual signals ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``,
``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]`` and
``hready`` in, and ``hreadyout``, ``hrdata[31:0]`` and ``hresp`` out.
``hburst`` and ``hprot`` are not used.

The scan ports are ``scan_en`` and 14 chains ``scan_in[13:0]`` and
``scan_out[13:0]`` (2.5 ns each way in shift). In functional mode
``scan_en`` must be low.

Clocks and resets are ``core_clk``, ``fabric_clk``, ``core_rst_n`` and
``fabric_rst_n``, the resets active low and asynchronous to both clocks.
``core_rst_n`` must stay low for at least two ``core_clk`` cycles and
``fabric_rst_n`` for at least two ``fabric_clk`` cycles, so that each
synchronizer sees its reset.

Registers
---------

Every access is an aligned word (``hsize`` = 2, ``haddr[1:0]`` = 0). Any
other size, an unaligned or unmapped address or a write to a table gets a
two-cycle ERROR response and has no effect.
Writes to read-only registers are ignored with an OKAY response. ``IDLE`` and
``BUSY`` transfers get a zero-wait OKAY response. Accesses that cross to the
core insert wait states.

.. list-table:: Registers (byte address)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C575331
     - answered by the fabric side, also during a core reset
   * - 0x0004
     - ``STATUS``
     - RW1C
     - 0
     - [0] ``ERR0``, [1] ``ERR1``, write one to clear; [31] ``CORE_RESET``,
       read-only
   * - 0x0008
     - ``CTRL``
     - RW
     - 0x3
     - [0] ``EN0``, [1] ``EN1``: the pick of that scheduler runs. A write
       takes effect in scheduler 1 one ``core_clk`` cycle after scheduler 0
   * - 0x000C
     - ``CONFIG``
     - RO
     - ``WARPS``
     - [5:0] ``WARPS``
   * - 0x0010
     - ``ERRCAP0``
     - RO
     - 0
     - [3:0] cause, [8:4] warp, [11:9] split (0 for a launch)
   * - 0x0014
     - ``ERRCAP1``
     - RO
     - 0
     - as ``ERRCAP0``, scheduler 1
   * - 0x0020 to 0x0030
     - counters, scheduler 0
     - RO
     - 0
     - 0x20 issues taken at the port, 0x24 returns, 0x28 divergent
       branches, 0x2C merges, 0x30 serial slots
   * - 0x0040 to 0x0050
     - counters, scheduler 1
     - RO
     - 0
     - as for scheduler 0
   * - 0x4000 to 0x7FFF
     - tables, scheduler 0
     - RO
     - --
     - see below
   * - 0x8000 to 0xBFFF
     - tables, scheduler 1
     - RO
     - --
     - see below

While the core is in reset, a read of ``STATUS`` returns 0x80000000 with
OKAY, and every other access except ``ID`` gets an ERROR response.
``CORE_RESET`` is the core reset as seen through a synchronizer on
``fabric_clk``. A request that was still high when the core reset ended gets
an ERROR response and has no effect, so a core reset too short for the
fabric side to see never leaves an access waiting.

After a fabric reset ends, the fabric side waits seven ``fabric_clk`` cycles
and then for the acknowledge of any older request to fall before it starts
a crossing, so an access right after the release gets extra wait states.
Only ``wdata[1:0]`` crosses, since ``CTRL`` and ``STATUS`` have no wider
writable field. ``hrdata`` is undefined until the first read completes.

Tables
~~~~~~

Within a scheduler's table window the offset ``haddr[13:0]`` selects a table
with bits [13:11], an entry with bits [10:3] (warp in [10:6], split or slot
in [5:3]) and a word with bit [2]. Entries of warps at or above ``WARPS``
read as zero. Tables 6 and 7 are unmapped.

.. list-table:: Tables
   :header-rows: 1

   * - [13:11]
     - table
     - word 0
     - word 1
   * - 0
     - split RAM row of (warp, split)
     - row bits [31:0]
     - row bits [63:32]
   * - 1
     - mask RAM row of (warp, slot)
     - row bits [31:0]
     - row bits [63:32]
   * - 2
     - tag RAM row of (warp, slot)
     - row bits [31:0]
     - row bits [45:32] in [13:0], where [0] is the stored parity in the
       tag parity ECO
   * - 3
     - split flip-flops
     - [0] valid, [1] busy, [2] stalled, [3] held, [4] link_valid,
       [7:5] link, [8] parked, [9] inherit. A parked split reads with
       ``stalled`` set
     - zero
   * - 4
     - slot flip-flops
     - [0] valid, [1] serial, [2] same_pc, [3] phase, [4] drain,
       [5] parent_valid, [8:6] parent, [11:9] pdom_slot
     - zero
   * - 5
     - warp state (split or slot field ignored)
     - ``live`` mask
     - [2:0] the split picked last in the warp (7 after a core reset)

A RAM row that was never written reads as whatever the macro holds. When a
slot closes, only its ``valid`` and ``drain`` bits clear. Its ``serial``,
``same_pc``, ``phase``, ``parent_valid`` and ``parent`` fields keep their
values until the slot is opened again, and a read returns them.
``pdom_slot`` is worked out on each read from the parent chain as it stands
then.

Meeting requests
----------------

.. list-table:: Requests on one resource in one cycle
   :header-rows: 1

   * - case
     - outcome
   * - a return and a stall or release of the same split
     - events accepted up to three cycles after the return are applied
       first; the return then uses the new ``stalled`` bit
   * - a stall and a release of one split in one cycle
     - the split is stalled
   * - a pick and a stall of the split in one cycle
     - the pick is issued; the split is stalled afterwards
   * - two returns of one warp one or two cycles apart on one slot,
       tag row or mask row
     - the younger sees the older's writes by forwarding, in order of
       acceptance
   * - a launch and a return that both need a split RAM write port
     - the return wins; the launch uses the other RAM's port or waits
   * - a deferred row write and a launch that both need an idle port
     - the deferred row write wins
   * - a table read and a write of the same row
     - the read waits for a cycle without that write; order with other
       writes is free
   * - an AHB crossing and a core reset
     - ERROR response; the core side drops the request
   * - an AHB crossing and a fabric reset
     - the transfer is lost with the fabric; a write that the core has
       seen completes with the data as written
   * - a return and a launch that both report an error
     - the return's error is captured
   * - an error and a ``STATUS`` write that clears its ``ERR`` bit
     - ``ERR`` stays set, and ``ERRCAP`` captures the error

Resets at the ports
-------------------

.. list-table:: Ports during and after each reset
   :header-rows: 1

   * - port
     - during ``core_rst_n`` low
     - after its release
     - during ``fabric_rst_n`` low
   * - ``iss*_valid``
     - low at once
     - low until a launched warp issues
     - unaffected
   * - ``ret*``, ``sb*``
     - ignored
     - accepted; returns before any issue are dropped (cause 1)
     - unaffected
   * - ``launch_ready``
     - low at once
     - low for 64 cycles after the synchronized release
     - unaffected
   * - ``ahb_*``
     - ``ID`` and ``STATUS`` reads OKAY, others ERROR
     - as during the reset until ``STATUS.CORE_RESET`` reads 0, within 12
       ``fabric_clk`` cycles of the release; then normal
     - from the third ``fabric_clk`` edge after the fall, ``hreadyout`` high
       and no transfer sampled

Tag parity ECO
--------------

The tag parity ECO changes what you see at the registers in the ways listed
here, and in no other. It adds no port, no register and no field that you
can see, and the
frozen design behaves as described above. The rule of the check is given in
:doc:`spec`, section "Tag parity ECO".

.. list-table:: Registers in the tag parity ECO
   :header-rows: 1

   * - register or table
     - frozen design
     - tag parity ECO
   * - ``STATUS.ERR0``, ``ERR1``
     - never set by a tag row
     - set by a cause 7 report of that scheduler
   * - ``ERRCAP0``, ``ERRCAP1``
     - cause 7 never appears
     - cause 7, warp of the pass, split field = lowest flagged slot, if
       ``ERR`` was clear
   * - table 2, word 1, bit 0
     - row bit 32, written zero
     - row bit 32, the XOR of row bits [31:0] as written, with [13:1] zero

A row that was never written reads as whatever the macro holds, so its bit
32 need not match its bits [31:0].

.. list-table:: Parity errors against other requests (tag parity ECO)
   :header-rows: 1

   * - case
     - outcome
   * - a damaged tag row and a tag write to that row by a return one or two
       cycles older, in one lookup
     - no report, and the written word is used and replaces the damaged
       row
   * - a damaged tag row of a slot that closes in the same pass, or in one
       of the two older passes in flight
     - cause 7 is reported, and the release proceeds with the word as
       read
   * - a damaged tag row of a slot that is not open
     - no report
   * - a core reset
     - tag rows keep their content. No slot is open after the reset, and a
       slot opens only by writing its row, so rows not written since the
       reset never report
   * - a cause 7 and a cause 5 or 6 of the same pass
     - cause 7 is reported (and captured if ``ERR`` was clear), and the
       other error is not
   * - a cause 7 while ``ERR`` is set
     - not captured, since ``ERRCAP`` keeps the first error
   * - a cause 7 and a launch error in one cycle
     - the cause 7 is captured, as every error of a scheduler is ahead of a
       launch error
