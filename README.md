# Lestes-WS

Lestes-WS is the warp scheduler of one shader core: two issue schedulers of
`WARPS` warps each (32 threads a warp), which track divergence with a split
table and a reconvergence table instead of a stack, so that every open path
of a warp can issue. It is implemented flat in ASAP7 at 850 MHz with 24
two-port register-file macros. The specification is [doc/spec.rst](doc/spec.rst)
and the ports and registers are in [doc/interface.rst](doc/interface.rst).

## Status

The design is **not signed off**: the frozen design fails one sign-off check (port skew at SS, 65.3 ps against 58.8) and the tag parity ECO has no routed database, and release 1.0 has not been made.

The RTL of this tree carries these mends made after its freeze, each with a
bench test that fails on the RTL before it (specification, RTL freeze): an
AHB crossing raises its request two `fabric_clk` edges after loading its
address and data, so that a fabric reset in the data phase of a write loses
the write instead of writing the reset master's `hwdata`; a drain whose
slot an older pass has already released changes no slot and frees its kept
split, instead of releasing the slot a second time; cause 6 is raised only
while the emptied slot's parent is still open, and a split that ends below
no open slot passes its token to the lowest-numbered valid split of the
warp (`drain_closed_parent`); and three RTL assertions that stopped the
simulation on specified input are qualified. A read of the slot state
(table 4) now selects its lookup from flip-flops, for the worst setup path
of `chain_signoff`.

The figures of this section come from runs of this tree's RTL (`6fdb10d`):
the layout of run `leaf_pass` with the flow of commit `588b921` and its
sign-off at commit `e0c6583` (run `leaf_signoff`). Later commits change
the run records and documents.

**Layout and sign-off of this tree's RTL.** Run `leaf_pass`
([runs/leaf_pass.rst](runs/leaf_pass.rst)) took the stages of `heir_pass`
up to stitching (built from an empty build folder with the flow of
`60413a3`, [runs/heir_pass.rst](runs/heir_pass.rst)) and ran the clock
tree and every stage after it to the GDS with the routing stage's clock
split choosing its nets by the clock pins of registers only (`0eed264`):
after the clock tree setup +0.1 ps at SS and hold +4.0 ps at FF; at the
end of the routing stage setup +33.5 ps and hold +8.9 ps, no overflow;
detailed routing in 163.5 minutes with 0 violations; on the flow's
extraction setup -18.7 ps, which the ECO stage's 207 threshold swaps
brought to **+5.9 ps**, hold +5.7 ps at FF. The sign-off command on its
final database (run `leaf_signoff`,
[runs/leaf_signoff.rst](runs/leaf_signoff.rst), with `--record`, so
`runs/signoff.csv` holds its figures) reads **SIGNOFF FAIL** on one
class of 28: 27 pass, among them slack (setup +5.9 ps at SS, hold +5.7 ps
at FF, every corner met), LVS, DRC, static IR drop (1.83% on VDD),
electrical, equivalence, gate-level simulation, coverage and mutants;
clocks fails on the port skew at SS on `core_clk`, **65.3 ps** against
58.8, on 1 of 1,107 port registers (`u_sched1.event_stall_split[2]`,
443.6 ps against the mean of 378.3 ps). The routing stage's split put one
more buffer on that register's clock when it split its leaf net
(`clknet_8_22__leaf_core_clk_regs`, 41.5 ps on global-route parasitics);
no pending row covered it, and one was written after the run. The
project's own checks pass: scan shift, four-state simulation, and the
layout figures, with the register-file clock pins within 46.8 ps of the
flops' mean at SS (74.2 ps in `heir_signoff`). The ECO stage on the
database of `leaf_pass` was followed by the tag parity ECO's placement
stage (changed endpoints +1.3 ps on global-route parasitics, 29 start
cells removed, which `make parity-except` wrote into the `[frozen]`
except list); its route did not run.

