# Lestes-WS

Lestes-WS is the warp scheduler of one shader core: two issue schedulers of
`WARPS` warps each (32 threads a warp), which track divergence with a split
table and a reconvergence table instead of a stack, so that every open path
of a warp can issue. It is implemented flat in ASAP7 at 850 MHz with 24
two-port register-file macros. The specification is [doc/spec.rst](doc/spec.rst)
and the ports and registers are in [doc/interface.rst](doc/interface.rst).

![placed layout](runs/layout_placed.png)

## Status

The design is **not signed off**. The RTL is frozen at `1b1635a`
(`WARPS` = 24) and the outline with it (core 144.288 x 230.040 um, die
146.448 x 232.200 um, 34,005 um2; see the specification's RTL freeze
section). The third pass (run `third_pass`, RTL of `1b1635a`, flow of
`6b40441`) has been taken through the clock tree and global routing, and
detailed routing was running when these figures were written. Figures below
come from the runs named, recorded in [runs/index.rst](runs/index.rst).
Bench, coverage and mutant figures are from `signoff run --only
lock,design,bench,coverage,mutants` on the bench of the commit that last
changed `tb/` (see `git log -- tb`).

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.176 ns, WNS >= 0 | -7.5 ps after placement (ideal clocks); -36.6 ps, TNS -1.79 ns after the tree and repair; -73.1 ps, TNS -9.5 ns on global-route parasitics after repair | runs `first_pass`, `third_pass` |
| fabric clock | 2.5 ns | met (+599 ps on global-route parasitics) | run `third_pass` |
| hold at FF | >= 0 | +1.9 ps on global-route parasitics after repair | run `third_pass` |
| issue and return rate | 2.0 and 2.0 per core clock | 2.00 and 2.00 | bench `+test=workload` |
| return to eligible | at most 6 cycles | 4 cycles, asserted in the RTL | bench, all runs |
| pick to issue port | at most 4 cycles | 3 cycles, asserted in the RTL | bench, all runs |
| SLVT share | at most 35% | 11.7% after global routing | run `third_pass` |
| utilization, aspect | 56%, 1.6:1 long side east | 56.04% at the floorplan (52.6% of cell area alone after global routing), 1.594 | runs `first_pass`, `third_pass` |
| outline | from the first synthesis at 56% | core 144.288 x 230.040 um, die 146.448 x 232.200 um (34,005 um2), frozen | run `first_pass` |
| cells | about 49,000 | 127,210 synthesized at `WARPS` = 24 (169,993 at 32); 141,411 after global routing | ORFS synthesis, run `third_pass` |
| register-file clock pins | slew at most 60 ps | 101.8 ps (SS) from the clock gates after the tree; 38.4 ps with a BUFx8 at each pin, on the tree's database | run `third_pass` |
| pins | east and north only, dispatch's order | every floorplan and chain check passes | `make check-floorplan`, run `first_pass` |
| coverage | 90% of lines and branches | 98.7% and 98.5% | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants` |
| static IR drop | 2% per rail | not run | |

`WARPS` is 24. The first synthesis at 32 gave 169,993 cells and one at 24
gave 120,446; 24 is the value in the allowed range (24 to 32) nearest the
estimate of about 49,000, which the design still misses by a factor of 2.5
(see [runs/trial_w32.rst](runs/trial_w32.rst)). The synthesized netlist is
within the specification's bound on size (1.5 times its 98,000 planned cells,
buffers and ties aside).

### Closed

- Specification, interface, integration notes and the review table
  ([doc/](doc/)).
- Full-size RTL, reference model and self-checking bench: all twelve runs
  pass, with the workload at 2.0 issues and 2.0 returns per clock.
  Coverage and mutants pass and run in CI.
- RTL freeze at `1b1635a`, with the outline fixed by `CORE_OUTLINE` and the
  die area a sign-off goal.
- Placed timing: -7.5 ps at SS ([runs/first_pass.rst](runs/first_pass.rst)).
- Scan chains stitched by placement, 13 on `core_clk` and one on
  `fabric_clk`, balanced to one flop, checked by `make check-floorplan`.
- Clock tree without sink clustering, hold repaired at FF on global-route
  parasitics, including the paths from input ports that repair_timing
  leaves (own repair), and a buffer at each register-file clock pin
  ([runs/third_pass.rst](runs/third_pass.rst)). Global routing without
  overflow.
- The size, structure, equivalence, crossings, gate-level simulation and
  RTL-match checks of the sign-off command pass on the netlist of the
  tree's database (`signoff run --only size,structure,crossings,equiv,rtl,gatesim`
  with that database as the final one).
- Constraints for `func` and `shift`; `signoff run --early` passes on the
  placed database; every flow check is shown to stop on a damaged input
  (`make check-flow-checks`).
- The project's own checks: scan shift simulation, four-state simulation
  (in CI) and layout figures, each seen to fail on the bad input kept in
  `tests/cases/owncheck/`.

### Open

- Setup at SS: -73.1 ps (TNS -9.5 ns, 374 endpoints before the last repair
  round) on global-route parasitics. The worst paths end on the mask RAM
  read-gate enables (`u_reconv.u_rmask_ram*.u_read_gate`) and on the
  `r3_x_pc` registers, whose gated branch is clocked about 90 ps before the
  free registers that launch them. No ECO stage on the routed database has
  been run yet.
- Detailed routing, the GDS and the whole sign-off run in both modes, and
  with them the review table's row 8 (macro power and drop) and the routed
  figures of row 9.
- Cell count 2.6 times the estimate.
- An eight-way switch whose cases each hold two nested branches stops a
  legal warp with cause 5 (bench `+test=switch8`, run on its own, fails as
  the specification states). Slot reservation is not built.
- Two mutants survive in the last draw (a slot 0 given a parent, a slot 0
  made serial). Neither changes anything that a legal input can reach, since
  slot 0 is always the outermost slot of a warp.
- In shift mode the issue valid flops, which have an asynchronous clear and
  are not in a chain, can hold an unknown value; nothing in the chains
  depends on them.
- The branch report of the tree stage stops with a Tcl error (divide by
  zero), not with its own FAIL line, when the clock is ideal; it has no
  damaged-input case in the flow checks.
- Hand-off views (LEF, Liberty, SPEF) are not built.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD and KLayout. CI installs
`make` and `rsync` from Debian if they are missing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, four-state simulation, flow to placement, early sign-off, floorplan check, flow checks on damaged inputs |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `make place` | ORFS synthesis, then the project's own stages to placement and scan stitching (outputs in `build/flow/`) |
| `make gds` | clock tree, global and detailed routing, fill and the GDS |
| `make picture-final` | the layout picture of the final database (`runs/layout_final.png`) |
| `make signoff` | the GDS, then the whole sign-off run and the project's own checks (`SIGNOFF_RECORD=1` renews `runs/signoff.csv`) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift`, `make xcheck`, `make layout-figures` | the project's own checks |

`build/` may be a link to a folder of your choice; every result is rebuilt
from the committed files. CI runs the flow to placement, which takes about
100 minutes on 8 threads.
