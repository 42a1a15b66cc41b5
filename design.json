{
  "top": "mrf_engine",
  "files": [
    "rtl/mrf_clock_gate.sv",
    "rtl/mrf_sram_128x64.sv",
    "rtl/mrf_sram_regfile_128x64.sv",
    "rtl/mrf_sram_64x256.sv",
    "rtl/mrf_reset_tree.sv",
    "rtl/mrf_link_rx.sv",
    "rtl/mrf_config_regs.sv",
    "rtl/mrf_field_table.sv",
    "rtl/mrf_extrap.sv",
    "rtl/mrf_stub_writer.sv",
    "rtl/mrf_stub_bank.sv",
    "rtl/mrf_score_lane.sv",
    "rtl/mrf_layer_select.sv",
    "rtl/mrf_road.sv",
    "rtl/mrf_coef_table.sv",
    "rtl/mrf_refit_pass.sv",
    "rtl/mrf_refit_chain.sv",
    "rtl/mrf_context_delay.sv",
    "rtl/mrf_out_format.sv",
    "rtl/mrf_passthru.sv",
    "rtl/mrf_engine.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.891, "target_ns": 0.891}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mrf_engine_tb",
    "files": ["tb/mrf_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=reset_slot",
      "+test=reset_window",
      "+test=config_order",
      "+test=shared_guard",
      "+test=event_edge",
      "+test=stub_burst,half_reuse",
      "+test=full_bins",
      "+test=edge_copies",
      "+test=saturation",
      "+test=link_errors",
      "+test=random_mix"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mrf_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/mrf_engine.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
