# Lestes-WS flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# design
export DESIGN_NAME = lestes_ws
export DESIGN_NICKNAME = lestes_ws
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/sdc/lestes_ws.sdc
export FUNC_SDC = $(SDC_FILE)
# The scan ports' functional budgets, read after FUNC_SDC from the clock tree on.
export FUNC_SCAN_SDC = $(PROJECT_DIR)/sdc/lestes_ws_scan.sdc
export SHIFT_SDC = $(PROJECT_DIR)/sdc/lestes_ws_shift.sdc

# register-file macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
# The macros have a typical view only, so both corners read it and the SDC
# derates it by 10%.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# LVT comes first, so flops, clock buffers and ties are LVT. Each stage
# report gives the SLVT share, which must stay within 35% of the cells.
# The stock adder map and Yosys's own early ABC pass give slow adders at this
# size, so both are off and the final ABC pass maps for the clock.
# DONT_USE_CELLS goes on make's command line, since the platform overwrites it.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SYNTH_HIERARCHICAL = 0

# floorplan
# CORE_OUTLINE (width and height in um) fixes the core. It was set at RTL
# freeze to the core that run first_pass sized from its synthesis; while it
# is empty, the core is sized from each synthesis.
export CORE_OUTLINE = 144.288 230.040
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 1.08
export CORE_WIDTH_STEP = 0.432
export CORE_HEIGHT_STEP = 2.16

# macros
export MACRO_CHANNEL = 10.0
export MACRO_HALO = 1.08
export MACRO_MASTERS = fakeregfile_32x46 fakeregfile_128x64

# taps
export TAP_DISTANCE = 25

# pins
export PIN_LAYER_EAST = M4
export PIN_LAYER_NORTH = M5
export PIN_LENGTH = 0.2

# power grid
export STRAP_PITCH_M5 = 5.4
export STRAP_PITCH_M7 = 10.8
# Each net has an M8 and an M9 strap every 7.2 um, a third of the 21.6 um
# grid that the shader core meets, which is kept as a subset. At 21.6 um the
# tag RAMs' column dropped 4.0% on VDD (run third_pass).
export STRAP_PITCH_M9 = 7.2

# scan
# The reset synchronizers stay out of the chains, so that a shift cannot reset
# the block, and so do the first stages of the crossing synchronizers, so that
# no chain path ends on one.
export SCAN_EXCLUDE = u_core_reset.* u_fabric_reset.* u_control.u_*_sync.capture*
export SCAN_CHAINS_CORE = 13
export SCAN_CHAINS_FABRIC = 1
# Stitching orders each domain's flops along bands of this many rows.
export SCAN_BAND = 8

# placement
export PLACE_DENSITY = 0.62
export PLACE_TIMING_DRIVEN ?= 1
export PLACE_KEEP_RESIZE ?= 1
export PLACE_REWEIGHT_OVERFLOW ?= 64 20
export PLACE_ROUTABILITY_DRIVEN ?= 1
# Setup repair at placement works down to this share of the negative slack.
export PLACE_REPAIR_TNS = 50
export PLACE_REPAIR_SETUP ?= 1
# buffer put at a port that meets a cell other than a buffer
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# clock trees
# LVT buffers, which the synthesis's first threshold also gives the flops.
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_SETUP_MARGIN = 0
export CTS_REPAIR_TNS = 20
# Each setup repair after the tree stops after this many iterations.
export REPAIR_ITERATIONS = 200
# Hold repair may add buffers up to this share of the cells. It stops
# improving on the last misses, whose fix would break setup.
export HOLD_BUFFER_PERCENT = 3
# Hold on input-port and register-file paths is repaired by buffer chains
# to this margin (ps) at both corners, for the difference between the
# flow's parasitics and sign-off's extraction.
export CTS_HOLD_MARGIN = 15
# repair_timing -hold works one endpoint at a time, about 2.5 s each on
# this design, over every endpoint below its margin. At 15 ps after the
# tree, run tree_rerun had 2,384 endpoints to work and was past its 2,000th
# after 80 minutes. The tree stage repairs to a small margin on placement
# parasitics and the routing stage to the drift that it must cover: in run
# rebuild_pass the worst hold at FF went from +14.2 ps after global-route
# repair to +7.8 ps on the extracted routed design (6.4 ps). Run
# readback_pass repaired to 12 ps and lost another 7.3 ps inside the stage
# (port buffers, legalisation and incremental routing after the repair), so
# the routing stage keeps 15.
export TREE_HOLD_MARGIN = 5
export ROUTE_HOLD_MARGIN = 15
# The hold repair after the routing stage's last slew repair covers only
# the drift to the extracted parasitics (6.4 ps in rebuild_pass), so that it
# does not chase again what the first repair left at its buffer bound.
export ROUTE_LATE_HOLD_MARGIN = 8
# bound on the tree stage's hold repair passes
export CTS_HOLD_PASSES = 800
# Each register-file clock pin is driven by one of these, placed outside
# the macro's edge, in place of its clock gate.
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
# Clock-pin slew target (ps) at the slow corner, kept under the
# specification's 60 ps at the typical one, since a clock pin at the end of
# a long wire has nearly the same slew at both (third_pass: 87.1 ps at the
# slow corner in the flow, 84.9 ps at the typical one in sign-off, same
# pin). A net over it is split, each half behind one of these buffers.
export CLOCK_SLEW_TARGET = 55
export CLOCK_SPLIT_BUFFER = BUFx12f_ASAP7_75t_L
# The routing stage splits to a lower target on global-route parasitics. A
# leaf pin of the fabric clock, u_control.ahb_hrdata[10], read 44.6 ps there
# (run hold_trial, on the tree database of chain_pass) and 61.8 ps at TT in
# sign-off (chain_signoff).
export ROUTE_CLOCK_SLEW_TARGET = 40
# Useful skew at clock gates: this buffer goes ahead of a gate's clock pin,
# at most SKEW_MAX_BUFFERS a gate, while the gated registers keep
# SKEW_SETUP_MARGIN (ps) of setup slack and the enable SKEW_HOLD_MARGIN of
# hold slack.
export SKEW_BUFFER = BUFx2_ASAP7_75t_L
export SKEW_MAX_BUFFERS = 8
export SKEW_SETUP_MARGIN = 5
export SKEW_HOLD_MARGIN = 10

