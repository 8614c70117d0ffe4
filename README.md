# Lestes-WS

Lestes-WS is the warp scheduler of one shader core: two issue schedulers of
`WARPS` warps each (32 threads a warp), which track divergence with a split
table and a reconvergence table instead of a stack, so that every open path
of a warp can issue. It is implemented flat in ASAP7 at 850 MHz with 24
two-port register-file macros. The specification is [doc/spec.rst](doc/spec.rst)
and the ports and registers are in [doc/interface.rst](doc/interface.rst).

## Status

The design is **not signed off**, and release 1.0 has not been made.

The RTL of this tree was changed after its last layout by three mends, each
with a bench test that fails on the RTL before it (specification, RTL
freeze): an AHB crossing raises its request two `fabric_clk` edges after
loading its address and data, so that a fabric reset in the data phase of a
write loses the write instead of writing the reset master's `hwdata`; a
drain whose slot an older pass has already released changes no slot and
frees its kept split, instead of releasing the slot a second time; and
three RTL assertions that stopped the simulation on specified input are
qualified. No layout of this RTL is finished. Run `mend_pass`
([runs/mend_pass.rst](runs/mend_pass.rst)) built it from an empty folder of
a clean clone of commit `8f1ef74` (the RTL and flow of this tree) through
global routing, ending that stage at -5.2 ps of setup at SS and +8.5 ps of
hold at FF, and was stopped before detailed routing, which with fill, the
GDS and sign-off takes about four more hours. Run `mend_rebuild`
([runs/mend_rebuild.rst](runs/mend_rebuild.rst)) built it again from an
empty folder on a replaced machine (`make -k -j2 signoff`), repeated every
figure of `mend_pass` through global routing (no overflow), and was stopped
in detailed routing in its fourth pass (14,244 violations after the third, about two hours in) to land this tree. The tag parity ECO has not been run on
this RTL either, so neither configuration has been signed off for it.

The sign-off figures below are of the previous RTL. They come from run
`capture_signoff`: the sign-off command with `--record` on the final
database of run `capture_pass` (RTL `e48b627`, built from an empty folder
of a clean clone of commit `6720eab` through global routing, then detailed routing, the ECO stage's threshold
swaps, fill and GDS in the same clone brought to commit `0691d01`, whose
stage inputs equal those of `6720eab`). Of its classes 26 pass, among them
LVS, DRC, static IR drop (1.84% on VDD, 1.39% on VSS), clock-pin slew,
capacitance, equivalence and gate-level simulation. Two classes are not
met, both in `signoff/pending` with their figures:

- setup at SS, -23.9 ps (TNS -0.04 ns, 3 of 29,534 endpoints, all
  flop-table readback registers), against -37.4 ps in the previous
  sign-off (`rebuild_signoff`, RTL `0794af4`);
- data slew, 54 pins over 320 ps at SS on three nets (worst 379.1 ps),
  which passed in `rebuild_signoff`.

The run itself read SIGNOFF FAIL, since data slew was not yet a pending
row; the row was added after it, and `signoff run --only
electrical,slack` on the same database (commit `ba764eb`) then read both
classes OPEN against their rows (SIGNOFF PARTIAL, as `--only` gives). Hold is met at every corner (+1.7 ps at
FF). The project's own layout figures fail one check: the register-file
clock pins arrive up to 80.3 ps after the flops' mean at SS against 60 ps
([runs/capture_signoff.rst](runs/capture_signoff.rst)).
`runs/signoff.csv` holds that run's figures.

