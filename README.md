# Lestes-WS

Lestes-WS is the warp scheduler of one shader core: two issue schedulers of
`WARPS` warps each (32 threads a warp), which track divergence with a split
table and a reconvergence table instead of a stack, so that every open path
of a warp can issue. It is implemented flat in ASAP7 at 850 MHz with 24
two-port register-file macros. The specification is [doc/spec.rst](doc/spec.rst)
and the ports and registers are in [doc/interface.rst](doc/interface.rst).

## Status

The design is **not signed off**, and release 1.0 has not been made.
The figures below come from run `clean_pass`: `make signoff` from a clean
clone of commit `053c330` (the changed RTL, the same logic as `b264b0d`)
with an empty build folder. It reached detailed routing with no violation
in 4 hours 30 minutes. Its ECO stage then stopped on a crash of OpenROAD,
which commit `1bfee8a` works around (global routing before the threshold
swaps). Neither of two bounds (commits `2e0caa0` and `5294629`) limited the
swaps, which ended on their own after 208 passes, and the stage then
stopped on its own check that every net is routed, most likely because of
that global route. Fill, the GDS and the sign-off run were not reached
([runs/clean_pass.rst](runs/clean_pass.rst)). The changed RTL therefore has no sign-off figures.

On the flow's extraction the routed design missed setup at SS by 86.9 ps
(TNS -12.92 ns, 895 endpoints) before the threshold swaps, 42 ps below the
global-route figure of -45.1 ps. The swaps (1,929 cells) took it to -45.1
ps, TNS -1.05 ns on 121 endpoints, with hold at FF at +5.4 ps and SLVT at
10.5%. Routing and antennas are clean.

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
`flow/parity.mk` and the configuration `signoff/lestes_ws_eco.toml`. On the
routed database of `clean_pass` its cones took 850 new cells with no start
cell moved, but the new paths into the error registers miss setup by
about 450 ps on placement estimates: the R3 check does not fit in one
cycle without a new register ([runs/parity_trial.rst](runs/parity_trial.rst)).
The ECO is neither routed nor signed off. The hand-off views (`make handoff`) have been built only
from test databases.

![floorplan of the placed design](runs/layout_plan.svg)

The picture is the placed and stitched design of run `clean_pass`: the 24 register-file macros in blue, the standard-cell
density in grey and the signal pins in red on the east and north edges
(`make picture-plan`, drawn by `scripts/layout_svg.py`).

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.176 ns, WNS >= 0 | **-45.1 ps**, TNS -1.05 ns, 121 endpoints on the flow's extraction after the ECO stage's swaps (-86.9 ps before); not signed off | flow, run `clean_pass` |
| hold at FF | >= 0 | +5.4 ps on the flow's extraction after the swaps | flow, run `clean_pass` |
| routing | no violation | 0 router violations, 0 antenna violations, no global-route overflow | flow, run `clean_pass` |
| issue and return rate | 2.0 and 2.0 per core clock | 2.00 and 2.00 | bench `+test=workload` |
| return to eligible | at most 6 cycles | 5 cycles, asserted in the RTL and checked by the bench | bench, all runs |
| pick to issue port | at most 4 cycles | 3 cycles, asserted in the RTL | bench, all runs |
| forward progress | a legal warp completes | every program with nesting depth at most 8 on one path (specification, Out of slots); `switch8`, three 32-way switch cases and the review's cases pass; a program past the depth reports cause 5 | bench |
| SLVT share | at most 35% | 10.5% after the swaps | flow, run `clean_pass` |
| utilization, aspect | 56%, 1.6:1 long side east | 57.91% of the frozen outline at the floorplan; 1.594 | run `clean_pass` |
| outline | from the first synthesis at 56% | core 144.288 x 230.040 um, die 146.448 x 232.200 um (34,005 um2), frozen | run `first_pass` |
| cells | about 49,000 | 133,661 synthesized, 149,992 after routing (`WARPS` = 24) | run `clean_pass` |
| coverage | 90% of lines and branches | 98.6% and 98.3% | sign-off function checks, commit `393d28c` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%) and 17 of 20 (85%) | sign-off function checks, commit `393d28c` |
| DRC, LVS, IR drop, slew, clock pins | clean, 2% per rail | not measured on this RTL; the frozen RTL's last sign-off (`eco_pass`) passed DRC, LVS and clock pins, gave VDD 1.86% and VSS 1.40%, and had 7 data pins over the slew limit at SS | sign-off, run `eco_pass` |
| tag parity ECO | same limits, outline, pins and macros kept | 850 cells added, 39 removed, no start cell moved; setup -446.7 ps at the error registers on placement estimates; not routed | run `parity_trial` |

