# Lestes-WS

Lestes-WS is the warp scheduler of one shader core: two issue schedulers of
`WARPS` warps each (32 threads a warp), which track divergence with a split
table and a reconvergence table instead of a stack, so that every open path
of a warp can issue. It is implemented flat in ASAP7 at 850 MHz with 24
two-port register-file macros. The specification is [doc/spec.rst](doc/spec.rst)
and the ports and registers are in [doc/interface.rst](doc/interface.rst).

## Status

The design is **not signed off**, and the current RTL has not been through
the sign-off run. The RTL was changed after its freeze at `1b1635a`; the
last change is `393d28c`, a rewrite for the four-state simulation with the
same logic as `b264b0d`, which the physical runs below used. Each change has
its reason in the specification's RTL freeze section:

- the return is registered at its port before it reaches every warp's slot
  logic, so return to eligible rises from 4 to 5 cycles (reason: 46 port
  paths into `pre_parent` and `pre_skip` in run `vt_trial`);
- the mask RAM read-gate enable comes from flip-flops, the split's link is
  registered in R1, and the `live` and tag forwards moved ahead of the
  compare (reasons: the worst paths of runs `third_pass` and `eco_pass`);
- the slot token, a forward-progress rule: only one split of a warp opens
  reconvergence slots, so every program whose nesting depth on one path is
  at most eight completes, whatever the number of paths (reason: review row
  15, `switch8`, which now passes). Its design review is rows 20 to 26 of
  [doc/design_review.rst](doc/design_review.rst).

The outline stays the frozen one (core 144.288 x 230.040 um, die 146.448 x
232.200 um, 34,005 um2, a goal of the locked limits); the changed RTL fills
57.52% of it at the floorplan. The flow was restructured so that a rebuild
runs each stage once (see [runs/flow_pass.rst](runs/flow_pass.rst)): the
supply grid is complete at the grid stage, repairs that add cells are made
before the single detailed routing with margins for the drift to extracted
parasitics, and the ECO after routing swaps thresholds only. On the changed
RTL, run `rtl2_pass` reached global routing with no overflow, setup at
-38.5 ps (TNS -0.49 ns) and hold at +11.1 ps on global-route parasitics
([runs/rtl2_pass.rst](runs/rtl2_pass.rst)); detailed routing, the GDS and the
sign-off run of this RTL have not been made. `runs/signoff.csv` still holds
the figures of `third_pass` (frozen RTL). Figures below name their run and
the RTL they were measured on; records are in
[runs/index.rst](runs/index.rst). Bench, coverage and mutant figures are
from `signoff run --only lock,design,bench,coverage,mutants` on commit
`393d28c` (the RTL and bench of this commit).

![floorplan of the placed design](runs/layout_plan.svg)

The picture is the placed design of run `rtl2_pass` (changed RTL): the 24
register-file macros in blue, the standard-cell density in grey and the
signal pins in red on the east and north edges (`make picture-plan`,
drawn by `scripts/layout_svg.py`). The routed layout of run `third_pass`
(frozen RTL) is in `runs/layout_final.png`.

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.176 ns, WNS >= 0 | frozen RTL: **-58.0 ps**, 721 endpoints, TNS -14.14 ns in sign-off (`eco_pass`); changed RTL: -38.5 ps, TNS -0.49 ns on global-route parasitics after repair (flow, not sign-off) | sign-off `eco_pass`; flow `rtl2_pass` |
| fabric clock | 2.5 ns | met | sign-off, run `third_pass` |
| hold at FF | >= 0 | frozen RTL passes at every corner in sign-off (`eco_pass`); changed RTL +11.1 ps on global-route parasitics (flow) | sign-off `eco_pass`; flow `rtl2_pass` |
| issue and return rate | 2.0 and 2.0 per core clock | 2.00 and 2.00 | bench `+test=workload` |
| return to eligible | at most 6 cycles | 5 cycles, asserted in the RTL and checked by the bench | bench, all runs |
| pick to issue port | at most 4 cycles | 3 cycles, asserted in the RTL | bench, all runs |
| forward progress | a legal warp completes | every program with nesting depth at most 8 on one path (specification, Out of slots); `switch8`, three 32-way switch cases and the review's cases pass; a program past the depth reports cause 5 (`past_depth`) | bench |
| SLVT share | at most 35% | 12.7% (`eco_pass`, frozen RTL); 8.7% after global routing (`rtl2_pass`) | layout figures; flow |
| utilization, aspect | 56%, 1.6:1 long side east | 56.04% at the floorplan at the freeze, 57.52% for the changed RTL on the frozen outline; 1.594 | runs `first_pass`, `rtl2_pass` |
| outline | from the first synthesis at 56% | core 144.288 x 230.040 um, die 146.448 x 232.200 um (34,005 um2), frozen | run `first_pass` |
| cells | about 49,000 | 131,761 synthesized (changed RTL, `WARPS` = 24; 127,210 at the freeze) | ORFS synthesis, run `rtl2_pass` |
| register-file clock pins | slew at most 60 ps | 38.5 ps at SS, 21.7 ps at FF (frozen RTL) | layout figures, run `third_pass` |
| pins | east and north only, dispatch's order | every floorplan and chain check passes | `make check-floorplan`, CI |
| coverage | 90% of lines and branches | 98.6% and 98.3% | sign-off function checks, commit `393d28c` |
| clock pin slew | at most 60 ps at TT | passes (frozen RTL) | sign-off, run `eco_pass` |
| DRC, LVS, routing | clean | drc and lvs pass, 0 router violations (frozen RTL) | sign-off and routing, run `eco_pass` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%) and 17 of 20 (85%) | sign-off function checks, commit `393d28c` |
| static IR drop | 2% per rail | VDD 1.86%, VSS 1.40% with M8 and M9 at 7.2 um (frozen RTL; the grid stage now draws that pitch) | sign-off, run `eco_pass` |