The worst setup path launches from `u_sched0.r1_warp[0]`, a register behind
the R1 stage's clock gate clocked at 435 ps at SS, and is captured by a
free register at 358 ps: the gated branch launches 77 ps late, about three
times the miss. The data path itself is 32 cells. The three slew nets are
a 98.5 um net of an OR4x1 in the register-address decode and two wide
buffer loads (92 and 46 pins) that the routing stage's slew repair on
global-route parasitics left. Both classes need new or larger cells after
detailed routing, so a second detailed route (`make eco_repair eco_route`),
which in `rebuild_signoff` lost 44 ps against its repairs' estimate and
which was not run on this database.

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
check in R3 missed by about 450 ps, so its result is now registered in
four new flip-flops per scheduler and reported with the pass's other
errors, ahead of them. The change was asked for with no new register, so
this departure stays open. On the swapped routed database of an earlier
RTL its cones and flops took 737 cells (587 in the tag channels) with no
start cell moved, and the changed endpoints miss setup by 17.3 ps and hold
by 10.4 ps on placement estimates
([runs/parity_precedence.rst](runs/parity_precedence.rst)). The ECO has
not been run on the `capture_pass` database, and is neither routed nor
signed off, since its route is a full detailed route. The hand-off views
(`make handoff`) were built and checked from the frozen swapped database
of `swap_signoff`, not from a signed-off ECO
([runs/handoff_swap.rst](runs/handoff_swap.rst)).

![floorplan of the placed design](runs/layout_plan.svg)

The picture is the placed and stitched design of run `capture_pass`: the
24 register-file macros in blue, the standard-cell density in grey and the
signal pins in red on the east and north edges (`make picture-plan`, drawn
by `scripts/layout_svg.py`). The routed layout of the same run is
[runs/layout_final.png](runs/layout_final.png) (`make picture-final`).

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.176 ns, WNS >= 0 | **-23.9 ps**, TNS -0.04 ns, 3 endpoints, after 938 threshold swaps | sign-off, run `capture_signoff` |
| hold at every corner | >= 0 | +1.7 ps at FF | sign-off, run `capture_signoff` |
| data slew | at most 320 ps | **54 pins over at SS** (worst 379.1 ps), 45 at TT, 49 at FF, on three nets | sign-off, run `capture_signoff` |
| capacitance, fanout | Liberty and SDC limits | capacitance passes (worst 15.3 of 23.04 fF); neither Liberty nor the SDC limits fanout | sign-off, run `capture_signoff` |
| clock-pin slew at TT | at most 60 ps | pass, 53.6 ps | sign-off, run `capture_signoff` |
| static IR drop | at most 2% per rail | VDD 1.84%, VSS 1.39% (register-file power from their views, so estimates) | sign-off, run `capture_signoff` |
| DRC, LVS, antennas | clean | pass; LVS traces metal to the cells' pins (no device extraction in this kit), DRC on 72 of 360 windows; no antenna rules in the kit | sign-off, run `capture_signoff` |
| routing | no violation | 0 router violations, 0 antenna violations, no global-route overflow | flow, run `capture_pass` |
| issue and return rate | 2.0 and 2.0 per core clock | 2.00 and 2.00 | bench `+test=workload`, sign-off run `capture_signoff` |
| return to eligible | at most 6 cycles | 5 cycles, asserted in the RTL and checked by the bench | bench, all runs |
| pick to issue port | at most 4 cycles | 3 cycles, asserted in the RTL | bench, all runs |
| forward progress | a legal warp completes | every program with nesting depth at most 8 on one path (specification, Out of slots); `switch8`, three 32-way switch cases and the review's cases pass; a program past the depth reports cause 5 | bench |
| SLVT share | at most 35% | 10.4% of the cells after the swaps | flow, run `capture_pass` |
| utilization, aspect | 56%, 1.6:1 long side east | 59.22% of the frozen outline for this netlist at the floorplan; 1.594 | run `capture_pass` |
| outline | from the first synthesis at 56% | core 144.288 x 230.040 um, die 146.448 x 232.200 um (34,005 um2), frozen | run `first_pass` |
| cells | about 49,000 | 137,412 synthesized (sign-off's count; 137,436 in the flow's), 152,165 after routing (`WARPS` = 24); this tree's RTL 137,080 in the flow's synthesis | runs `capture_signoff`, `capture_pass`, `mend_pass` |
| coverage | 90% of lines and branches | pass, 98.9% and 98.6% (98.7% and 98.4% for `e48b627`) | sign-off command's function checks on `3fedd8a`; run `capture_signoff` |
| mutants | 85% of 30, 70% of 20 in control | pass, 30 of 30 and 18 of 20; survivors listed below | sign-off command's function checks on `3fedd8a`; run `capture_signoff` |
| tag parity ECO | same limits, outline, pins and macros kept | 737 cells added (587 in the tag channels), 35 removed, no start cell moved; changed endpoints -17.3 ps setup and -10.4 ps hold on placement estimates; not routed | run `parity_precedence` |

