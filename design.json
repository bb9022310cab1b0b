{
  "top": "pru",
  "files": [
    "rtl/pru_sync.v",
    "rtl/pru_sync_noclear.v",
    "rtl/pru_reset_sync.v",
    "rtl/pru_clock_gate.v",
    "rtl/pru_sram_256x32.v",
    "rtl/pru_sram_256x128.v",
    "rtl/pru_sram_64x256.v",
    "rtl/pru_sram_256x64.v",
    "rtl/pru_ingress.v",
    "rtl/pru_reserve.v",
    "rtl/pru_bank_arb.v",
    "rtl/pru_lookup.v",
    "rtl/pru_ctx_update.v",
    "rtl/pru_bank.v",
    "rtl/pru_mshr.v",
    "rtl/pru_pending.v",
    "rtl/pru_egress.v",
    "rtl/pru_fetch.v",
    "rtl/pru_sender_rsp.v",
    "rtl/pru_status.v",
    "rtl/pru_fault_log.v",
    "rtl/pru_apb.v",
    "rtl/pru.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pru_tb",
    "files": ["tb/pru_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=miss_order",
      "+test=nack_log",
      "+test=flush",
      "+test=backpressure",
      "+test=same_window",
      "+test=beat_gap",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random +seed=1",
      "+test=regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/pru_tb_model.sv",
  "macros": ["fakeram7_256x32", "fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/pru.sdc"]},
  "goal": {"figure": "bench_throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Chejura-PRU requirements", "Chejura-PRU architecture"]}
}
