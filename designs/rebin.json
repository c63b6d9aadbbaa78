{
  "top": "rebin",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/rebin_dispatch.sv",
    "rtl/rebin_forward_channel.sv",
    "rtl/rebin_forward_interp.sv",
    "rtl/rebin_ingest_buffer.sv",
    "rtl/rebin_inverse_channel.sv",
    "rtl/rebin_inverse_interp.sv",
    "rtl/sram_256x128.sv",
    "rtl/rebin_line_window.sv",
    "rtl/rebin_line_writer.sv",
    "rtl/rebin_offset_table.sv",
    "rtl/rebin_pair_timer.sv",
    "rtl/sram_256x64.sv",
    "rtl/rebin_row_banks.sv",
    "rtl/rebin_row_writer.sv",
    "rtl/rebin.sv"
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
    "top": "rebin_tb",
    "files": [
      "tb/rebin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tables",
      "tests/cases/view_a",
      "tests/cases/view_b",
      "tests/cases/rebin"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=views",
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
