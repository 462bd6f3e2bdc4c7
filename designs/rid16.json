{
  "top": "rid16",
  "files": [
    "rtl/rid_sync.sv",
    "rtl/rid_req_source.sv",
    "rtl/rid_ahb_regs.sv",
    "rtl/rid_cfg_bridge.sv",
    "rtl/rid_pwr_seq.sv",
    "rtl/rid_reset_sync.sv",
    "rtl/rid_rpt_port.sv",
    "rtl/rid_status_bridge.sv",
    "rtl/rid_ao.sv",
    "rtl/rid_clamp.sv",
    "rtl/rid_clamp_ctrl.sv",
    "rtl/rid_iso.sv",
    "rtl/rid_clock_gate.sv",
    "rtl/rid_corr_column.sv",
    "rtl/rid_corr_bank.sv",
    "rtl/rid_sram_256x64.sv",
    "rtl/rid_detector.sv",
    "rtl/rid_sram_256x128.sv",
    "rtl/rid_ingest.sv",
    "rtl/rid_qf_lane.sv",
    "rtl/rid_qf_engine.sv",
    "rtl/rid_seqgen.sv",
    "rtl/rid_rim.sv",
    "rtl/rid16.sv"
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
      "tb/rid_tb.sv"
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
      "+test=rounding",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=power",
      "+test=handshakes",
      "+test=handshakes +verilator+rand+reset+2 +verilator+seed+1",
      "+test=sustained"
    ],
    "defines": {
      "RID_TOP": "rid16"
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/reference.py",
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
