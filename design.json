{
  "top": "lieksa_rrm",
  "files": [
    "rtl/rrm_sync.sv",
    "rtl/rrm_clock_gate.sv",
    "rtl/rrm_sram_256x256.sv",
    "rtl/rrm_sram_64x28.sv",
    "rtl/rrm_sram_32x46.sv",
    "rtl/rrm_crc32.sv",
    "rtl/rrm_holding_buffer.sv",
    "rtl/rrm_slot_table.sv",
    "rtl/rrm_regs.sv",
    "rtl/rrm_ring_node.sv",
    "rtl/rrm_intake.sv",
    "rtl/rrm_reorder_ring.sv",
    "rtl/rrm_retry_scheduler.sv",
    "rtl/rrm_releaser.sv",
    "rtl/lieksa_rrm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "lieksa_rrm_tb",
    "files": ["tb/lieksa_rrm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=latency",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_access",
      "+test=retry_exhaust",
      "+test=queue_full",
      "+test=hole_timeout",
      "+test=backpressure",
      "+test=bank_conflict",
      "+test=crc_inject"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rrm_model.py",
  "macros": ["fakeram7_256x256", "fakeram7_64x28", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
