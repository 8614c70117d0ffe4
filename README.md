# Lestes-WS

Lestes-WS is the warp scheduler of one shader core: two issue schedulers of
`WARPS` warps each (32 threads a warp), which track divergence with a split
table and a reconvergence table instead of a stack, so that every open path
of a warp can issue. It is implemented flat in ASAP7 at 850 MHz with 24
two-port register-file macros. The specification is [doc/spec.rst](doc/spec.rst)
and the ports and registers are in [doc/interface.rst](doc/interface.rst).

![placed layout](runs/layout_placed.png)

## Status

The design is **not signed off**. It has been taken through detailed
placement only; clock tree, routing, GDS and the whole sign-off run are the
next work. Figures below come from the runs named, recorded in
[runs/index.rst](runs/index.rst); the bench figures are from the commit that landed the final bench (see `git log -- tb`).

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.176 ns, WNS >= 0 | WNS -184.1 ps, TNS -72.0 ns after placement | run `trial_w24` |
| fabric clock | 2.5 ns | met after placement (worst fabric path +436.8 ps) | run `trial_w24` |
| issue and return rate | 2.0 and 2.0 per core clock | 2.00 and 2.00 | bench `+test=workload` in `signoff --only bench` |
| return to eligible | at most 6 cycles | 4 cycles, asserted in the RTL | bench, all runs |
| pick to issue port | at most 4 cycles | 3 cycles, asserted in the RTL | bench, all runs |
| SLVT share | at most 35% | 7.7% | run `trial_w24` |
| utilization, aspect | 56%, 1.6:1 long side east | 56.12%, 1.598 | run `trial_w24` |
| cells | about 49,000 | 120,446 at `WARPS` = 24 (169,993 at 32) | ORFS synthesis |
| pins | east and north only, dispatch's order | 9 of 9 floorplan checks pass | `make check-floorplan`, run `trial_w24` |
| static IR drop | 2% per rail | not run | |
| hold at FF | >= 0 | -5.9 ps before the clock tree | run `trial_w24` |

`WARPS` is 24. The first synthesis at 32 gave 169,993 cells and one at 24
gave 120,446; 24 is the value in the allowed range (24 to 32) nearest the
estimate of about 49,000, which the design still misses by a factor of 2.5
(see [runs/trial_w32.rst](runs/trial_w32.rst)).

### Closed

- Specification, interface, integration notes and the review table
  ([doc/](doc/)).
- Full-size RTL, reference model and self-checking bench: all twelve runs
  pass (`signoff run --only lock,design,bench`), with the workload at 2.0
  issues and 2.0 returns per clock. Coverage of lines and branches passes,
  and mutants pass with 26 of 30 caught over all modules and 18 of 20 in
  control logic.
- Constraints for `func` and `shift`; the flow from ORFS synthesis through
  the project's own stages to detailed placement; `signoff run --early`
  passes on the placed database.

### Open

- Core clock at placement: -184.1 ps on the R2 link lookup into the mask
  RAM address. The planned fix is an extra R2 stage
  ([runs/trial_w24.rst](runs/trial_w24.rst)).
- Cell count 2.5 times the estimate.
- An eight-way switch whose cases each hold two nested branches stops a
  legal warp with cause 5 (bench `+test=switch8`, run on its own, fails as
  the specification states). Slot reservation is not built.
- Scan chains are swapped but not stitched; clock tree, routing, GDS,
  power, IR drop, DRC, LVS, crossings and the whole sign-off run have not
  been run. Hand-off views are not built. RTL is not frozen.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD and KLayout. CI installs
`make` and `rsync` from Debian if they are missing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, flow through global placement, early sign-off, floorplan check |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `make place` | ORFS synthesis, then the project's own stages to placement (outputs in `build/flow/`) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`build/` may be a link to a folder of your choice; every result is rebuilt
from the committed files.
