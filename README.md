# Lestes-WS

Lestes-WS is the warp scheduler of one shader core: two issue schedulers of
`WARPS` warps each (32 threads a warp), which track divergence with a split
table and a reconvergence table instead of a stack, so that every open path
of a warp can issue. It is implemented flat in ASAP7 at 850 MHz with 24
two-port register-file macros. The specification is [doc/spec.rst](doc/spec.rst)
and the ports and registers are in [doc/interface.rst](doc/interface.rst).

![placed layout](runs/layout_placed.png)

## Status

The design is **not signed off**. The first pass (runs `first_pass` and
`second_pass`, RTL of `1b1635a`) has been taken through placement, scan
stitching and the clock tree; routing, the GDS and the whole sign-off run
have not been reached. Figures below come from the runs named, recorded in
[runs/index.rst](runs/index.rst). Bench, coverage and mutant figures are
from `signoff run --only lock,design,bench,coverage,mutants` on the bench of
the commit that last changed `tb/` (see `git log -- tb`).

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.176 ns, WNS >= 0 | WNS -7.5 ps, TNS -18.3 ps after placement (ideal clocks); -34.6 ps, TNS -1.5 ns after the tree and bounded repair | runs `first_pass`, `second_pass` |
| fabric clock | 2.5 ns | met after placement | run `first_pass` |
| issue and return rate | 2.0 and 2.0 per core clock | 2.00 and 2.00 | bench `+test=workload` |
| return to eligible | at most 6 cycles | 4 cycles, asserted in the RTL | bench, all runs |
| pick to issue port | at most 4 cycles | 3 cycles, asserted in the RTL | bench, all runs |
| SLVT share | at most 35% | 9.9% after placement | run `first_pass` |
| utilization, aspect | 56%, 1.6:1 long side east | 56.04%, 1.594 | run `first_pass` |
| outline | from the first synthesis at 56% | core 144.288 x 230.040 um, die 146.448 x 232.200 um (34,005 um2) | run `first_pass` |
| cells | about 49,000 | 127,210 synthesized at `WARPS` = 24 (169,993 at 32) | ORFS synthesis |
| pins | east and north only, dispatch's order | every floorplan and chain check passes | `make check-floorplan`, run `first_pass` |
| coverage | 90% of lines and branches | 98.7% and 98.5% | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants` |
| static IR drop | 2% per rail | not run | |
| hold at FF | >= 0 | -74.8 ps after the tree, before repair; repair stalls on port registers behind clock gates | run `second_pass` |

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
- Placed timing: the R2 chain walk now starts from slot state registered a
  cycle ahead, and setup repair at placement leaves -7.5 ps at SS
  ([runs/first_pass.rst](runs/first_pass.rst)).
- Scan chains stitched by placement, 13 on `core_clk` and one on
  `fabric_clk`, balanced to one flop, checked by `make check-floorplan`.
- Constraints for `func` and `shift`; the flow from ORFS synthesis through
  the project's own stages to placement and stitched scan chains;
  `signoff run --early` passes on the placed database; every flow check is
  shown to stop on a damaged input (`make check-flow-checks`).
- Clock-domain crossings: every crossing has a listed scheme, and the
  crossings check passes on a placed database.
- The project's own checks: scan shift simulation, four-state simulation
  (in CI) and layout figures, each seen to fail on the bad input kept in
  `tests/cases/owncheck/`.

### Open

- Clock tree: hold repair stalls on registers behind clock gates whose clock
  arrives later than the mean that the port budgets count from (worst
  `u_sched1.r1_taken[16]`, -62.7 ps), and setup after the tree is -34.6 ps on
  the registers of the slot state registered ahead. Both need a better
  balanced tree or ungated port registers ([runs/second_pass.rst](runs/second_pass.rst)).
- Routing, GDS, the whole sign-off run in both modes, the review table's
  rows 8 and 9 (macro power and drop, macro clock pins) and RTL freeze. A
  global route of the placed design (no tree) finished without overflow.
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
| `make gds` | clock tree, routing, fill and the GDS |
| `make signoff` | the GDS, then the whole sign-off run and the project's own checks |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift`, `make xcheck`, `make layout-figures` | the project's own checks |

`build/` may be a link to a folder of your choice; every result is rebuilt
from the committed files. CI runs the flow to placement, which takes about
100 minutes on 8 threads.
