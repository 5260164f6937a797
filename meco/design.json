{
  "top": "slice_conceal",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "lp/rtl/pipeline_register.sv",
    "lp/rtl/register_fifo.sv",
    "bist/rtl/sram_512x64.sv",
    "bist/rtl/sram_256x32.sv",
    "bist/rtl/bist_collar.sv",
    "bist/rtl/bist_repeater.sv",
    "lp/rtl/register_port.sv",
    "spare/rtl/marker_ties.sv",
    "meco/rtl/register_file.sv",
    "lp/rtl/slice_tracker.sv",
    "bist/rtl/motion_field_store.sv",
    "lp/rtl/median_of_nine.sv",
    "meco/rtl/vector_extrapolator.sv",
    "rtl/bilinear_lane.sv",
    "lp/rtl/reference_aligner.sv",
    "lp/rtl/fetch_unit.sv",
    "lp/rtl/write_unit.sv",
    "lp/rtl/conceal_datapath.sv",
    "bist/rtl/propagation_map.sv",
    "lp/rtl/release_unit.sv",
    "bist/rtl/bist_controller.sv",
    "meco/rtl/slice_conceal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slice_conceal_meco_tb",
    "files": [
      "tb/conceal_reference.sv",
      "tb/memory_test_reference.sv",
      "tb/slice_conceal_meco_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=case +case=basic_conceal +bist=pass",
      "+test=case +case=gap_before_loss +seed=2 +bist=invert_banks",
      "+test=case +case=map_corners +bist=invert_maps",
      "+test=case +case=decoded_then_lost +seed=3 +bist=select",
      "+test=case +case=tag_rules +seed=4 +bist=test_mode +clear=traffic",
      "+test=core_reset +bist=core_reset +clear=resets",
      "+test=cfg_reset +seed=3 +bist=cfg_reset",
      "+test=tracker_limits +bist=refuse_transfer +clear=sweep",
      "+test=deadlines +bist=refuse_state",
      "+test=registers_and_errors +seed=5 +bist=registers",
      "+test=field_and_map +seed=6 +bist=abort_restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/slice_conceal_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_conceal_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
