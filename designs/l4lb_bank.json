{
  "top": "l4lb_bank",
  "files": [
    "rtl/common/l4lb_pkg.sv",
    "rtl/common/l4lb_clock_gate.sv",
    "rtl/common/l4lb_sram_256x128.sv",
    "rtl/bank/l4lb_bank.sv",
    "rtl/bank/l4lb_bank_compare.sv",
    "rtl/bank/l4lb_bank_counter.sv",
    "rtl/bank/l4lb_bank_maintenance.sv",
    "rtl/bank/l4lb_bank_pending.sv",
    "rtl/bank/l4lb_bank_status.sv",
    "rtl/bank/l4lb_bank_touch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l4lb_tb",
    "files": [
      "rtl/common/l4lb_reset_sync.sv",
      "rtl/common/l4lb_sram_256x32.sv",
      "rtl/common/l4lb_sram_256x64.sv",
      "rtl/common/l4lb_sync.sv",
      "rtl/pool/l4lb_pool.sv",
      "rtl/pool/l4lb_pool_clear.sv",
      "rtl/pool/l4lb_pool_filter.sv",
      "rtl/pool/l4lb_pool_filter_queue.sv",
      "rtl/pool/l4lb_pool_member.sv",
      "rtl/pool/l4lb_pool_member_index.sv",
      "rtl/pool/l4lb_pool_vip_state.sv",
      "rtl/top/l4lb_top.sv",
      "rtl/top/l4lb_top_aging_divider.sv",
      "rtl/top/l4lb_top_aging_tick.sv",
      "rtl/top/l4lb_top_context.sv",
      "rtl/top/l4lb_top_crc.sv",
      "rtl/top/l4lb_top_decode.sv",
      "rtl/top/l4lb_top_dispatch.sv",
      "rtl/top/l4lb_top_hash.sv",
      "rtl/top/l4lb_top_ingress.sv",
      "rtl/top/l4lb_top_merge.sv",
      "rtl/top/l4lb_top_response_mux.sv",
      "rtl/top/l4lb_top_result_fifo.sv",
      "rtl/top/l4lb_top_startup.sv",
      "rtl/top/l4lb_top_sweep.sv",
      "tb/l4lb_tb_pkg.sv",
      "tb/l4lb_tb_if.sv",
      "tb/l4lb_tb_scoreboard.sv",
      "tb/l4lb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=table",
      "+test=pipeline",
      "+test=update",
      "+test=transit",
      "+test=onebank",
      "+test=aging",
      "+test=aging_reset",
      "+test=reset",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l4lb_bank/config.mk",
    "sdc": [
      "constraints/l4lb_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
