{
  "top": "row_filter",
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
    "rtl/filter_lane.sv",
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
    "rtl/rebin_row_banks.sv",
    "rtl/rebin_row_writer.sv",
    "rtl/rebin.sv",
    "rtl/sync_cell.sv",
    "rtl/top_counter.sv",
    "rtl/top_config_core.sv",
    "rtl/top_pipeline.sv",
    "rtl/top_config_pipeline.sv",
    "rtl/top_config_reg.sv",
    "rtl/top_ingest.sv",
    "rtl/top_output.sv",
    "rtl/top_output_fifo.sv",
    "rtl/top_reset_sync.sv",
    "rtl/row_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666667,
      "target_ns": 0.666667
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "row_filter_tb",
    "files": [
      "tb/row_filter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tables",
      "tests/cases/view_a",
      "tests/cases/view_b"
    ],
    "seconds": 37,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rowfilter.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "filter_lane",
    "rebin"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