The tag parity ECO's placement stage ran on a copy of the ECO-stage
database of `heir_pass` with this tree's ECO flow (run `parity_apply`,
[runs/parity_apply.rst](runs/parity_apply.rst)): the check's flag is now
registered without the pass's late `apply` term and qualified by
`r3_apply` in R4, so its cones no longer rebuild the R3 cause logic (682
cells and 8 new flip-flops added, 30 start cells removed, no start cell
moved), and the changed endpoints read **-3.3 ps** on global-route
parasitics (-347.4 ps with the earlier patch, run `parity_heir`). The
stage routes the whole design globally for its repairs and then gives
every net whose pins are those of the start the frozen routing's global
routes again (147,580 nets), so that the detailed router follows the
frozen routing for them; the fresh global route had detoured start nets
(worst start endpoint -415 ps on its parasitics in `parity_heir`, -136.4
ps here, where those nets keep their frozen guides for the route). The
ECO's detailed routing, threshold swaps, fill, GDS and sign-off have not
run for this RTL, on that database or on the database of `leaf_pass`.

The RTL was changed after its freeze at `1b1635a`, each change with its
reason in the specification's RTL freeze section: the return is registered
at its port (return to eligible in 5 cycles of the allowed 6), the mask RAM
read-gate enable comes from flip-flops and the forwards moved ahead of the
compare, the slot token guarantees that every program whose nesting
depth on one path is at most eight completes (review rows 20 to 26 in
[doc/design_review.rst](doc/design_review.rst)), flop-table reads have a
lookup of their own (`ded99e2`), and `e48b627` decodes the R4 pass selects
to one-hot registers, builds the drain link as an AND-OR, selects the R3
mask late and loads launch entries off `launch_valid`. The outline stays
the frozen one (core 144.288 x 230.040 um, die 34,005 um2).

The late change, tag parity, is written as an ECO: the RTL and bench
patches in `eco/`, the specification's Tag parity ECO section, the flow in
`flow/parity.mk` and the configuration `signoff/lestes_ws_eco.toml`. The
check in R3 missed by about 450 ps, so its result is registered in four
new flip-flops per scheduler, qualified by the registered `apply` of the
pass, and reported with the pass's other errors, ahead of them. The change was asked for with no new register, so this
departure stays open. The hand-off views (`make handoff`) were built and
checked from the frozen swapped database of an earlier RTL (`swap_signoff`),
not from a signed-off ECO ([runs/handoff_swap.rst](runs/handoff_swap.rst)).

![floorplan of the placed design](runs/layout_plan.svg)

The picture is the placed and stitched design of run `heir_pass`: the
24 register-file macros in blue, the standard-cell density in grey and the
signal pins in red on the east and north edges (`make picture-plan`, drawn
by `scripts/layout_svg.py`). The routed layout of the same run is
[runs/layout_final.png](runs/layout_final.png) (`make picture-final`).

