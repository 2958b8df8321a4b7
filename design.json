{
  "top": "gauja_pfe",
  "files": [
    "rtl/gauja_pfe.sv",
    "rtl/pfe_clock_gate.sv",
    "rtl/pfe_clock_mux.sv",
    "rtl/pfe_config.sv",
    "rtl/pfe_east.sv",
    "rtl/pfe_inflight.sv",
    "rtl/pfe_ingress.sv",
    "rtl/pfe_mbist.sv",
    "rtl/pfe_pbuf.sv",
    "rtl/pfe_read_arb.sv",
    "rtl/pfe_reset_sync.sv",
    "rtl/pfe_rsp_out.sv",
    "rtl/pfe_rsp_sched.sv",
    "rtl/pfe_split_tracker.sv",
    "rtl/pfe_splitter.sv",
    "rtl/pfe_sram_128x64.sv",
    "rtl/pfe_sram_32x46.sv",
    "rtl/pfe_sram_64x64.sv",
    "rtl/pfe_staging.sv",
    "rtl/pfe_stride.sv",
    "rtl/pfe_sync.sv",
    "rtl/pfe_tap.sv",
    "rtl/pfe_test_access.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gauja_pfe_tb",
    "files": [
      "tb/pfe_tb_pkg.sv",
      "tb/pfe_ref_model.sv",
      "tb/pfe_flit_model.sv",
      "tb/pfe_tap_agent.sv",
      "tb/gauja_pfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=config",
      "+test=returns",
      "+test=reset",
      "+test=tap_reset",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_staging_ram2",
      "+test=mbist_fault +sram_fault=u_tag_ram1",
      "+test=tap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/pfe_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
