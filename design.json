{
  "top": "loris_mbr",
  "files": [
    "rtl/mbr_pkg.sv",
    "rtl/mbr_reset_sync.sv",
    "rtl/mbr_ram_64x64_1r1w.sv",
    "rtl/mbr_ram_256x64.sv",
    "rtl/mbr_ram_256x128.sv",
    "rtl/mbr_reset_ctrl.sv",
    "rtl/mbr_regs.sv",
    "rtl/mbr_ingress.sv",
    "rtl/mbr_frame_ctrl.sv",
    "rtl/mbr_expander.sv",
    "rtl/mbr_block_alloc.sv",
    "rtl/mbr_pointer_table.sv",
    "rtl/mbr_lane.sv",
    "rtl/mbr_flush.sv",
    "rtl/mbr_replay.sv",
    "rtl/loris_mbr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9009, "target_ns": 0.9009},
    {"port": "cfg_clk", "period_ns": 1.8018, "target_ns": 1.8018}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_loris_mbr",
    "files": ["models/fakeregfile_64x64.v", "models/fakeram_256x64.v", "models/fakeram_256x128.v", "tb/tb_axi_memory.sv", "tb/tb_protocol_checker.sv", "tb/tb_loris_mbr.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=full", "+test=latency,latency_interleave", "+test=evictions", "+test=exhaustion", "+test=errors", "+test=backpressure", "+test=frame_hold", "+test=core_reset", "+test=cfg_reset", "+test=power_on", "+test=flush_pending,frame_wait,pool_base,replay_short,replay_high_blocks,replay_lines,replay_stall"]
  },
  "spec": "doc/interface.rst",
  "model": "model/mbr_model.py",
  "macros": ["fakeregfile_64x64", "fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/loris_mbr.sdc"]},
  "goal": {"figure": "bench_append_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