The figures below come from the sign-off of `heir_pass` (run
`leaf_signoff`) of run `leaf_pass`, the RTL of `6fdb10d`, this tree's RTL, unless their source
names another run.

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.176 ns, WNS >= 0 | +5.9 ps (`u_sched0.u_split_table.pre_link[2]`), after 207 threshold swaps | sign-off, run `leaf_signoff` |
| hold at every corner | >= 0 | +5.7 ps at FF, +18.9 ps at TT, +28.5 ps at SS | sign-off, run `leaf_signoff` |
| data slew | at most 320 ps | pass at every corner | sign-off, run `leaf_signoff` |
| capacitance, fanout | Liberty and SDC limits | capacitance passes; neither Liberty nor the SDC limits fanout | sign-off, run `leaf_signoff` |
| clock-pin slew at TT | at most 60 ps | pass (49.1 ps in `heir_signoff`; this run's figure not read out) | sign-off, run `leaf_signoff` |
| port skew | 5% of the period (58.8 ps) | **65.3 ps at SS on 1 of 1,107 port registers** (`u_sched1.event_stall_split[2]`); TT and FF pass | sign-off, run `leaf_signoff` |
| register-file clock arrival | within 60 ps of the flops' mean | 46.8 ps at SS, 25.0 ps at FF | own layout figures, run `leaf_signoff` |
| static IR drop | at most 2% per rail | VDD 1.83%, VSS passes (register-file power from their views, so estimates) | sign-off, run `leaf_signoff` |
| DRC, LVS, antennas | clean | pass; LVS traces metal to the cells' pins (no device extraction in this kit), DRC on 72 of 360 windows; no antenna rules in the kit | sign-off, run `leaf_signoff` |
| routing | no violation | 0 router violations, 0 antenna violations, no global-route overflow | flow, run `leaf_pass` |
| issue and return rate | 2.0 and 2.0 per core clock | 2.00 and 2.00 | bench `+test=workload`, sign-off run `leaf_signoff` |
| return to eligible | at most 6 cycles | 5 cycles, asserted in the RTL and checked by the bench | bench, all runs |
| pick to issue port | at most 4 cycles | 3 cycles, asserted in the RTL | bench, all runs |
| forward progress | a legal warp completes | every program with nesting depth at most 8 on one path (specification, Out of slots); `switch8`, three 32-way switch cases and the review's cases pass; a program past the depth reports cause 5 | bench |
| SLVT share | at most 35% | 11.1% of the cells after the swaps | own layout figures, run `leaf_signoff` |
| utilization, aspect | 56%, 1.6:1 long side east | 67.44% of the frozen outline with fill counted after routing; 1.594 | run `leaf_signoff` |
| outline | from the first synthesis at 56% | core 144.288 x 230.040 um, die 146.448 x 232.200 um (34,005 um2), frozen | run `first_pass` |
| cells | about 49,000 | 137,277 synthesized (flow's count), 152,270 after routing (`WARPS` = 24) | run `leaf_pass` |
| coverage | 90% of lines and branches | pass | sign-off, run `leaf_signoff` |
| mutants | 85% of 30, 70% of 20 in control | pass; survivors 93 and 100 in control, listed below | sign-off, run `leaf_signoff` |
| tag parity ECO | same limits, outline, pins and macros kept | on the database of `leaf_pass`: 1,358 cells added, 8 of them new flip-flops, 29 removed, no start cell moved; the change's endpoints +1.3 ps on global-route parasitics; not routed, not signed off | placement stage after run `leaf_pass` |

`WARPS` is 24, the value in the allowed range (24 to 32) nearest the
estimate of about 49,000 cells, which the design misses by a factor of 2.8
(see [runs/trial_w32.rst](runs/trial_w32.rst)).

### Stage times

Wall time and peak memory of each stage, from `build/flow/reports/times`,
on 8 threads (detailed routing on 12). Run `heir_pass` built this tree's
RTL with the flow of `60413a3` from an empty build folder, in a working
clone beside other runs (see its record). Run `leaf_pass` took a copy of
its stages up to stitching and ran the tree stage and everything after it
with the flow of `588b921`; it ran nothing heavy beside detailed routing.
Memory is GNU time's peak in KiB divided by 10^6. Earlier runs are in
[runs/](runs/index.rst).

| stage | `heir_pass` | `leaf_pass` |
|---|---|---|
| synthesis | 8.5 min, 1.0 GB (6.8 min when run again, same database) | 8.5 min, 1.0 GB (run again, same database) |
| floorplan, macros, taps, pins, grid, scan swap | 2.3 min, 1.7 GB | copied from `heir_pass` |
| constraints of both modes | 2.5 min, 1.3 GB | copied |
| global placement | 65.3 min, 3.0 GB (two routability rounds) | copied |
| placement repair, detailed placement, stitching | 4.2 min, 2.1 GB | copied |
| clock tree and repair | 20.4 min, 4.6 GB | 20.7 min, 4.6 GB (the same figures) |
| global routing and repair | 63.4 min, 7.9 GB (second attempt, beside CI; 64.3 min for the first) | 83.5 min, 7.9 GB (beside the ECO's placement stage and CI) |
| detailed routing (12 threads) | 140.8 min, 46.9 GB, 0 violations | 163.5 min, 47.0 GB, 0 violations |
| ECO stage, threshold swaps | 6.9 min, 9.4 GB (322 swaps) | 8.1 min, 9.4 GB (207 swaps) |
| fill, final views and GDS | 5.9 min, 6.3 GB | 6.7 min, 6.3 GB |
| sign-off command, 12 jobs | 54 min (run `heir_signoff`, beside the ECO's start and placement stages) | 69 min (run `leaf_signoff`, beside the ECO's synthesis, start and placement stages) |

No run meets the 4.5 hours asked for: `heir_pass` took 5 hours 20
minutes of stage time from synthesis to the GDS, and `leaf_pass`, counted
with the copied stages, about 6 hours 5 minutes; the sign-off command
takes about one hour more. Detailed routing is the largest stage; its
first three passes left 61,352, 16,825 and 14,594 violations in
`leaf_pass`, and the router's memory grows to the machine's 47 GiB, so
nothing else can run beside it.

### Closed

- Specification, interface, integration notes and the review table
  ([doc/](doc/)), with the forward-progress rule, its proof and its review.
- Full-size RTL, reference model and self-checking bench: the twelve bench
  runs pass, with the workload at 2.0 issues and 2.0 returns per clock,
  `switch8` included. Coverage (99.0% of lines, 98.6% of branches) and
  mutants (30 of 30, 18 of 20 in control) pass on the RTL and bench of this
  tree (CI of commit `2466083`, and of `25eee6b`). The `drains` test reaches the drain link of every warp as the
  first kept warp, and was seen to fail on four broken copies of the link.
- Mends of this tree, each with bench tests that fail on the RTL before it
  and pass after: `fabric_reset_ctrl` and `fabric_reset_status` (a fabric
  reset that cuts a `CTRL` or `STATUS` write in its data phase, at ten and
  four fall times), `core_reset_queue` (core resets with picks waiting
  behind a backpressured issue port, which stopped on the assertion
  `pick_to_port`), and `second_drain`, `drain_end` and `drain_arrival`
  (drains that meet a slot already released or a warp already emptied,
  swept over decode latency and return distance; the first issued every
  instruction from the pdom twice), and `drain_closed_parent` (a drain
  that empties its slot after the parent has closed, 36 points over decode
  latency and return distance; it stops on `slot_released_by_holder` on
  the RTL of `f51c042`, reads slot P of table 4 as valid 0 and drain 1
  there with the assertions off, and stopped on `token_passed` on the
  RTL of `d5d2c64`). The reference model evaluates a drain at the RTL's
  cycle and in its search order, which the specification leaves free, and
  passes the token of a split freed below a closed parent as Out of slots
  gives.
- The documents state the reset widths, the launch and issue timing, the
  round-robin pointers after a reset, the order of return causes, what the
  issue counter counts, and the meeting of an error with a `STATUS` write.
- RTL changes after the freeze, each with its reason, and the RTL's
  assertions for the token and the new return stage, each seen to fail on a
  broken copy.
- Scan chains stitched by placement, 13 on `core_clk` and one on
  `fabric_clk`, checked by `make check-floorplan`.
- This tree's RTL built from an empty build folder to the GDS (`heir_pass`,
  5 hours 20 minutes of stage time): no global-route overflow, no router
  violation and no antenna violation, with each stage's time and peak
  memory recorded.
- The ECO stage's threshold swaps keep every wire: they are applied to a
  copy of the routed database read from its file, since the global router's
  incremental update removes the wires of every net that a swap touches.
- Sign-off of this tree's RTL (`leaf_signoff`): every class but clocks
  passes, setup and hold at every corner among them (+5.9 ps at SS, +5.7
  ps at FF), with LVS, DRC, IR drop, electrical, equivalence, gate-level
  simulation, coverage and mutants; the port skew of one register at SS is
  open (below). The project's scan shift, four-state simulation and layout
  figures pass on the same database.
- Constraints for `func` and `shift`; `signoff run --early` passes on the
  placed database; every flow check is shown to stop on a damaged input.
- The project's own checks: scan shift simulation, four-state simulation
  (in CI) and layout figures, each seen to fail on the bad input kept in
  `tests/cases/owncheck/`.
- The `[frozen]` except list of the ECO's sign-off must be the list of
  cells that the ECO stage removed from the same start database: `make
  signoff` and `make signoff-parity` stop while the two differ (`make
  parity-except-check`), `make parity-except` writes the stage's list into
  the configuration, and the flow checks show the check failing on another
  list and another start. The list in the configuration is that of the ECO
  stage on the ECO-stage database of `leaf_pass` (29 cells), written by
  `make parity-except` after its placement stage.
- The tag parity ECO's placement stage ends: it removes the start's wires
  and routes the whole design globally (no overflow, 50.52%), and its
  repairs work the change's endpoints only, 24.9 minutes in all on the
  database of `heir_pass`. Its routing stage stops unless every signal net
  is unwired and global routes exist, and the exceptions of the repairs
  must be gone after them; `make check-parity-checks` shows each of the
  three failing on a damaged database (cases `wired`, `no_guides` and
  `false_kept`), beside the checks of the new flip-flops.
- The tag parity ECO's RTL patch (check registered, cause 7 first), bench
  patch and specification. The patched bench runs the frozen bench's runs
  of `design.json`. On the patched copy of commit `3fedd8a`
  the twelve runs pass in the sign-off command's bench check of the ECO
  configuration; its parity run was not run on it. On the patched copy of
  `e48b627` every bench run and the parity run passed (seeds 1 to 6); the
  parity run reaches drain passes,
  parity errors beside cause 5 and cause 6, dropped returns and damaged data
  bits in use, and kills eight throw-away mutants. The ECO flow creates the
  new flip-flops, and its checks of them are each seen to fail on a damaged
  input (`make check-parity-checks`).
- The routing stage's hold chains read their slack bound in the library's
  unit and go in on placement parasitics: on the tree database of
  `chain_pass` they took 2,096 endpoints in 4.2 minutes, and
  `repair_timing -hold` then found 24 (1,863 in `chain_pass`), in 1.6
  minutes (run `hold_trial`).
- CI runs the function checks and the flow checks beside the flow: 22.3
  minutes for a clean clone of commit `330bdc4` with an empty `HOME`, all
  seven steps passing (coverage, bench with `drain_closed_parent`,
  mutants). Later commits change the pending rows, the ECO's except list,
  the run records and the README.

### Open

- The port skew at SS on `core_clk` is **65.3 ps** against 58.8 in
  `leaf_signoff`, on 1 of 1,107 port registers
  (`u_sched1.event_stall_split[2]`, 443.6 ps against the flops' mean of
  378.3 ps; pending row). Cause, from the routing stage's log: its clock
  split (registers' clock pins only, `0eed264`) split that register's
  leaf net `clknet_8_22__leaf_core_clk_regs` (41.5 ps on global-route
  parasitics) with two buffers, which puts one more buffer on its clock.
  The split keeps no budget for port registers' arrival. In `heir_signoff`
  (split on gate nets too) the skew was 68.4 ps. A split that holds port
  registers' arrival, and the routing stage and detailed route after it,
  are not run.
- `make signoff` from a clean checkout takes more than the 4.5 hours
  asked for: 5 hours 20 minutes of stages from synthesis to the GDS in
  `heir_pass`, about 6 hours 5 minutes counted for `leaf_pass`, and about
  an hour of sign-off after it, with the tag parity ECO's stages between
  them. Detailed routing is the largest stage (140.8 and 163.5 minutes)
  and its memory reaches the machine's 47 GiB, so nothing else can run beside
  it. The tree stage's hold repair has no working bound: with the
  register-file chains of `d9ba68b` it met hold by pass 500 and then
  chased its margin past pass 1,750 (`tree_rerun`).
- The tag parity ECO has no routed database, GDS or sign-off for this
  RTL (pending row `lestes_ws_eco:frozen`). Its route is a full detailed
  route (140 to 165 minutes at the machine's whole memory), which did not
  fit in the session after the frozen design's layout and sign-off. The
  frozen guides it keeps for the start's nets have not yet been routed,
  so their effect on the start's timing is not measured; the stage's own
  timing of the start is read on its fresh global routes (-136.4 ps in
  `parity_apply`), which the held start cannot mend.
- A crossed AHB access takes two more `fabric_clk` cycles than before the
  fabric-reset mend. No document gives the access latency as a number, and
  none of the bench's checks depends on it.
- A fabric reset that falls within the capture flop's resolution window of
  the edge that loads a crossing's data is seen at that edge as not yet
  asserted, so the write completes with what `hwdata` carries at that
  edge, which a master reset at the same instant may already have changed.
  No document states this.

- Detailed routing given a routed database works over the whole die and
  grows by about 5 GB a minute in its first pass, under jemalloc as under
  the C library's allocator, so the route of a few touched nets needs the
  memory of a full route and more (`route_memory`). The ECO route is
  therefore a full route from the guides.
- `-max_passes` and `-max_iterations` do not bound `repair_timing
  -sequence vt_swap`, and `-max_passes` does not bound setup repair either
  (the ECO repair went past 1,000 iterations); the ECO repair's bound of 330
  iterations with `-max_iterations` held in `eco_repair_pass`.
- Buffering moves of setup repair fail on the routed database
  (`RSZ-0075`, `makeBufferedNet failed`), so the ECO repairs only size,
  swap pins and clone.
- The new flip-flops of the tag parity ECO sit on clock leaves of the error
  registers and on no scan chain, which leaves the check's logic untested by
  scan, an exception of the scan rule (review row 27). Whether sign-off's
  `[frozen]` check accepts them has not been run.
- The two forwarding terms of the parity check are redundant (argued in the
  parity test), so mutants that drop them survive. A cause 7 and a launch
  error in one cycle are not exercised.
- The hand-off views were built from the frozen swapped database, not from
  a signed-off ECO; the static drop share in the integration notes comes
  from `swap_signoff`.
- The flow's constraint check, given a database after the tree in shift
  mode, counts registers behind clock gates as unconstrained, because it
  does not follow clock buffers after the gates. No stage calls it there.
- Cell count 2.8 times the estimate (137,277 synthesized and 152,936
  after routing for this tree, run `heir_pass`, against about 49,000).
- The flop-table readback's own lookup repeats the R2 lookup's row
  selection (33 lines); no drawn mutant has landed in it yet, and the
  assertion that it equals the R2 lookup on every granted read was seen to
  fail only on a hand-broken copy.
- Two mutants survive in the last draw. 93 holds the held term of a
  split-table clock-gate enable at 1, which only opens the gate more often.
  100 keeps `token_valid` of warp 11 from clearing when the warp ends or
  loses its token; the warp then has no valid split, and the next launch
  rewrites it. Both are arguments; the sign-off command's prover decided
  neither. In the draw before, 31, 109, 92 and 99 survived with similar
  arguments.
- Of the 192 drain-link entries of each scheduler, 40 and 45 are never
  read with a valid link in any bench run, so a mutant there would survive.
  No break of the launch handshake was found that only `launch_gaps`
  catches; the two tried fail every run.
- In shift mode the issue valid flops, which have an asynchronous clear and
  are not in a chain, can hold an unknown value; nothing in the chains
  depends on them.
- Found while writing `drain_closed_parent` and not tested by it: a second
  cause 6 on the RTL before the mend does not show in the error registers,
  whose ERR bit is sticky, so the test sees it only through slot P's drain
  mark and the model's count; whether P closed before C's drain is decided
  from the model's timing; the model clears the held bit of a kept split
  at any slot release while the RTL keeps it until the drain, a window the
  specification does not settle ("held clears on every release" against
  "kept, valid and held") and that no check reads. An ordinary exit can
  empty a slot under a closed parent the same way (found by reasoning); the
  token mend covers it, since it acts on any release with no thread left,
  but no bench test reaches it.
- The routing stage's clock split at 40 ps, with its changes on placement
  parasitics and the commands `insert_buffer` and `replace_cell` wrapped
  for it, ran in `leaf_pass` on registers' clock pins only (4 leaf nets,
  10 buffers): the clock-pin slew passes in sign-off, and the split is the
  cause named above of the port skew. The wrappers have no
  test of their own. The hold chains' guards (a buffer that adds no hold, a
  setup property that differs from the path's slack) have not been seen to
  fail on a bad input.
- With Verilator's random initial values (`+verilator+rand+reset+1`) every
  bench run stops at 1 ns on the RTL assertion `return_reaches_r4`, before
  the reset has acted.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD and KLayout. CI installs
`make`, `rsync` and `time` from Debian if they are missing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, four-state simulation, flow to placement, early sign-off, floorplan check, flow checks on damaged inputs |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `make place` | ORFS synthesis, then the project's own stages to placement and scan stitching (outputs in `build/flow/`) |
| `make gds` | clock tree, global and detailed routing, the ECO stage on the routed database (threshold swaps only), fill and the GDS |
| `make eco` | the ECO stage alone on the routed database (`5_2_eco.odb`) |
| `make eco_repair`, `make eco_route` | ECO repairs on the extraction (clock-net split, slew, setup, hold) with the touched nets unwired, then a detailed route of every net from its guides; `make gds ECO_ROUTE=1` takes that database to the GDS. Not in the default chain: the second route lost 44 ps (run `rebuild_signoff`) |
| `make picture-plan` | the floorplan picture of the placed database (`runs/layout_plan.svg`) |
| `make picture-final` | the layout picture of the final database (`runs/layout_final.png`) |
| `make signoff` | the frozen design and the parity ECO to GDS, the project's own checks and the sign-off run of each, then the hand-off views (`SIGNOFF_RECORD=1` renews `runs/signoff.csv`) |
| `make parity-src`, `parity-synth`, `parity-place`, `parity-eco`, `parity-gds` | the tag parity ECO: the patched copy in `build/parity/src`, its synthesis, the changed cones copied into the frozen routed database and placed, the whole design routed globally and repaired at the change, detailed routing of every net, threshold swaps, fill and GDS |
| `make signoff-frozen` | the frozen design's part of `make signoff` alone: its own checks and its sign-off run, as soon as its GDS exists |
| `make signoff-parity` | the sign-off run of the ECO (`signoff/lestes_ws_eco.toml`) |
| `make parity-except-check`, `make parity-except` | compare the `[frozen]` except list of the ECO's configuration with the ECO stage's list of removed cells (before every sign-off of the ECO), or write the stage's list into it |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of each mode and the pin order in `build/handoff/`, each read back and checked (`HANDOFF_ODB`, `HANDOFF_GDS` name the source) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift`, `make xcheck`, `make layout-figures` | the project's own checks |

`build/` may be a link to a folder of your choice; every result is rebuilt
from the committed files. Each stage writes its wall time and peak memory
to `build/flow/reports/times`. CI places without the timing-driven and
routability-driven modes and without setup repair at placement
(`PLACE_TIMING_DRIVEN`, `PLACE_ROUTABILITY_DRIVEN`, `PLACE_REPAIR_SETUP` set
to 0), since those take most of an hour; `make signoff` runs them. A clean
checkout's `.ci/run` took 20.5 minutes at commit `3fedd8a`, beside the
global routing of `mend_pass`: synthesis to the scan database 10.1
minutes, placement 7.8, early sign-off 2.2 and floorplan check 0.4 in
sequence, with the function checks (5.5) and the flow checks (5.3) beside
them.
