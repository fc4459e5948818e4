{
  "top": "dongying_pcp",
  "files": [
    "build/eco12/src/rtl/pcp_clock_gate.sv",
    "build/eco12/src/rtl/pcp_sync.sv",
    "build/eco12/src/rtl/pcp_reset_sync.sv",
    "build/eco12/src/rtl/pcp_sram_1024x64.sv",
    "build/eco12/src/rtl/pcp_sram_64x64.sv",
    "build/eco12/src/rtl/pcp_cfg_port.sv",
    "build/eco12/src/rtl/pcp_regs.sv",
    "build/eco12/src/rtl/pcp_in.sv",
    "build/eco12/src/rtl/pcp_mac_seq.sv",
    "build/eco12/src/rtl/pcp_window.sv",
    "build/eco12/src/rtl/pcp_coef_mem.sv",
    "build/eco12/src/rtl/pcp_lane.sv",
    "build/eco12/src/rtl/pcp_combine.sv",
    "build/eco12/src/rtl/pcp_ct_wr.sv",
    "build/eco12/src/rtl/pcp_ct_mem.sv",
    "build/eco12/src/rtl/pcp_fft_seq.sv",
    "build/eco12/src/rtl/pcp_bfly.sv",
    "build/eco12/src/rtl/pcp_out.sv",
    "build/eco12/src/rtl/dongying_pcp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.71,
      "target_ns": 9.71
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dongying_pcp_tb",
    "files": [
      "build/eco12/src/tb/pcp_model.sv",
      "build/eco12/src/tb/dongying_pcp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 14,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=throughput +seed=1",
      "+test=types +seed=3",
      "+test=settings +seed=2",
      "+test=malformed +seed=4",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=port_resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=stalls +seed=7",
      "+test=fullscale +seed=8",
      "+test=random +seed=9",
      "+test=saturation +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco12/src/tb/pcp_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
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