# routing
export ROUTE_ADJUSTMENT = 0.25
export ROUTE_SEED = 42
# Setup repair on global-route parasitics works down to this share of the
# negative slack, since the tree stage has repaired it once.
# At 20% the repair stopped at its bound at -45.1 ps in run clean_pass.
export ROUTE_REPAIR_TNS = 40
# Setup is repaired on global-route parasitics to this margin (ps), the
# loss from there to the extracted routed design: the worst path went from
# -73.1 to -105.6 ps in third_pass, a reroute from the same global routes
# lost 33 ps in eco_pass, and clean_pass lost 42 ps (-45.1 to -86.9).
# Slew and capacitance keep a margin of their own (%): at 10% run
# swap_signoff left 75 data pins over the 320 ps limit at SS, the worst at
# 372.4 ps, 16% over; at 20% run capture_signoff left 54, on two nets of 92
# and 46 loads that read 237 to 250 ps on global-route parasitics and 353
# to 364 ps in sign-off, and one that a later repair had pushed to 317 ps.
export ROUTE_SETUP_MARGIN = 45
export ROUTE_SLEW_MARGIN = 30
# Hold on paths from input ports is repaired by chains of this buffer, as
# long as this much setup slack (ps) stays; the rest by repair_timing,
# bounded to this share of the cells.
export PORT_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export PORT_HOLD_SETUP_KEEP = 50
# The routing stage's port chains go to this margin (ps) at FF on placement
# parasitics. In run chain_signoff chains sized to 15 ps read 4.1 ps on the
# flow's extraction and -0.6 ps in sign-off (ret0_pdom into u_sched0.r0_pdom,
# behind the R0 clock gate).
export ROUTE_PORT_HOLD_MARGIN = 25
export ROUTE_HOLD_BUFFER_PERCENT = 1
# Useful skew at capture flops on global-route parasitics: flops whose data
# slack is below CAPTURE_SKEW_BELOW (ps) get up to CAPTURE_SKEW_MAX of
# SKEW_BUFFER ahead of their clock pin, toward the setup margin above.
export CAPTURE_SKEW_BELOW = 0
export CAPTURE_SKEW_MAX = 3
# Detailed routing takes most of the run, so it gets more threads than the
# other stages. The count is fixed, so that a run repeats exactly.
export ROUTE_THREADS = 12

# ECO on the routed database: setup margin (ps) on the flow's extraction,
# and the bounds of setup repair
export ECO_SETUP_MARGIN = 5
export ECO_REPAIR_TNS = 10
# The swaps take about 5 s for each endpoint on the extracted full design,
# and -max_iterations does not bound the endpoints, so the share of
# violating endpoints repaired keeps the stage near 15 minutes. In run
# clean_pass the worst 100 endpoints took setup from -86.9 to -49.4 ps.
export ECO_REPAIR_ITERATIONS = 120

# ECO repairs with incremental routing after the swaps: setup and hold
# margins (ps) on the flow's extraction, a bound on the setup passes, and
# the router's threads. Given a routed database the router works over the
# whole die as in the full route, and at 8 threads in the repair session it
# reached 38.8 GB before the kernel stopped it (run eco_route_pass). The
# growth is the router's own: under jemalloc it grew at the same rate (run
# route_memory).
export ECO_ROUTE_SETUP_MARGIN = 15
export ECO_ROUTE_HOLD_MARGIN = 5
export ECO_ROUTE_PASSES = 300
# -max_passes did not bound the setup passes (run eco_route_pass went past
# 340 and sat at -6.4 ps from pass 300), so the iterations are bounded too
export ECO_ROUTE_ITERATIONS = 330
export ECO_ROUTE_THREADS = 6
# route every net of the repaired database from its guides (1), or only
# the touched nets (0)
export ECO_ROUTE_FROM_GUIDES = 1
