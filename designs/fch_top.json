{
  "top": "fch_top",
  "files": [
    "rtl/common/fch_pkg.sv",
    "rtl/common/fch_clkgate.sv",
    "rtl/common/fch_sync.sv",
    "rtl/common/fch_sram.sv",
    "rtl/port/port_ingress.sv",
    "rtl/port/port_match.sv",
    "rtl/port/port_grant.sv",
    "rtl/port/port_tracker.sv",
    "rtl/port/port_bisnp.sv",
    "rtl/port/port_retry.sv",
    "rtl/port/port_mbist.sv",
    "rtl/port/port_cfg.sv",
    "rtl/port/port_egress.sv",
    "rtl/port/fch_port.sv",
    "rtl/top/top_reset.sv",
    "rtl/top/top_spine.sv",
    "rtl/top/top_bisnp_merge.sv",
    "rtl/top/top_credit_merge.sv",
    "rtl/top/top_birsp_route.sv",
    "rtl/top/top_cfg.sv",
    "rtl/top/top_test.sv",
    "rtl/top/fch_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fch_tb",
    "files": [
      "tb/fch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=stall",
      "+test=bitag",
      "+test=config",
      "+test=reset",
      "+test=bist",
      "+test=bist_fault +sram_fault_inst=u_bank1 +sram_fault_addr=77 +sram_fault_bit=9 +sram_fault_value=1",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/fch_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fch_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/fch_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
