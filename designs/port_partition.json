{
  "top": "port_partition",
  "files": [
    "rtl/fce_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/crc_checker.sv",
    "rtl/receive_parser.sv",
    "rtl/exchange_pending.sv",
    "rtl/sequence_tracker.sv",
    "rtl/exchange_lookup.sv",
    "rtl/lookup_buffer.sv",
    "rtl/steering_queues.sv",
    "rtl/partition_registers.sv",
    "rtl/port_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.33,
      "target_ns": 8.33
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "belukha_fce_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_control.sv",
      "rtl/admission.sv",
      "rtl/allocator.sv",
      "rtl/output_stage.sv",
      "rtl/crossbar.sv",
      "rtl/config_decoder.sv",
      "rtl/register_hub.sv",
      "rtl/bist_controller.sv",
      "rtl/tap_controller.sv",
      "rtl/belukha_fce.sv",
      "model/fce_model_pkg.sv",
      "tb/fce_bench_pkg.sv",
      "tb/belukha_fce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=forwarding",
      "+test=errors",
      "+test=resets",
      "+test=config",
      "+test=tap_bist",
      "+test=review",
      "+test=model_cases",
      "+test=short_commands",
      "+test=exchange_close",
      "+test=interface_cases"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/partition.rst",
  "model": "model/fce_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/port_partition/clocks_core.sdc",
      "constraints/port_partition/electrical.sdc",
      "constraints/port_partition/clock_driver.sdc",
      "constraints/port_partition/interface_core.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
