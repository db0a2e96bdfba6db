{
  "top": "tnr_top",
  "files": [
    "rtl/tnr_pkg.sv",
    "rtl/sky130/tnr_clock_gate.sv",
    "rtl/sky130/tnr_sync.sv",
    "rtl/sky130/tnr_reset_sync.sv",
    "rtl/sky130/tnr_sram_512x32.sv",
    "rtl/sky130/tnr_sram_256x32.sv",
    "rtl/tnr_apb_bridge.sv",
    "rtl/tnr_regfile.sv",
    "rtl/tnr_raster.sv",
    "rtl/tnr_ref_unpack.sv",
    "rtl/tnr_sigma_lut.sv",
    "rtl/tnr_motion.sv",
    "rtl/tnr_line_delay.sv",
    "rtl/tnr_mask.sv",
    "rtl/tnr_blend.sv",
    "rtl/tnr_output.sv",
    "rtl/tnr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tnr_tb",
    "files": [
      "tb/tnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=raster",
      "+test=raster_period",
      "+test=reference",
      "+test=writeback",
      "+test=tables",
      "+test=core_reset",
      "+test=registers",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=both_resets +case=realign",
      "+test=both_resets +case=filler"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tnr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tnr_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
