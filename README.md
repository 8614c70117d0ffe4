# Lestes-WS

Lestes-WS is the warp scheduler of one shader core: two issue schedulers of
`WARPS` warps each (32 threads a warp), which track divergence with a split
table and a reconvergence table instead of a stack, so that every open path
of a warp can issue. It is implemented flat in ASAP7 at 850 MHz with 24
two-port register-file macros. The specification is [doc/spec.rst](doc/spec.rst)
and the ports and registers are in [doc/interface.rst](doc/interface.rst).

## Status

The design is **not signed off**, and release 1.0 has not been made.

The sign-off figures below come from run `swap_signoff`: the sign-off
command with `--record` on the routed database of run `clean_pass` (a
`make signoff` from a clean clone of commit `053c330`, the changed RTL)
after the ECO stage's threshold swaps of commit `29191ad`, with fill and
GDS. Of its classes 24 pass, LVS, DRC, static IR drop (1.84% on VDD, 1.40%
on VSS), equivalence and gate-level simulation among them. Three stay open:
setup at SS misses by 45.1 ps (TNS -1.05 ns, 78 endpoints), 75 data pins
exceed the 320 ps slew limit at SS, and 39 clock pins exceed 60 ps at TT on
two leaf nets ([runs/swap_signoff.rst](runs/swap_signoff.rst)).
`runs/signoff.csv` holds that run's figures.

Run `rebuild_pass` rebuilt the frozen design from a clean clone of commit
`0794af4` on a new machine, with a routing stage that now splits slow
clock nets on global-route parasitics and repairs to wider margins. At
global route it reached -42.0 ps (TNS -0.66 ns against -2.42 ns in
`clean_pass`) with hold met. Detailed routing left 0 violations, and the
ECO stage's extraction read -68.4 ps (TNS -3.57 ns, hold +7.8 ps at FF)
against -86.9 ps and -12.92 ns in `clean_pass`, a drift of 26 ps from
global route. The run was stopped in its ECO stage, so its threshold swaps, fill,
GDS and sign-off have not run
([runs/rebuild_pass.rst](runs/rebuild_pass.rst)).

ECO repairs on the extracted routed design (new stages `eco_repair` and
`eco_route`) reach -3.6 ps, or -7.3 ps with the clock nets split and the
data nets buffered, before the touched nets are routed again. That route
ran out of the machine's 47 GB twice: given a routed database, the
detailed router works over the whole die with every wire loaded
([runs/eco_route_pass.rst](runs/eco_route_pass.rst),
[runs/eco_repair_pass.rst](runs/eco_repair_pass.rst)). A full route of the
repaired database from its guides fits in memory, but was stopped in its
third pass. So the chain to the GDS keeps the threshold swaps
only, and the two stages run only when asked for.

The RTL was changed after its freeze at `1b1635a`, each change with its
reason in the specification's RTL freeze section: the return is registered
at its port (return to eligible in 5 cycles of the allowed 6), the mask RAM
read-gate enable comes from flip-flops and the forwards moved ahead of the
compare, and the slot token guarantees that every program whose nesting
depth on one path is at most eight completes (review rows 20 to 26 in
[doc/design_review.rst](doc/design_review.rst)). The outline stays the
frozen one (core 144.288 x 230.040 um, die 34,005 um2).

The late change, tag parity, is written as an ECO: the RTL and bench
patches in `eco/`, the specification's Tag parity ECO section, the flow in
`flow/parity.mk` and the configuration `signoff/lestes_ws_eco.toml`. The
check in R3 missed by about 450 ps, so its result is now registered in
four new flip-flops per scheduler and reported with the pass's other
errors, ahead of them. On the swapped routed database its cones and flops
took 737 cells (587 in the tag channels) with no start cell moved, and the
changed endpoints miss setup by 17.3 ps and hold by 10.4 ps on placement
estimates ([runs/parity_precedence.rst](runs/parity_precedence.rst)). The
ECO is neither routed nor signed off, since its route is the same
incremental route. The hand-off views (`make handoff`) were built and
checked from the frozen swapped database, not from a signed-off ECO
([runs/handoff_swap.rst](runs/handoff_swap.rst)).

