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
  "clocks": [{"port": "clk", "period_ns": 8.33, "target_ns": 8.33}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/partition.rst",
  "model": null,
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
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
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
