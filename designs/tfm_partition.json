{
  "top": "tfm_partition",
  "files": [
    "rtl/tfm_pkg.sv",
    "rtl/common/tfm_clock_gate.sv",
    "rtl/common/tfm_clock_mux.sv",
    "rtl/common/tfm_reset_sync.sv",
    "rtl/common/tfm_sram.sv",
    "rtl/common/tfm_sync.sv",
    "rtl/partition/tfm_bracket_update.sv",
    "rtl/partition/tfm_cordic.sv",
    "rtl/partition/tfm_cordic_angle.sv",
    "rtl/partition/tfm_delay_sum.sv",
    "rtl/partition/tfm_echo_capture.sv",
    "rtl/partition/tfm_partition.sv",
    "rtl/partition/tfm_partition_bist.sv",
    "rtl/partition/tfm_partition_config.sv",
    "rtl/partition/tfm_segment_time.sv",
    "rtl/partition/tfm_slowness_lookup.sv",
    "rtl/partition/tfm_solver.sv",
    "rtl/partition/tfm_solver_geometry.sv",
    "rtl/partition/tfm_solver_phase.sv",
    "rtl/partition/tfm_solver_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tfm_tb",
    "files": [
      "rtl/top/tfm_accumulator.sv",
      "rtl/top/tfm_bist_controller.sv",
      "rtl/top/tfm_clock_reset.sv",
      "rtl/top/tfm_echo_ingress.sv",
      "rtl/top/tfm_geometry.sv",
      "rtl/top/tfm_image_egress.sv",
      "rtl/top/tfm_reg_core.sv",
      "rtl/top/tfm_reg_host.sv",
      "rtl/top/tfm_revision.sv",
      "rtl/top/tfm_sequencer.sv",
      "rtl/top/tfm_top.sv",
      "rtl/top/tfm_tx_broadcast.sv",
      "tb/tfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frame",
      "+test=shot",
      "+test=scan",
      "+test=bist",
      "+test=resets",
      "+test=errors",
      "+test=registers",
      "+test=slowness",
      "+test=bist_fault"
    ],
    "instance": "dut.u_partition_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/tfm_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/partition.mk",
    "sdc": [
      "constraints/tfm_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_delay_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
