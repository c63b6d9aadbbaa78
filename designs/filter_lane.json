{
  "top": "filter_lane",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/lane_address.sv",
    "rtl/sram_256x64.sv",
    "rtl/lane_banks.sv",
    "rtl/lane_multiplier.sv",
    "rtl/lane_complex_multiply.sv",
    "rtl/lane_butterfly.sv",
    "rtl/lane_coefficient.sv",
    "rtl/lane_control.sv",
    "rtl/lane_kernel.sv",
    "rtl/lane_loader.sv",
    "rtl/lane_read_crossbar.sv",
    "rtl/lane_scale_tracker.sv",
    "rtl/lane_twiddle.sv",
    "rtl/lane_unloader.sv",
    "rtl/lane_write_crossbar.sv",
    "rtl/filter_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666667,
      "target_ns": 0.666667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "filter_lane_tb",
    "files": [
      "tb/filter_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tables",
      "tests/cases/filter_lane"
    ],
    "seconds": 1,
    "plusargs": [
      "+test=pairs",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rowfilter.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