![floorplan of the placed design](runs/layout_plan.svg)

The picture is the placed and stitched design of run `clean_pass`, from
which every later run of this table starts: the 24 register-file macros in blue, the standard-cell
density in grey and the signal pins in red on the east and north edges
(`make picture-plan`, drawn by `scripts/layout_svg.py`).

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.176 ns, WNS >= 0 | **-45.1 ps**, TNS -1.05 ns, 78 endpoints, after 1,929 threshold swaps; the ECO repairs reach -3.6 ps before a route that did not fit in memory | sign-off, run `swap_signoff`; runs `eco_route_pass`, `eco_repair_pass` |
| hold at every corner | >= 0 | +5.4 ps at FF | sign-off, run `swap_signoff` |
| data slew, capacitance, fanout | Liberty and SDC limits | **75 pins over 320 ps at SS** (worst 372.4 ps), 47 at FF, 25 at TT; capacitance and fanout pass | sign-off, run `swap_signoff` |
| clock-pin slew at TT | at most 60 ps | **95.7 ps**, 39 of 13,958 pins over, on two leaf nets | sign-off, run `swap_signoff` |
| static IR drop | at most 2% per rail | VDD 1.84%, VSS 1.40% (register-file power from their views, so estimates) | sign-off, run `swap_signoff` |
| DRC, LVS, antennas | clean | pass; LVS traces metal to the cells' pins (no device extraction in this kit), DRC on 72 of 360 windows; no antenna rules in the kit | sign-off, run `swap_signoff` |
| routing | no violation | 0 router violations, no global-route overflow | flow, run `clean_pass` |
| issue and return rate | 2.0 and 2.0 per core clock | 2.00 and 2.00 | bench `+test=workload` |
| return to eligible | at most 6 cycles | 5 cycles, asserted in the RTL and checked by the bench | bench, all runs |
| pick to issue port | at most 4 cycles | 3 cycles, asserted in the RTL | bench, all runs |
| forward progress | a legal warp completes | every program with nesting depth at most 8 on one path (specification, Out of slots); `switch8`, three 32-way switch cases and the review's cases pass; a program past the depth reports cause 5 | bench |
| SLVT share | at most 35% | 10.5% after the swaps | flow, run `clean_pass` |
| utilization, aspect | 56%, 1.6:1 long side east | 57.91% of the frozen outline at the floorplan; 1.594 | run `clean_pass` |
| outline | from the first synthesis at 56% | core 144.288 x 230.040 um, die 146.448 x 232.200 um (34,005 um2), frozen | run `first_pass` |
| cells | about 49,000 | 133,661 synthesized, 149,992 after routing (`WARPS` = 24) | run `clean_pass` |
| coverage | 90% of lines and branches | pass | sign-off, run `swap_signoff` |
| mutants | 85% of 30, 70% of 20 in control | pass, four survivors listed below | sign-off, run `swap_signoff` |
| tag parity ECO | same limits, outline, pins and macros kept | 737 cells added (587 in the tag channels), 35 removed, no start cell moved; changed endpoints -17.3 ps setup and -10.4 ps hold on placement estimates; not routed | run `parity_precedence` |

`WARPS` is 24, the value in the allowed range (24 to 32) nearest the
estimate of about 49,000 cells, which the design misses by a factor of 2.7
(see [runs/trial_w32.rst](runs/trial_w32.rst)).

### Stage times

Wall time and peak memory of each stage, from `build/flow/reports/times`,
on 8 threads (detailed routing on 12). Run `rebuild_pass` rebuilt the
frozen design from a clean clone of commit `0794af4` on a new machine;
run `clean_pass` is the previous rebuild, whose later stages ran on its
routed database.