`WARPS` is 24, the value in the allowed range (24 to 32) nearest the
estimate of about 49,000 cells, which the design misses by a factor of 2.8
(see [runs/trial_w32.rst](runs/trial_w32.rst)).

### Stage times

Wall time and peak memory of each stage, from `build/flow/reports/times`,
on 8 threads (detailed routing on 12). Run `mend_rebuild` built the RTL of
this tree from a clean clone of commit `ecd4269` and was stopped in
detailed routing. Run `capture_pass` built the previous RTL (`e48b627`)
from a clean clone of commit `6720eab`; its detailed routing ran
twice (the first attempt was interrupted in its third pass; the
second, on the same global-route database, repeated its counts
and ended clean). Run `rebuild_pass` rebuilt the previous RTL from a clean
clone of commit `0794af4` on a new machine; run `clean_pass` is the
rebuild before it. Memory is GNU time's peak in KiB divided by 10^6.

| stage | `mend_rebuild` | `capture_pass` | `rebuild_pass` | `clean_pass` |
|---|---|---|---|---|
| synthesis | 11.7 min, 1.0 GB (beside the ECO's synthesis and CI) | 8.4 min, 1.0 GB | 6.6 min, 1.0 GB | 7.7 min, 1.0 GB |
| floorplan, macros, taps, pins, grid, scan swap | 1.4 min, 1.7 GB | 1.9 min, 1.7 GB | 1.8 min, 1.6 GB | 2.3 min, 1.6 GB |
| constraints of both modes | 2.0 min, 1.3 GB | 2.6 min, 1.3 GB | 2.2 min, 1.2 GB | 2.2 min, 1.2 GB |
| global placement | 55.9 min, 3.0 GB | 59.9 min, 3.0 GB (beside `untimed_place`) | 50.0 min, 2.9 GB | 56.7 min, 2.8 GB |
| placement repair, detailed placement, stitching | 4.7 min, 2.3 GB | 4.2 min, 2.3 GB | 4.2 min, 2.1 GB | 3.9 min, 2.2 GB |
| clock tree and repair | 32.2 min, 5.0 GB | 21.8 min, 4.7 GB | 104.0 min, 6.1 GB | 73.3 min, 5.8 GB |
| global routing and repair | 105.9 min, 8.3 GB | 82.5 min, 7.7 GB | 51.8 min, 8.6 GB | 28.3 min, 8.3 GB |
| detailed routing (12 threads) | stopped in its fourth pass; first three 40.6, 41.7 and 30.6 min, 46.4 GB | 154.1 min, 47.5 GB, 0 violations | 104.7 min, 44.9 GB, 0 violations | 94.8 min, 43.7 GB |
| ECO stage, threshold swaps | not reached | 10.6 min, 9.6 GB (938 swaps) | 22.4 min, 10.4 GB (run `rebuild_signoff`) | 23.1 min, 10.3 GB (run `swap_signoff`) |
| fill, final views and GDS | not reached | 5.7 min, 6.5 GB | 5.6 min, 7.2 GB (run `rebuild_signoff`) | 5.3 min, 7.0 GB (run `swap_signoff`) |
| sign-off command, 12 jobs | not reached | 57.6 min (run `capture_signoff`) | 37 min, 8 jobs (run `rebuild_signoff`) | -- |

No run meets the 4.5 hours asked for. `capture_pass` took about 6 hours
from synthesis to the GDS (one detailed routing counted) and the sign-off
command about one more. Detailed routing is the largest stage: in
`capture_pass` its first three passes left 70,995, 16,158 and 14,008
violations in 34, 45 and 38 minutes, against 59,629, 11,045 and 9,193 in
22, 27 and 23 minutes in `clean_pass`, and its peak of 45.3 GiB is near the
machine's 47 GiB. The 5,429 hold buffers of `capture_pass`'s routing stage
(3,922 in chains at the ports, 1,507 by hold repair) are the most likely
cause; it is not shown, since the violations were not read by region. The
tree stage took 21.8 minutes, since the register-file chains and the tree
stage's small hold margin leave its hold repair 221 endpoints; the routing
stage's hold repair to 15 ps (1,659 endpoints, stopped at its buffer bound)
and its setup repair to the 45 ps margin take most of its 82.5 minutes.
Global placement without its timing-driven mode took 3.9 minutes, but left
-43.5 ps after the tree against -2.7 ps
([runs/untimed_place.rst](runs/untimed_place.rst)), so it is not used.
Detailed routing holds 5.7 GB when its first pass starts and 38.3 GB when
that pass ends, and keeps it (run `rebuild_pass`); under jemalloc its first
pass grows at the same rate, so the memory is the router's own (run
`route_memory`).

