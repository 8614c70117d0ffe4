vt_trial
========

Trial of the threshold-swap stage (``flow/scripts/vt_swap.tcl``, ``make
vt_swap``) on the routed database of :doc:`eco_pass` (``5_3_eco_route.odb``,
RTL ``1b1635a``). The platform's R, L and SL flavours of a cell share one
layout but for the threshold layers (the LEF macros differ only in those
layers), so a flavour change keeps placement and wiring and needs no
routing. The stage is not in the chain to the GDS: the final stage still
reads ``5_3_eco_route.odb``, since no run of the stage has written its
database yet (see below).

Two runs, each on 8 threads, on the flow's extraction read for both
corners. From the second run's log (the first gave the same figures up to
the point where it stopped)::

    slow   setup WNS    -58.0 ps  TNS   -14437.5 ps   hold WNS     35.7 ps
    fast   setup WNS    179.5 ps  TNS        0.0 ps   hold WNS      5.1 ps
    LVT 27.9 %, RVT 60.0 %, SLVT 12.2 %
    vt_swap: setup round 1: 994 endpoints under the margin, 2477 cells made SLVT
    vt_swap: setup round 2: 139 endpoints under the margin, 94 cells made SLVT
    ...
    vt_swap: setup round 6: 68 endpoints under the margin, 19 cells made SLVT
    slow   setup WNS    -28.4 ps  TNS     -480.4 ps   hold WNS     23.9 ps
    fast   setup WNS    181.0 ps  TNS        0.0 ps   hold WNS      5.1 ps
    LVT 26.8 %, RVT 59.1 %, SLVT 14.1 %
    vt_swap: 11 pins within 3% of the slew limit, 4 drivers made SLVT, 0 pins left

So data-cell swaps alone took setup at SS from -58.0 to -28.4 ps and TNS
from -14.44 to -0.48 ns, with hold at FF unchanged (+5.1 ps) and SLVT at
14.1% of cells (limit 35%); no pin is left within 3% of the 320 ps slew
limit at SS. These are the flow's figures, not sign-off's.

What is left. An interactive OpenROAD session on the same database with the
same swaps listed the 49 endpoints still under 0 ps: 46 are
``pre_parent``/``pre_skip`` registers of both reconvergence tables fed from
the ports ``ret0_valid`` and ``ret1_valid`` (worst -28.4 ps,
``u_sched1.u_reconv.pre_parent[7]``), whose paths are already SLVT from the
port on; the other three are internal and within 1.1 ps. The port paths
start at the specification's input budget (590 ps after the reference
register's clock) and then fan the return out to every warp's slot logic.
Their capture registers sit on ten leaf buffers of the free register tree
with 5 to 13 sinks each, whose launch setup slack is 42 to 124 ps and hold
slack 9 to 26 ps.

Clock step (step 3 of the stage). In the first run, ``clkbuf_8_74__f_core_clk_regs``
(L to R) took the worst endpoint from -28.4 to -21.1 ps, and its parent
``clkbuf_5_9_0_core_clk_regs`` (L to R, 41 sinks) to -11.7 ps, with every
sink keeping its margins. The next trial stopped OpenSTA::

    stl_vector.h:1149: ... std::vector<sta::TableBlock<sta::Edge>*> ...
    Assertion '__n < this->size()' failed.
    Signal 6 received

The second run, with the clock step off (``VT_CLOCK_LEVELS`` = 0), stopped
with the same assertion at the first timing query after the slew step,
which lowers the design's slew limit for its report and puts it back. The
cause is not found; neither run wrote ``5_4_vt_swap.odb``. Next: rebuild
the timer's graph (or query by pin properties only) between steps, and then
take the stage into the chain ahead of the final stage.

Not done: the stage's own checks (a flavour twin of another size or with
other pins, a slew report line naming a cell that the database lacks) have
not been seen to fail on a damaged input, and the stage has no case among
the flow checks yet.