| stage | `rebuild_pass` | `clean_pass` |
|---|---|---|
| synthesis | 6.6 min, 1.0 GB | 7.7 min, 1.0 GB |
| floorplan, macros, taps, pins, grid, scan swap | 1.8 min, 1.6 GB | 2.3 min, 1.6 GB |
| constraints of both modes | 2.2 min, 1.2 GB | 2.2 min, 1.2 GB |
| global placement | 50.0 min, 2.9 GB | 56.7 min, 2.8 GB |
| placement repair, detailed placement, stitching | 4.2 min, 2.1 GB | 3.9 min, 2.2 GB |
| clock tree and repair | 104.0 min, 6.1 GB | 73.3 min, 5.8 GB |
| global routing and repair | 51.8 min, 8.6 GB | 28.3 min, 8.3 GB |
| detailed routing (12 threads) | 104.7 min, 44.9 GB, 0 violations | 94.8 min, 43.7 GB |
| ECO stage, threshold swaps | not run | 23.1 min, 10.3 GB (run `swap_signoff`) |
| fill, final views and GDS | not run | 5.3 min, 7.0 GB (run `swap_signoff`) |

Neither run meets the 4.5 hours asked for. In `rebuild_pass` about an
hour of the tree stage went to hold repair on one register-file write
data pin, whose clock arrives 95 ps after its data's register against a
50 ps library hold time; `-max_passes` did not bound it. Commit `d9ba68b`
puts buffer chains at such pins first (seen on the tree database by a
probe, not yet inside a tree stage). The routing stage took 23 minutes
longer than in `clean_pass` for its higher setup margin and repair bound.
Global placement's timing-driven rebuffering takes most of its 50 minutes.
Detailed routing holds 5.7 GB when its first pass starts and 38.3 GB when
that pass ends, and keeps it: the memory grows as its workers finish, not
with the data it loads (run `rebuild_pass`).

### Closed

- Specification, interface, integration notes and the review table
  ([doc/](doc/)), with the forward-progress rule, its proof and its review.
- Full-size RTL, reference model and self-checking bench: the twelve bench
  runs (seventeen tests) pass, with the workload at 2.0 issues and 2.0
  returns per clock, `switch8` included. Coverage and mutants pass and run
  in CI.
- RTL changes after the freeze, each with its reason, and the RTL's
  assertions for the token and the new return stage, each seen to fail on a
  broken copy.
- Scan chains stitched by placement, 13 on `core_clk` and one on
  `fabric_clk`, checked by `make check-floorplan`.
- One rebuild from an empty build folder through detailed routing with no
  router violation and no antenna violation (`clean_pass`), each stage
  once, with its time and peak memory recorded.
- The ECO stage's threshold swaps keep every wire: they are applied to a
  copy of the routed database read from its file, since the global router's
  incremental update removes the wires of every net that a swap touches.
- Sign-off of the changed RTL's routed design (`swap_signoff`): every class
  but setup, data slew and clock-pin slew passes, LVS, DRC and IR drop
  among them.
- Constraints for `func` and `shift`; `signoff run --early` passes on the
  placed database; every flow check is shown to stop on a damaged input.
- The project's own checks: scan shift simulation, four-state simulation
  (in CI) and layout figures, each seen to fail on the bad input kept in
  `tests/cases/owncheck/`.
- The tag parity ECO's RTL patch (check registered, cause 7 first), bench
  patch and specification. On the patched copy every bench run and the
  parity run pass (seeds 1 to 6); the parity run reaches drain passes,
  parity errors beside cause 5 and cause 6, dropped returns and damaged data
  bits in use, and kills eight throw-away mutants. The ECO flow creates the
  new flip-flops, and its checks of them are each seen to fail on a damaged
  input (`make check-parity-checks`).
- CI runs the function checks and the flow checks beside the flow: 18
  minutes for a clean clone of commit `0794af4` with an empty `HOME`, all
  seven steps passing, with run `rebuild_pass` in global placement beside
  it.

### Open

- Setup at SS misses by 45.1 ps in sign-off after the threshold swaps
  (`swap_signoff`). Repairs that size and buffer reach -3.6 ps on the
  extraction, but the detailed router, asked to route the 1,749 to 2,194
  nets they touch, works over the whole die with every wire loaded and grew
  to 38.8 GB at 8 threads beside the repair session and to 47.8 GB at 6
  threads alone before the kernel stopped it. A full route of the repaired
  database from its guides (`ECO_ROUTE_FROM_GUIDES`, now the stage's
  setting) stayed below the memory through its first two passes (43.8 GB
  peak); it was stopped in its third pass, so the routed repairs' timing is
  not known. The last endpoint (`u_sched0.tbl_data[10]`) is a table read
  path through a 52-load buffer whose far load adds about 150 ps of wire.
