{
  "top": "lestes_ws",
  "files": [
    "rtl/ws_clock_gate.sv",
    "rtl/ws_sync.sv",
    "rtl/ws_reset_sync.sv",
    "rtl/ws_ram_128x64.sv",
    "rtl/ws_ram_32x46.sv",
    "rtl/ws_issue_pick.sv",
    "rtl/ws_split_table.sv",
    "rtl/ws_diverge.sv",
    "rtl/ws_reconv.sv",
    "rtl/ws_sched.sv",
    "rtl/ws_launch.sv",
    "rtl/ws_control.sv",
    "rtl/lestes_ws.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lestes_ws_tb",
    "files": ["tb/ws_program.sv", "tb/ws_model.sv", "tb/lestes_ws_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=nest",
      "+test=serial,slot_kinds",
      "+test=overflow,switch32_nested",
      "+test=exits,past_depth,drains,second_drain,drain_end,drain_arrival,drain_closed_parent",
      "+test=errors",
      "+test=stalls",
      "+test=launch,launch_gaps,switch8,token_handoff,nonholder_buffer,token_cost",
      "+test=readback",
      "+test=core_reset,loop_exits,cascade_free,core_reset_queue",
      "+test=fabric_reset,switch32_depth,fabric_reset_ctrl,fabric_reset_status",
      "+test=backtoback,return_distance,switch32_loop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ws_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["sdc/lestes_ws.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["NVIDIA Tesla: A Unified Graphics and Computing Architecture"]}
}