`WARPS` is 24, the value in the allowed range (24 to 32) nearest the
estimate of about 49,000 cells, which the design misses by a factor of 2.7
(see [runs/trial_w32.rst](runs/trial_w32.rst)).

### Stage times

Wall time and peak memory of each stage of `clean_pass`, from
`build/flow/reports/times`, on 8 threads (detailed routing on 12), with CI
and smaller jobs sharing the machine during synthesis and placement.

| stage | time | peak memory |
|---|---|---|
| synthesis | 7.7 min | 1.0 GB |
| floorplan, macros, taps, pins, grid, scan swap | 2.3 min | 1.6 GB |
| constraints of both modes | 2.2 min | 1.2 GB |
| global placement | 56.7 min | 2.8 GB |
| placement repair, detailed placement, stitching | 3.9 min | 2.2 GB |
| clock tree and repair | 73.3 min | 5.8 GB |
| global routing and repair | 28.3 min | 8.3 GB |
| detailed routing (12 threads) | 94.8 min | 43.7 GB |

The run misses the 4.5 hours asked for. Two stages hold most of the time
that the flow controls: hold repair in the tree stage spent about 40
minutes on one endpoint at a split RAM's write data pin, and global
placement's timing-driven rebuffering takes most of its 57 minutes. Both
are described in the run record with the fixes not yet tried.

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
- Constraints for `func` and `shift`; `signoff run --early` passes on the
  placed database; every flow check is shown to stop on a damaged input.
- The project's own checks: scan shift simulation, four-state simulation
  (in CI) and layout figures, each seen to fail on the bad input kept in
  `tests/cases/owncheck/`.
- The tag parity ECO's RTL patch, bench patch and specification. On the
  patched copy every bench run passes, and the parity run sees each of 870
  lookups of damaged rows of open slots flagged and none of 31,827 lookups
  of damaged rows of closed slots.
- CI runs the function checks and the flow checks beside the flow: 15.7
  minutes for a clean clone of commit `650573f`.

### Open

- Setup at SS misses on extracted parasitics (`clean_pass`: -45.1 ps
  after the ECO stage's swaps, -86.9 ps before). Setup repair at global routing stops at its bound
  short of its margin, and the drift from global route to extraction (42
  ps) is larger than the 30 ps margin.
- `make signoff` from a clean checkout has not finished, and takes more
  than 4.5 hours (4 hours 30 minutes to the end of detailed routing). No
  sign-off figure exists for the changed RTL; `runs/signoff.csv` still
  holds the figures of `third_pass` (frozen RTL).
- The ECO stage's threshold swaps are not bounded by `-max_iterations` or
  by the share of endpoints (208 passes, about 25 minutes). The stage
  stopped on its routing check after the swaps; the check now compares the
  nets with wires before and after the swaps (commit `2c812dd`), which has
  not run yet.
- Hold repair in the tree stage stalls on split RAM write data pins; see
  the run record.
- The ECO stage crashed on its first threshold swap on a routed database
  read from a file; the workaround (global routing first) let the swaps
  run, and the crash is not understood beyond its stack trace.
- The tag parity ECO misses setup by about 450 ps at the error registers
  (run `parity_trial`, placement estimates): the check in R3, after the
  tag RAM read and beside the compares, needs a further cycle, which the
  change's rule of no new register does not allow as written. Its repair
  stopped without a message after 25 passes, and its detailed routing,
  final views and sign-off have not run. The `except` list of its `[frozen]` table is from
  that stand-in run and must be renewed from the ECO stage's own list.
- The parity bench reaches the tag RAM models through probes, so it runs
  as an RTL-only extra bench; two throw-away mutants that drop the
  forwarding qualification survive it, because a row forwarded by an older
  pass always belongs to a slot that was not valid in R2. A parity error
  that meets an older pass's error in the same cycle, drain passes and
  damaged data bits in use are not exercised.
- The hand-off views were built and checked on placed and tree databases
  only; the static drop share in the integration notes waits for the
  ECO's sign-off.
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
checkout's `.ci/run` took 15.7 minutes (942 s) at commit `650573f`, with
the end of a flow run sharing the machine: synthesis to the scan database
7.2 minutes, placement 6.4, early sign-off 1.7 and floorplan check 0.3 in
sequence, with the function checks (3.8) and the flow checks (4.2) beside
them.
