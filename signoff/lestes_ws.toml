# Lestes-WS sign-off configuration

include = "signoff/lestes_ws.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/lestes_ws/base/1_2_yosys.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/lestes_ws.sdc"]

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
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