- 75 data pins over the slew limit and 39 clock pins over 60 ps at TT
  (`swap_signoff`). The ECO repairs fix both on the extraction (43 nets
  buffered, nine clock nets split with 18 buffers), and wait on the same
  route. The routing stage now repairs slew at a 20% margin and splits the
  same leaf nets on global-route parasitics (`rebuild_pass`), which no
  sign-off run has read yet.
- Detailed routing's memory: 5.7 GB when its first pass starts, 38.3 GB
  when that pass ends, and no less after (`rebuild_pass`). OpenROAD here
  uses the C library's allocator, and its per-thread arenas are the likely
  holder; a route with `MALLOC_ARENA_MAX` set has not been tried.
- `make signoff` from a clean checkout takes more than 4.5 hours (3 hours
  42 minutes to the end of global routing in `rebuild_pass`, and about
  1.5 hours of detailed routing after it). The bound of 800 passes on the
  tree stage's hold repair did not hold; the buffer chains at the register
  files' pins that should end that stall (`d9ba68b`) have run only in a
  probe.
- `-max_passes` and `-max_iterations` do not bound `repair_timing
  -sequence vt_swap`, and `-max_passes` does not bound setup repair either
  (the ECO repair went past 1,000 iterations); the ECO repair's bound of 330
  iterations with `-max_iterations` held in `eco_repair_pass`.
- Buffering moves of setup repair fail on the routed database
  (`RSZ-0075`, `makeBufferedNet failed`), so the ECO repairs only size,
  swap pins and clone.
- The tag parity ECO is not routed (the same incremental route), so its
  fill, GDS and sign-off have not run. On placement estimates its changed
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
- Cell count 2.7 times the estimate.
- Four mutants survive in the last draw: 31 and 109 change slot 0 in ways
  that no input reaches (slot 0 is always a warp's root slot: it never has
  a parent and is never serial), 92 only opens a clock gate more often, and
  99 leaves `token_valid` set in a free warp, which no register shows.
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
| `make eco_repair`, `make eco_route` | ECO repairs on the extraction (clock-net split, slew, setup, hold) with the touched nets unwired, then their detailed route; not in the chain to the GDS, since the route does not fit in memory |
| `make picture-plan` | the floorplan picture of the placed database (`runs/layout_plan.svg`) |
| `make picture-final` | the layout picture of the final database (`runs/layout_final.png`) |
| `make signoff` | the frozen design and the parity ECO to GDS, the project's own checks and the sign-off run of each, then the hand-off views (`SIGNOFF_RECORD=1` renews `runs/signoff.csv`) |
| `make parity-src`, `parity-synth`, `parity-place`, `parity-eco`, `parity-gds` | the tag parity ECO: the patched copy in `build/parity/src`, its synthesis, the changed cones copied into the frozen routed database and placed, detailed routing, fill and GDS |
| `make signoff-parity` | the sign-off run of the ECO (`signoff/lestes_ws_eco.toml`) |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of each mode and the pin order in `build/handoff/`, each read back and checked (`HANDOFF_ODB`, `HANDOFF_GDS` name the source) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift`, `make xcheck`, `make layout-figures` | the project's own checks |

`build/` may be a link to a folder of your choice; every result is rebuilt
from the committed files. Each stage writes its wall time and peak memory
to `build/flow/reports/times`. CI places without the timing-driven and
routability-driven modes and without setup repair at placement
(`PLACE_TIMING_DRIVEN`, `PLACE_ROUTABILITY_DRIVEN`, `PLACE_REPAIR_SETUP` set
to 0), since those take most of an hour; `make signoff` runs them. A clean
checkout's `.ci/run` took 18 minutes at commit `0794af4`, with run
`rebuild_pass` in global placement sharing the machine: synthesis to the
scan database 8.7 minutes, placement 7.2, early sign-off 1.8 and floorplan
check 0.3 in sequence, with the function
checks (4.6) and the flow checks (4.9) beside them.