### Closed

- Specification, interface, integration notes and the review table
  ([doc/](doc/)), with the forward-progress rule, its proof and its review.
- Full-size RTL, reference model and self-checking bench: the twelve bench
  runs pass, with the workload at 2.0 issues and 2.0 returns per clock,
  `switch8` included. Coverage (98.9% of lines, 98.6% of branches) and
  mutants (30 of 30, 18 of 20 in control) pass on the RTL and bench of this
  tree (the sign-off command's function checks on commit `3fedd8a`) and run
  in CI. The `drains` test reaches the drain link of every warp as the
  first kept warp, and was seen to fail on four broken copies of the link.
- Mends of this tree, each with bench tests that fail on the RTL before it
  and pass after: `fabric_reset_ctrl` and `fabric_reset_status` (a fabric
  reset that cuts a `CTRL` or `STATUS` write in its data phase, at ten and
  four fall times), `core_reset_queue` (core resets with picks waiting
  behind a backpressured issue port, which stopped on the assertion
  `pick_to_port`), and `second_drain`, `drain_end` and `drain_arrival`
  (drains that meet a slot already released or a warp already emptied,
  swept over decode latency and return distance; the first issued every
  instruction from the pdom twice). The reference model evaluates a drain
  at the RTL's cycle and in its search order, which the specification
  leaves free.
- The documents state the reset widths, the launch and issue timing, the
  round-robin pointers after a reset, the order of return causes, what the
  issue counter counts, and the meeting of an error with a `STATUS` write.
- RTL changes after the freeze, each with its reason, and the RTL's
  assertions for the token and the new return stage, each seen to fail on a
  broken copy.
- Scan chains stitched by placement, 13 on `core_clk` and one on
  `fabric_clk`, checked by `make check-floorplan`.
- Rebuilds from an empty build folder through detailed routing with no
  router violation and no antenna violation (`clean_pass`, and
  `capture_pass` for the RTL of this tree, whose detailed routing ran a
  second time from its global-route database), with each stage's time and
  peak memory recorded.
- The ECO stage's threshold swaps keep every wire: they are applied to a
  copy of the routed database read from its file, since the global router's
  incremental update removes the wires of every net that a swap touches.
- Sign-off of the RTL of this tree (`capture_signoff`): 26 classes pass,
  hold at every corner, clock-pin slew, capacitance, LVS, DRC, IR drop,
  equivalence and gate-level simulation among them; setup and data slew
  are open (below).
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
  list and another start.
- The tag parity ECO's RTL patch (check registered, cause 7 first), bench
  patch and specification. The patched bench runs the frozen bench's runs
  of `design.json`. On the patched copy of this tree (commit `3fedd8a`)
  the twelve runs pass in the sign-off command's bench check of the ECO
  configuration; its parity run was not run on it. On the patched copy of
  `e48b627` every bench run and the parity run passed (seeds 1 to 6); the
  parity run reaches drain passes,
  parity errors beside cause 5 and cause 6, dropped returns and damaged data
  bits in use, and kills eight throw-away mutants. The ECO flow creates the
  new flip-flops, and its checks of them are each seen to fail on a damaged
  input (`make check-parity-checks`).
- CI runs the function checks and the flow checks beside the flow: 20.5
  minutes for a clean clone of commit `3fedd8a` (the RTL, bench and flow of
  this tree) with an empty `HOME`, all seven steps passing, beside the
  global routing of `mend_pass`.

### Open

- The RTL of this tree has no finished layout and no sign-off: run
  `mend_pass` reached global routing and was stopped before detailed
  routing, run `mend_rebuild` was stopped in detailed routing, and the tag
  parity ECO, its route and both sign-off runs have not been run on it.
  Every layout and sign-off figure in this file is of RTL `e48b627` unless
  it names `mend_pass` or `mend_rebuild`.
- From an empty build folder to the GDS this flow takes about 6.5 hours,
  estimated from `mend_rebuild` (synthesis 11.7 minutes, global placement 55.9, tree
  32.2, global routing 105.9, detailed routing 112.9 minutes for its first three passes of the
  eight or so that `capture_pass` needed in 154.1 minutes), and each
  sign-off run takes about one hour more, with the tag parity ECO and its
  route between them. Detailed routing is the largest stage and peaks near
  the machine's 47 GiB, so nothing else can run beside it.
- The `[frozen]` except list of `signoff/lestes_ws_eco.toml` is empty: no
  ECO run has started from a database of this tree, so there is no list to
  write, and `make signoff` stops at `parity-except-check` after the ECO
  stage until `make parity-except` writes the list and it is committed.
- The hold repair after the routing stage's second slew repair (to 8 ps,
  `ROUTE_LATE_HOLD_MARGIN`) has run in `mend_pass` and `mend_rebuild`, where
  it took hold at FF from -14.5 to +8.5 ps with 32 buffers at the end of
  global routing; its effect after detailed routing and extraction is not
  known.
