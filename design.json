{
  "top": "bpc_channel",
  "files": [
    "rtl/bpc_clock_gate.v",
    "rtl/bpc_sync.v",
    "rtl/bpc_reset_sync.v",
    "rtl/bpc_sram_256x64.v",
    "rtl/bpc_flow_ctrl.v",
    "rtl/bpc_line_buffer.v",
    "rtl/bpc_window.v",
    "rtl/bpc_cal_store.v",
    "rtl/bpc_resampler.v",
    "rtl/bpc_deconv.v",
    "rtl/bpc_quantizer.v",
    "rtl/bpc_dose_out.v",
    "rtl/bpc_regs.v",
    "rtl/bpc_mbist.v",
    "rtl/bpc_channel.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rrst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bpc_channel_tb",
    "files": ["tb/bpc_channel_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +sram_fault_set=2",
      "+test=gaps +sram_fault_set=1",
      "+test=calibration",
      "+test=reload",
      "+test=edges +sram_fault=u_cal1 +sram_fault_word=200 +sram_fault_bit=62 +sram_fault_value=0",
      "+test=core_reset +verilator+rand+reset+1",
      "+test=register_reset",
      "+test=registers",
      "+test=frames",
      "+test=swap_boundary +then=blank"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bpc_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": 10.0},
  "lineage": {"kind": "own", "documents": []}
}
