{
  "top": "agnel_wb",
  "files": [
    "rtl/wb_pkg.sv",
    "rtl/wb_clock_gate.sv",
    "rtl/wb_pixel_register.sv",
    "rtl/wb_tile_slots.sv",
    "rtl/wb_tile_ctrl.sv",
    "rtl/wb_tile_tap.sv",
    "rtl/wb_tile_out.sv",
    "rtl/wb_tile.sv",
    "rtl/wb_cfg.sv",
    "rtl/wb_mbist.sv",
    "rtl/wb_band_ram.sv",
    "rtl/wb_band.sv",
    "rtl/wb_ingress.sv",
    "rtl/wb_bookkeep.sv",
    "rtl/wb_read_seq.sv",
    "rtl/wb_bcast.sv",
    "rtl/agnel_wb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "agnel_wb_tb",
    "files": [
      "tb/fakeregfile_fault.sv",
      "tb/fakeregfile_128x64.sv",
      "tb/agnel_wb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=virus",
      "+test=geometry",
      "+test=backpressure",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=malformed",
      "+test=bist",
      "+test=registers",
      "+test=power_up",
      "+test=cfg_restart"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wb_model.py",
  "macros": [
    "fakeregfile_128x64",
    "wb_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/agnel_wb/config.mk",
    "sdc": [
      "flow/agnel_wb/func.sdc"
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