- A crossed AHB access takes two more `fabric_clk` cycles than before the
  fabric-reset mend. No document gives the access latency as a number, and
  none of the bench's checks depends on it.
- Weaknesses found by reasoning and not shown by any run: the RTL raises
  cause 6 from a slot's parent field without testing that the parent is
  still open, so an exit that empties a slot whose parent has already
  closed would report cause 6 and keep a split whose drain is then
  dropped, where the specification's Exits asks for a parent that still
  waits; with deeper inconsistent pdoms, the token that a dropped drain
  passes to the lowest-numbered valid split could land on a split below no
  open slot, and a later release of an unmarked slot by another split
  would then stop on the assertion `slot_released_by_holder`; Out of slots
  states the token rule without the dropped drain's exception, which only
  Exits gives.
- A fabric reset that falls within the capture flop's resolution window of
  the edge that loads a crossing's data is seen at that edge as not yet
  asserted, so the write completes with what `hwdata` carries at that
  edge, which a master reset at the same instant may already have changed.
  No document states this.

- Setup at SS misses by 23.9 ps in sign-off after the threshold swaps
  (`capture_signoff`, TNS -0.04 ns, three flop-table readback endpoints),
  against -37.4 ps for the previous RTL (`rebuild_signoff`). The worst path
  launches from a register behind the R1 stage's clock gate, clocked 77 ps
  after its capture register; the swaps stop on the worst endpoint, which
  is already at the fastest threshold. The drift from global routing to
  extraction was 26.7 ps (-18.5 to -45.2 ps). ECO repairs that size and
  buffer need a second detailed route from the guides, which in
  `rebuild_signoff` lost 44 ps against the repairs' estimate; not run on
  this database.
- Data slew exceeds 320 ps on 54 pins at SS (worst 379.1 ps) on three nets
  of `capture_signoff`: an OR4x1 driving a 98.5 um net in the
  register-address decode, and a BUFx10 and a BUFx6f with 92 and 46 loads
  (one of them the end of the placement buffer tree of
  `u_control.tbl_warp[1]`). The routing stage's slew repair on global-route
  parasitics (20% margin) left them; their repair also needs the second
  detailed route. Neither Liberty nor the SDC limits fanout.
- The flow of this tree changes the routing stage after `capture_signoff`
  (run `slew_trial`, [runs/slew_trial.rst](runs/slew_trial.rst)): slew
  margin 30%, a second slew repair at the stage's end, and capture skew
  with hold room judged at the data pin. On the tree database of
  `capture_pass` the stage then ended at -8.1 ps (was -18.5 ps) with no
  overflow, but hold at FF fell to -7.3 ps after the second slew repair,
  which needs a hold repair after it. It was judged at global routing
  only; nothing after it ran, so the signed-off figures above come from
  the flow of `0691d01`.
