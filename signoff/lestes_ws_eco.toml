# Lestes-WS tag parity ECO sign-off configuration

include = "signoff/lestes_ws.limits.toml"
design = "build/parity/src/design.json"

[files]
synth = "build/parity/results/asap7/lestes_ws/parity/1_2_yosys.v"
odb = "build/parity/final.odb"
gds = "build/parity/final.gds"

# The ECO adds logic cells and eight flip-flops beside the tag RAMs and
# error registers, and moves no start cell, clock buffer, macro or pin. It
# removes the cells that its new cones leave without a load (tie cells of
# the tag RAMs' bit 32, gates of the old error cones, buffers in front of
# the error registers).
[frozen]
start = "build/flow/5_2_eco.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
# Written by scripts/parity_except.py (make parity-except) from the cells that
# the ECO stage removed from the start database. make checks it before sign-off.
except = [
  "_234852_",
  "_243812_",
  "_243813_",
  "_243824_",
  "_243825_",
  "_243858_",
  "_243860_",
  "_243874_",
  "_245690_",
  "_245691_",
  "_245807_",
  "end_hold_buf30957",
  "hold25552",
  "u_sched0.u_reconv.u_rtag_ram0.u_macro_21596",
  "u_sched0.u_reconv.u_rtag_ram1.u_macro_21610",
  "u_sched0.u_reconv.u_rtag_ram2.u_macro_21624",
  "u_sched0.u_reconv.u_rtag_ram3.u_macro_21638",
  "u_sched0.u_reconv.u_rtag_ram4.u_macro_21652",
  "u_sched0.u_reconv.u_rtag_ram5.u_macro_21666",
  "u_sched0.u_reconv.u_rtag_ram6.u_macro_21680",
  "u_sched0.u_reconv.u_rtag_ram7.u_macro_21694",
  "u_sched1.u_reconv.u_rtag_ram0.u_macro_21712",
  "u_sched1.u_reconv.u_rtag_ram1.u_macro_21726",
  "u_sched1.u_reconv.u_rtag_ram2.u_macro_21740",
  "u_sched1.u_reconv.u_rtag_ram3.u_macro_21754",
  "u_sched1.u_reconv.u_rtag_ram4.u_macro_21768",
  "u_sched1.u_reconv.u_rtag_ram5.u_macro_21782",
  "u_sched1.u_reconv.u_rtag_ram6.u_macro_21796",
  "u_sched1.u_reconv.u_rtag_ram7.u_macro_21810",
]
reason = "the parity change is an ECO on the frozen routed design and keeps its outline, pins, clock tree and placement. The cells under except are the ones that the ECO stage removed from this start database because its new cones left them without a load."

# The parity run reaches the tag RAM models through probes, which only the
# RTL has, so it runs as an extra bench that defines them first.
[[extra_bench]]
top = "lestes_ws_tb"
files = ["build/parity/src/tb/ws_tag_probes.sv", "build/parity/src/tb/ws_program.sv",
         "build/parity/src/tb/ws_model.sv", "build/parity/src/tb/lestes_ws_tb.sv"]
plusargs = ["+test=parity", "+test=workload"]
timescale = "1ns/1ps"

# modes, macros, ports, crossings and allowances as for the frozen design
[[mode]]
name = "func"
sdc = ["sdc/lestes_ws.sdc", "sdc/lestes_ws_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/lestes_ws_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; the RTL ties scan_out low"

# drivers of the clock and reset pins, which the locked limits leave open
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

# functional ports in shift at their functional budgets
[[timing.port]]
name = "ret*"
modes = ["shift"]
input_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sb*"
modes = ["shift"]
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "iss*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "launch*"
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan ports in functional mode, where they carry no data
[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.294]
output_ns = [0.0, 0.294]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ports that the design does not read
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the slave answers every transfer as a single access, so it needs neither the burst kind nor the protection"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only htrans[1] tells a transfer (NONSEQ or SEQ) from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the writable register bits are CTRL[1:0] and the STATUS error bits [1:0]; the other write data bits are ignored"

# clock-domain crossings, all in the control unit
[[crossing]]
scheme = "synchroniser"
from = ["u_control.request", "u_control.acknowledge"]
reason = "four-phase request from the fabric side and acknowledge from the core side, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.request_address", "u_control.request_write", "u_control.request_wdata"]
reason = "loaded two fabric_clk edges before a request rises and held until its acknowledge has fallen; the core reads them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_data", "u_control.response_error"]
reason = "loaded before the acknowledge rises and held while it is high; the fabric side reads them only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "fabric_rst_n"]
to = ["u_core_reset.capture_n", "u_fabric_reset.capture_n"]
reason = "each reset is asserted and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.rst_n"]
reason = "the synchronized core reset reaches the fabric side only through a two-flop synchronizer, for STATUS.CORE_RESET"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_launch.launch_ready", "u_sched0.u_split_table.iss_valid", "u_sched1.u_split_table.iss_valid"]
reason = "the raw core reset clears issue valid and launch ready at once, so that no port offers or takes a transfer in reset; their inputs stay 0 until the synchronized reset ends two cycles after the raw one, so the release cannot upset them"
