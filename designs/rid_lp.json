{
  "top": "rid_lp",
  "files": [
    "build/rid_lp/src/rtl/rid_sync.sv",
    "build/rid_lp/src/rtl/rid_req_source.sv",
    "build/rid_lp/src/rtl/rid_ahb_regs.sv",
    "build/rid_lp/src/rtl/rid_cfg_bridge.sv",
    "build/rid_lp/src/rtl/rid_pwr_seq.sv",
    "build/rid_lp/src/rtl/rid_reset_sync.sv",
    "build/rid_lp/src/rtl/rid_rpt_port.sv",
    "build/rid_lp/src/rtl/rid_status_bridge.sv",
    "build/rid_lp/src/rtl/rid_ao.sv",
    "build/rid_lp/src/rtl/rid_clamp.sv",
    "build/rid_lp/src/rtl/rid_clamp_ctrl.sv",
    "build/rid_lp/src/rtl/rid_iso.sv",
    "build/rid_lp/src/rtl/rid_clock_gate.sv",
    "build/rid_lp/src/rtl/rid_corr_column.sv",
    "build/rid_lp/src/rtl/rid_corr_bank.sv",
    "build/rid_lp/src/rtl/rid_sram_clock_gate.sv",
    "build/rid_lp/src/rtl/rid_sram_256x64.sv",
    "build/rid_lp/src/rtl/rid_detector.sv",
    "build/rid_lp/src/rtl/rid_sram_256x128.sv",
    "build/rid_lp/src/rtl/rid_ingest.sv",
    "build/rid_lp/src/rtl/rid_qf_lane.sv",
    "build/rid_lp/src/rtl/rid_qf_engine.sv",
    "build/rid_lp/src/rtl/rid_seqgen.sv",
    "build/rid_lp/src/rtl/rid_rim.sv",
    "build/rid_lp/src/rtl/rid_lp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rid_tb",
    "files": [
      "build/rid_lp/src/tb/rid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 7,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=regs",
      "+test=basic",
      "+test=falling",
      "+test=commit",
      "+test=overflow",
      "+test=lost",
      "+test=rounding",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=power",
      "+test=handshakes",
      "+test=handshakes +verilator+rand+reset+2 +verilator+seed+1",
      "+test=sustained"
    ],
    "defines": {
      "RID_TOP": "rid_lp"
    }
  },
  "spec": "doc/plan.rst",
  "model": "build/rid_lp/src/model/reference.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
