{
  "top": "fch_port",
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
    "rtl/port/fch_port.sv"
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
    "sync": true
  },
  "bench": {
    "top": "port_tb",
    "files": [
      "tb/fch_ref_pkg.sv",
      "tb/port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=credit",
      "+test=bisnp",
      "+test=fifo",
      "+test=bank",
      "+test=slowdev",
      "+test=errors",
      "+test=reset",
      "+test=bist_fault +sram_fault_inst=u_bank1 +sram_fault_addr=77 +sram_fault_bit=13 +sram_fault_value=1",
      "+test=bist",
      "+test=review"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/fch_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/port/config.mk",
    "sdc": [
      "constraints/fch_port/func.sdc"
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