`WARPS` is 24, the value in the allowed range (24 to 32) nearest the
estimate of about 49,000 cells, which the design misses by a factor of 2.7
(see [runs/trial_w32.rst](runs/trial_w32.rst)).

### Stage times

Wall time of each stage from an empty build folder, from
`build/flow/reports/times` of runs `flow_pass` (frozen RTL, 8 threads) and
`rtl2_pass` (changed RTL, 6 threads), with other runs sharing the machine;
details in [runs/flow_pass.rst](runs/flow_pass.rst).

| stage | flow_pass | rtl2_pass | peak memory |
|---|---|---|---|
| synthesis | 5.4 min | 6.0 min | 1.0 GB |
| floorplan to scan swap, constraints | -- | 3.9 min | 1.6 GB |
| global placement | 55 min | 52.7 min | 2.9 GB |
| placement repair, detailed placement, stitching | 8.3 min | 3.6 min | 2.2 GB |
| clock tree and repair | 42.6 min | 23.5 min | 4.4 GB |
| global routing and repair | 29.5 min | 37.0 min | 7.3 GB |
| detailed routing | see below | not run | |

Detailed routing in `flow_pass` (8 threads) took 34 minutes for its first
pass (56,784 violations left) and 40 for its second (10,416 left), at a peak
of 41.4 GB, and was still running at this commit; earlier runs took 68
minutes on 12 threads (`third_pass`) and 87 on 10 (`eco_pass`) for the
whole routing. The ECO
stage, fill, GDS and the sign-off run (about 65 minutes in `eco_pass`) have
not run in this flow.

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
- The frozen RTL's routed design (run `third_pass`, `eco_pass`): detailed
  routing with no violation, fill, GDS, and the whole sign-off in both modes
  with everything but setup and data slew at SS passing.
- Constraints for `func` and `shift`; `signoff run --early` passes on the
  placed database; every flow check is shown to stop on a damaged input
  (`make check-flow-checks`).
- The project's own checks: scan shift simulation, four-state simulation
  (in CI) and layout figures, each seen to fail on the bad input kept in
  `tests/cases/owncheck/`.
- Flow restructured for one pass per stage, with each stage's time and
  peak memory written to `build/flow/reports/times`.

### Open

- The changed RTL has no routed design and no sign-off run. Setup at SS
  and data slew at SS stay in `signoff/pending` with the frozen RTL's
  figures (three attempts on the frozen RTL: `third_pass`, `eco_pass`,
  `vt_trial`).
- `make signoff` from a clean checkout has not been run. By the stage times
  of `flow_pass` and `rtl2_pass` (synthesis 6 min, placement stages about
  60, tree 24 to 43, global routing about 30 to 40, detailed routing 68 to
  87 in earlier runs, ECO, fill and GDS about 25, the sign-off run about
  65), a rebuild takes about 4.5 to 5 hours on this machine, at or above
  the 4.5 hours asked for; global placement (53 to 55 minutes, most of it
  the timing-driven rebuffering) is the largest part that the flow controls.
- On the changed RTL, the registers that now sit at the return ports need
  2,251 hold buffers at the routing stage, and hold repair after the tree
  reached its 3% bound; see `rtl2_pass`.
- The tree stage's last report in runs `flow_pass` and `rtl2_pass` is not
  right for hold: input paths were set aside during hold repair by a false
  path that `unset_path_exceptions` then took off, and a probe showed that
  it took off the SDC's own hold exceptions from the reset ports with it
  (reset-pin paths at -72.3 ps appeared). The stage now keeps the false
  path to its end and its report leaves input paths out; the routing stage
  reads the SDC afresh, so routing was not affected.
- The post-route ECO (threshold swaps only) has run as a probe on a
  global-routing database, not yet on an extracted routed one.
- Cell count 2.7 times the estimate.
- Four mutants survive in the last draw: 31 and 109 change slot 0 in ways
  that no input reaches (slot 0 is always a warp's root slot: it never has
  a parent and is never serial), 92 only opens a clock gate more often, and
  99 leaves `token_valid` set in a free warp, which no register shows.
- In shift mode the issue valid flops, which have an asynchronous clear and
  are not in a chain, can hold an unknown value; nothing in the chains
  depends on them.
- The late change (tag parity ECO), the hand-off views and release 1.0 are
  not started.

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
| `make signoff` | the GDS, then the whole sign-off run and the project's own checks (`SIGNOFF_RECORD=1` renews `runs/signoff.csv`) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift`, `make xcheck`, `make layout-figures` | the project's own checks |

`build/` may be a link to a folder of your choice; every result is rebuilt
from the committed files. Each stage writes its wall time and peak memory
to `build/flow/reports/times`. CI places without the timing-driven and
routability-driven modes and without setup repair at placement
(`PLACE_TIMING_DRIVEN`, `PLACE_ROUTABILITY_DRIVEN`, `PLACE_REPAIR_SETUP` set
to 0), since those take most of an hour; `make signoff` runs them. A clean
checkout's `.ci/run` took 26.9 minutes at commit `e8c22a3` (function checks
4.7, placement 15.4, early sign-off 1.9, floorplan check 0.3, flow checks
4.6), with detailed routing and two other flow runs sharing the machine;
that is above the 20 minutes aimed at.
