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
section). Run `eco_pass` took the routed database of run `third_pass`
through a new ECO stage (supply straps on M8 and M9, port buffers,
clock-slew splits, useful skew at clock gates, repairs on extracted
parasitics), routed the whole design again (0 violations), and ran the whole
sign-off (`make signoff`) on it: static drop and the scan port buffers now
and clock-pin slew now pass, and setup at SS and data slew at SS still
fail (both improved), each with its row in `signoff/pending`; see [runs/eco_pass.rst](runs/eco_pass.rst). `runs/signoff.csv`
still holds the figures of `third_pass`. Figures below name their run;
records are in [runs/index.rst](runs/index.rst). Bench, coverage and mutant
figures are from the sign-off run of `eco_pass`. The figures come from the
flow of commits `2b359c9` onward (this commit's stage scripts).

![routed layout](runs/layout_final.png)

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.176 ns, WNS >= 0 | **-58.0 ps**, 721 endpoints, TNS -14.14 ns in sign-off (-105.6 ps, 1,616 in `third_pass`) | sign-off, run `eco_pass` |
| fabric clock | 2.5 ns | met | sign-off, run `third_pass` |
| hold at FF | >= 0 | passes at every corner in sign-off; +5.1 ps in the flow's final report | sign-off and final stage, run `eco_pass` |
| issue and return rate | 2.0 and 2.0 per core clock | 2.00 and 2.00 | bench `+test=workload` |
| return to eligible | at most 6 cycles | 4 cycles, asserted in the RTL | bench, all runs |
| pick to issue port | at most 4 cycles | 3 cycles, asserted in the RTL | bench, all runs |
| SLVT share | at most 35% | 12.7% | layout figures, run `eco_pass` |
| utilization, aspect | 56%, 1.6:1 long side east | 56.04% at the floorplan; 64.3% (cells and macros) after routing; 1.594 | runs `first_pass`, `third_pass` |
| outline | from the first synthesis at 56% | core 144.288 x 230.040 um, die 146.448 x 232.200 um (34,005 um2), frozen | run `first_pass` |
| cells | about 49,000 | 127,210 synthesized at `WARPS` = 24 (169,993 at 32); 110,440 buffers and ties aside, within the size check's 147,000 | ORFS synthesis; sign-off `size`, run `third_pass` |
| register-file clock pins | slew at most 60 ps | 38.5 ps at SS, 21.7 ps at FF, arrival within 44.3 ps of the flops' mean | layout figures, run `third_pass` |
| pins | east and north only, dispatch's order | every floorplan and chain check passes | `make check-floorplan`, run `first_pass` |
| coverage | 90% of lines and branches | 98.7% and 98.5% | sign-off, run `third_pass` |
| clock pin slew | at most 60 ps at TT | passes (84.9 ps on 36 pins in `third_pass`) | sign-off, run `eco_pass` |
| DRC, LVS, routing | clean | drc and lvs pass; 0 router violations | sign-off and `eco_route`, run `eco_pass` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 caught (96.7%, 95%), one of each proved equivalent | sign-off, run `third_pass` |
| static IR drop | 2% per rail | VDD 1.86%, VSS 1.40% (3.996% and 1.777% in `third_pass`) | sign-off, run `eco_pass` |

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
- ECO stage on the routed database (`flow/scripts/eco.tcl`,
  `pg_straps.tcl`, `eco_route.tcl`): static drop within 2% on both rails
  and a buffer at every scan port, in sign-off of run `eco_pass`; flow check
  for the strap step on a damaged grid.
- Review table rows 8 and 9 have their runs (macro power and drop;
  register-file clock pins' slew and arrival, hold at FF).
- Constraints for `func` and `shift`; `signoff run --early` passes on the
  placed database; every flow check is shown to stop on a damaged input
  (`make check-flow-checks`).
- The project's own checks: scan shift simulation, four-state simulation
  (in CI) and layout figures, each seen to fail on the bad input kept in
  `tests/cases/owncheck/`.

### Open

- Setup at SS (-58.0 ps, 721 endpoints, sign-off of run `eco_pass`) and
  data slew at SS (7 pins, worst 334.5 ps) fail, each with its row in
  `signoff/pending`. A threshold-swap stage on the routed database
  (`flow/scripts/vt_swap.tcl`, `make vt_swap`), which keeps placement and
  wiring, took the flow's setup figure to -28.4 ps (TNS -0.48 ns) and left
  no pin within 3% of the slew limit, but OpenSTA stopped on an assertion
  in both runs before the stage wrote its database, so the stage is not in
  the chain to the GDS and sign-off has not seen it
  ([runs/vt_trial.rst](runs/vt_trial.rst)). What stays after the swaps is
  46 paths from `ret0_valid`/`ret1_valid` into `pre_parent`/`pre_skip`,
  SLVT from the port on: three attempts (`third_pass`, `eco_pass`,
  `vt_trial`) have not closed them, and the fix is the RTL change below.
- `make signoff` from a clean checkout has not been run; the stages up to
  routing were reused from the build folder by their content records (the
  tree stage, run again, wrote a byte-identical database). By the stage
  times of runs `third_pass` and `eco_pass` (placement about 90 minutes,
  each detailed routing 68 to 87 minutes, the ECO stage about 45, the
  sign-off run about 65), a rebuild from nothing takes about eight hours on
  this machine.
- The RTL changes that the setup paths call for (the return's broadcast
  into `pre_parent`, the reason being the 46 port paths of run `vt_trial`;
  an earlier read-gate enable in the mask RAM wrapper) are not made; the
  RTL stays at its freeze, since each needs a rebuild from synthesis.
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
| `make gds` | clock tree, global and detailed routing, the ECO stages on the routed database, fill and the GDS |
| `make eco` | the ECO stage alone on the routed database (`5_2_eco.odb`; `make eco_route` routes it) |
| `make vt_swap` | threshold swaps on the routed database (`5_4_vt_swap.odb`), in trial and not read by the final stage |
| `make picture-final` | the layout picture of the final database (`runs/layout_final.png`) |
| `make signoff` | the GDS, then the whole sign-off run and the project's own checks (`SIGNOFF_RECORD=1` renews `runs/signoff.csv`) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift`, `make xcheck`, `make layout-figures` | the project's own checks |

`build/` may be a link to a folder of your choice; every result is rebuilt
from the committed files. CI runs the flow to placement, which takes about
100 minutes on 8 threads.
