# Bad inputs for the project's own checks

Each of the project's own checks is shown to fail on one bad input, made by
a file in this folder. Run the commands from the project root. Each must end
with the check's FAIL line and a non-zero exit.

| check | bad input | expected failure |
|---|---|---|
| scan shift (`scripts/scan_shift/run.sh`) | the netlist with the `SI` of flop 10 of chain 2 on the `SI` net of flop 9 (`scan_wrong_si.sh`) | chain 2 reads wrong bits from the first flushed shift on |
| four-state (`scripts/xcheck/run.sh`) | `ws_split_table.sv` with both resets of the `iss*_valid` flop removed (`xcheck_no_valid_reset.patch`) | `iss0_valid` and `iss1_valid` unknown on every edge |
| layout figures (`scripts/layout_figures.tcl`) | the database with every RVT cell swapped to its SLVT twin (`slvt_heavy.tcl`) | SLVT share over 35 % |

Scan shift, on the stitched netlist of your build:

```
mkdir -p build/owncheck/bad && tests/cases/owncheck/scan_wrong_si.sh build/flow/results/asap7/lestes_ws/base/6_final.v build/flow/reports/scan_order.txt build/owncheck/bad/scan_wrong_si.v && OUT=build/owncheck/scan_shift_bad scripts/scan_shift/run.sh build/owncheck/bad/scan_wrong_si.v build/flow/reports/scan_order.txt
```

Four-state:

```
mkdir -p build/owncheck/bad && patch -s -o - rtl/ws_split_table.sv tests/cases/owncheck/xcheck_no_valid_reset.patch > build/owncheck/bad/ws_split_table.sv && OUT=build/owncheck/xcheck_bad scripts/xcheck/run.sh build/owncheck/bad/ws_split_table.sv
```

Layout figures, on any database (here the placed one):

```
mkdir -p build/owncheck/bad && ODB=build/flow/placed.odb OUT=build/owncheck/bad/slvt_heavy.odb openroad -no_init -exit tests/cases/owncheck/slvt_heavy.tcl && make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/owncheck/figures_bad FLOW_BUILD=$PWD/build/owncheck/figures_bad NUM_CORES=4 run RUN_SCRIPT=$PWD/scripts/layout_figures.tcl RUN_LOG_NAME_STEM=layout_figures ODB=$PWD/build/owncheck/bad/slvt_heavy.odb
```

The patch is made against the current `rtl/ws_split_table.sv`. When that
file changes, `patch` stops, so remake the patch rather than run the check
without its bad input.
