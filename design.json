{
  "top": "napier_tsq",
  "files": [
    "rtl/tsq_pkg.sv",
    "rtl/tsq_clock_gate.sv",
    "rtl/tsq_clock_mux.sv",
    "rtl/tsq_clock_buffer.sv",
    "rtl/tsq_reset_sync.sv",
    "rtl/tsq_program_ram.sv",
    "rtl/tsq_capture_ram.sv",
    "rtl/tsq_clock_control.sv",
    "rtl/tsq_reset_control.sv",
    "rtl/tsq_probe_ingress.sv",
    "rtl/tsq_condition_unit.sv",
    "rtl/tsq_local_select.sv",
    "rtl/tsq_link_tx.sv",
    "rtl/tsq_link_rx.sv",
    "rtl/tsq_exchange.sv",
    "rtl/tsq_sequencer.sv",
    "rtl/tsq_trigger_out.sv",
    "rtl/tsq_capture.sv",
    "rtl/tsq_qtr_bridge.sv",
    "rtl/tsq_config_regs.sv",
    "rtl/tsq_packet_port.sv",
    "rtl/napier_tsq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_fast", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "scan_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_fast_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_half_n", "active": "low", "sync": false},
    {"port": "rst_qtr_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "napier_tsq_tb",
    "files": ["build/bench/tb/tsq_model.sv", "build/bench/tb/napier_tsq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers +seed=2",
      "+test=conditions +seed=3",
      "+test=exchange +seed=4",
      "+test=sequencer +seed=5",
      "+test=capture +seed=6",
      "+test=idle +seed=7",
      "+test=reset_fast +seed=8",
      "+test=reset_half +seed=9",
      "+test=reset_qtr +seed=10",
      "+test=reset_all +seed=11",
      "+test=id,link_ctrl,wrong_latency,late_partner,right_latency,reset_count,fixed_frame,mixed_group,training_to_data,dropped_lost,dropped_clear,dropped_never,dropped_writes,status_edge,status_read,reset_qtr_refusal,reset_qtr_read_cut,reset_fast_capture,reset_qtr_stopped,reset_qtr_stopped_out +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/bench/tb/tsq_model.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/napier_tsq_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
