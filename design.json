{
  "top": "yellowhammer_ssp",
  "files": [
    "rtl/ssp_clock_gate.sv",
    "rtl/ssp_sync.sv",
    "rtl/ssp_reset_sync.sv",
    "rtl/ssp_sram_512x32.sv",
    "rtl/ssp_ingress.sv",
    "rtl/ssp_lane.sv",
    "rtl/ssp_capture.sv",
    "rtl/ssp_matcher.sv",
    "rtl/ssp_events.sv",
    "rtl/ssp_axi.sv",
    "rtl/ssp_regs.sv",
    "rtl/yellowhammer_ssp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "axi_clk",
      "period_ns": 25.6,
      "target_ns": 25.6
    },
    {
      "port": "afe_clk",
      "period_ns": 250.0,
      "target_ns": 250.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "afe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssp_tb",
    "files": [
      "tb/ssp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sorting",
      "+test=frames",
      "+test=templates,template_rounding,highpass_rounding",
      "+test=windows,skipped_windows",
      "+test=backpressure +seed=1",
      "+test=axi +seed=1",
      "+test=axi,core_reset_phases,axi_reset_phases,core_reset_order +seed=2",
      "+test=overflow +seed=1",
      "+test=overflow,afe_reset_phases +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +case=sorting"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssp_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