- Detailed routing of `capture_pass` took 154.1 minutes and peaked at
  45.3 GiB of the machine's 47, with 1.5 times the violations of
  `clean_pass` after each of its first three passes. The 5,429 hold buffers
  of its routing stage are a likely cause, not shown; the congestion map
  and the violations by region were not read.
- Hold repair on global-route parasitics stopped at its buffer bound
  (`ROUTE_HOLD_BUFFER_PERCENT` = 1, 1,507 buffers) in `capture_pass`, which
  left global routing at -3.7 ps at FF on a register-file write data pin;
  on extraction that design reads +1.8 ps (flow) and +1.7 ps (sign-off) at
  FF. The ECO stage repairs no hold, so this margin is thin. The bound of
  2% in `fbe2fb4` was reverted in `0691d01` without a run.
- The register-file clock pins arrive up to 80.3 ps after the flops' mean
  at SS on the routed design (limit 60 ps, `make layout-figures`, run
  `capture_signoff`; 83.8 ps in `rebuild_signoff`). Every one sits behind one to four of the tree
  builder's delay buffers ahead of its wrapper's clock gate. On placement
  estimates the tree stage sees them within -76 to +58 ps, so taking those
  buffers out there freed only 3 of them (a probe, dropped); the lateness
  comes with the routed clock wires.
- Detailed routing given a routed database works over the whole die and
  grows by about 5 GB a minute in its first pass, under jemalloc as under
  the C library's allocator, so the route of a few touched nets needs the
  memory of a full route and more (`route_memory`). The ECO route is
  therefore a full route from the guides.
- `make signoff` from a clean checkout takes more than 4.5 hours (about 6
  hours from synthesis to the GDS in `capture_pass`, 2.6 of them in
  detailed routing, and about an hour of sign-off after it). The tree stage's hold repair
  has no working bound: with the register-file chains of `d9ba68b` it met
  hold by pass 500 and then chased its margin past pass 1,750
  (`tree_rerun`).
- `-max_passes` and `-max_iterations` do not bound `repair_timing
  -sequence vt_swap`, and `-max_passes` does not bound setup repair either
  (the ECO repair went past 1,000 iterations); the ECO repair's bound of 330
  iterations with `-max_iterations` held in `eco_repair_pass`.
- Buffering moves of setup repair fail on the routed database
  (`RSZ-0075`, `makeBufferedNet failed`), so the ECO repairs only size,
  swap pins and clone.
- The tag parity ECO has not been run on the `capture_pass` database, and
  is not routed (its route is a full detailed route), so its fill, GDS and
  sign-off have not run. On placement estimates its changed
  endpoints miss setup by 17.3 ps and hold by 10.4 ps (`error_cause[0]`,
  launch clock about 60 ps early). Whether sign-off's `[frozen]` check
  accepts eight new flip-flops on existing clock leaves has not been run.
  The new flip-flops are on no scan chain, an exception of the scan rule
  that leaves the check's logic untested by scan (review row 27).
- The two forwarding terms of the parity check are redundant (argued in the
  parity test), so mutants that drop them survive. A cause 7 and a launch
  error in one cycle are not exercised.
- The hand-off views were built from the frozen swapped database, not from
  a signed-off ECO; the static drop share in the integration notes comes
  from `swap_signoff`.
- The flow's constraint check, given a database after the tree in shift
  mode, counts registers behind clock gates as unconstrained, because it
  does not follow clock buffers after the gates. No stage calls it there.
- Cell count 2.8 times the estimate (137,080 synthesized for this tree in
  `mend_pass`, 137,412 for `e48b627` in sign-off, against about 49,000).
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
| `make parity-src`, `parity-synth`, `parity-place`, `parity-eco`, `parity-gds` | the tag parity ECO: the patched copy in `build/parity/src`, its synthesis, the changed cones copied into the frozen routed database and placed, detailed routing, fill and GDS |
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
