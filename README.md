# Lestes-WS

Lestes-WS is the warp scheduler of one shader core: two issue schedulers of
`WARPS` warps each (32 threads a warp), which track divergence with a split
table and a reconvergence table instead of a stack, so that every open path
of a warp can issue. It is implemented flat in ASAP7 at 850 MHz with 24
two-port register-file macros. The specification is [doc/spec.rst](doc/spec.rst)
and the ports and registers are in [doc/interface.rst](doc/interface.rst).

## Status

The design is **not signed off**. The RTL is frozen at `1b1635a`
(`WARPS` = 24) and the outline with it (core 144.288 x 230.040 um, die
146.448 x 232.200 um, 34,005 um2; see the specification's RTL freeze
section). The third pass (run `third_pass`, RTL of `1b1635a`, flow of
`6b40441`) has been taken to the GDS, and the whole sign-off run (`make
signoff`, both modes, every corner) ends in **SIGNOFF FAIL**: 24 checks
pass, and slack, electrical, ir and clocks fail, each with a row in
`signoff/pending` (a later `signoff run --only slack,electrical,ir,clocks`
reads each of them OPEN against its row); the project's own checks all
pass. Figures below come
from the runs named, recorded in [runs/index.rst](runs/index.rst) and
[runs/third_pass.rst](runs/third_pass.rst); sign-off figures are in
`runs/signoff.csv`. Bench, coverage and mutant figures are from the same
sign-off run.

![routed layout](runs/layout_final.png)

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.176 ns, WNS >= 0 | **-105.6 ps**, 1,616 endpoints, TNS -47.1 ns in sign-off (worst: mask RAM read-gate enable) | sign-off, run `third_pass` |
| fabric clock | 2.5 ns | met | sign-off, run `third_pass` |
| hold at FF | >= 0 | +6.3 ps | sign-off, run `third_pass` |
| issue and return rate | 2.0 and 2.0 per core clock | 2.00 and 2.00 | bench `+test=workload` |
| return to eligible | at most 6 cycles | 4 cycles, asserted in the RTL | bench, all runs |
| pick to issue port | at most 4 cycles | 3 cycles, asserted in the RTL | bench, all runs |
| SLVT share | at most 35% | 12.2% | layout figures, run `third_pass` |
| utilization, aspect | 56%, 1.6:1 long side east | 56.04% at the floorplan; 64.3% (cells and macros) after routing; 1.594 | runs `first_pass`, `third_pass` |
| outline | from the first synthesis at 56% | core 144.288 x 230.040 um, die 146.448 x 232.200 um (34,005 um2), frozen | run `first_pass` |
| cells | about 49,000 | 127,210 synthesized at `WARPS` = 24 (169,993 at 32); 110,440 buffers and ties aside, within the size check's 147,000 | ORFS synthesis; sign-off `size`, run `third_pass` |
| register-file clock pins | slew at most 60 ps | 38.5 ps at SS, 21.7 ps at FF, arrival within 44.3 ps of the flops' mean | layout figures, run `third_pass` |
| pins | east and north only, dispatch's order | every floorplan and chain check passes | `make check-floorplan`, run `first_pass` |
| coverage | 90% of lines and branches | 98.7% and 98.5% | sign-off, run `third_pass` |
| clock pin slew | at most 60 ps at TT | **84.9 ps**, 36 of 13,490 pins over | sign-off, run `third_pass` |
| DRC, LVS, routing | clean | pass (0 router violations) | sign-off, run `third_pass` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 caught (96.7%, 95%), one of each proved equivalent | sign-off, run `third_pass` |
| static IR drop | 2% per rail | **VDD 3.996%**, VSS 1.777% (107.3 mW at TT, 74.0 mW in the macros) | sign-off, run `third_pass` |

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
- Clock tree without sink clustering, a buffer at each register-file clock
  pin, hold repaired at FF including the paths from input ports that
  repair_timing leaves (own repair), global routing without overflow,
  detailed routing with no violation, fill and the GDS
  ([runs/third_pass.rst](runs/third_pass.rst), picture above).
- The whole sign-off run in both modes at every corner: lock, placement,
  size, structure, design, grid, bench, crossings, equiv, coverage, macros,
  lvs (metal and vias traced; the kit has no LVS deck), parasitics,
  corners, gatesim, mutants, drc, power, rtl, constrained, exceptions, sdc,
  routing and goals pass. Hold passes at every corner, and the port
  registers lie within the port-skew limit at every corner.
- Review table rows 8 and 9 have their runs (macro power and drop;
  register-file clock pins' slew and arrival, hold at FF).
- Constraints for `func` and `shift`; `signoff run --early` passes on the
  placed database; every flow check is shown to stop on a damaged input
  (`make check-flow-checks`).
- The project's own checks: scan shift simulation, four-state simulation
  (in CI) and layout figures, each seen to fail on the bad input kept in
  `tests/cases/owncheck/`.

### Open

- Sign-off fails on four classes, each with its row in `signoff/pending`
  and its record in [runs/third_pass.rst](runs/third_pass.rst):
  setup at SS (-105.6 ps, 1,616 endpoints; skew between the free
  registers' tree and gated branches, and the mask RAM read-gate enable),
  data slew (92 pins over 320 ps at SS; no repair on extracted parasitics
  yet), four scan ports without a buffer, static drop on VDD (3.996%, fed
  from the 7 M9 pin shapes only), and clock-pin slew at TT (84.9 ps on 36
  pins). No ECO stage on the routed database has been run yet.
- The RTL change that the setup paths call for (an earlier read-gate enable
  in the mask RAM wrapper) is not made; the RTL stays at its freeze.
- Cell count 2.6 times the estimate.
- An eight-way switch whose cases each hold two nested branches stops a
  legal warp with cause 5 (bench `+test=switch8`, run on its own, fails as
  the specification states). Slot reservation is not built.
- Two mutants survive in the last draw (30: a term of slot 0's skip
  condition stuck at 1; 108: a slot 0 made serial). Neither changes
  anything that a legal input can reach, since slot 0 is always the
  outermost slot of a warp.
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
| `make gds` | clock tree, global and detailed routing, fill and the GDS |
| `make picture-final` | the layout picture of the final database (`runs/layout_final.png`) |
| `make signoff` | the GDS, then the whole sign-off run and the project's own checks (`SIGNOFF_RECORD=1` renews `runs/signoff.csv`) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift`, `make xcheck`, `make layout-figures` | the project's own checks |

`build/` may be a link to a folder of your choice; every result is rebuilt
from the committed files. CI runs the flow to placement, which takes about
100 minutes on 8 threads.
