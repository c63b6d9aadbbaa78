// ============================================================================
// row_filter.sv : row filter top level
// ============================================================================

module row_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [191:0] out_data,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Core reset copies: lanes 0 to 3, rebin, ingest, output channel, output
  // buffer, output register, configuration, in_ready gate, out_valid gate.
  // Each port is closed by a copy placed beside it, in the cycle in which the
  // logic behind it enters reset.
  logic [11:0] core_reset_n;
  logic        reg_synced_n;
  logic [0:0]  reg_reset_n;

  top_reset_sync #(
    .COPIES (12)
  ) u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .synced_n   (),
    .reset_n    (core_reset_n)
  );

  // reg_ack is gated by the synchronizer output, a cycle ahead of the logic
  top_reset_sync #(
    .COPIES (1)
  ) u_reg_reset (
    .clk        (reg_clk),
    .reset_in_n (reg_rst_n),
    .synced_n   (reg_synced_n),
    .reset_n    (reg_reset_n)
  );

  // --------------------------------------------------------------------------
  // Signals between units
  // --------------------------------------------------------------------------

  // Ingest path
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         channel_valid;
  logic [127:0] channel_data;
  logic         ingest_valid;
  logic [127:0] ingest_data;
  logic         ingest_credit;

  // Output path
  logic         output_valid;
  logic [191:0] output_data;
  logic         east_valid;
  logic [191:0] east_data;
  logic         push_valid;
  logic [191:0] push_data;
  logic         output_credit;
  logic         fifo_nonempty;
  logic [191:0] fifo_data;
  logic         fifo_pop;

  // Run control and status
  logic         permit;
  logic [15:0]  pair_cycles;
  logic         permit_echo;
  logic         view_started;
  logic         view_sent;

  // Register crossing
  logic         hold;
  logic         request;
  logic         request_write;
  logic [2:0]   request_target;
  logic [9:0]   request_index;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  response_data;
  logic         core_ready;

  // Configuration to the partitions
  logic         core_cfg_valid;
  logic [1:0]   core_cfg_target;
  logic [10:0]  core_cfg_index;
  logic [15:0]  core_cfg_data;
  logic         core_run;
  logic [7:0]   core_offset_min;
  logic [7:0]   core_offset_max;
  logic         cfg_valid;
  logic [1:0]   cfg_target;
  logic [10:0]  cfg_index;
  logic [15:0]  cfg_data;
  logic         run;
  logic [7:0]   offset_min;
  logic [7:0]   offset_max;

  // Lane buses
  logic [3:0]   pair_valid;
  logic [127:0] pair_data [4];
  logic [3:0]   pair_ready;
  logic [3:0]   result_valid;
  logic [191:0] result_data [4];
  logic [3:0]   result_ready;

  // --------------------------------------------------------------------------
  // Ingest (west)
  // --------------------------------------------------------------------------

  top_ingest u_ingest (
    .clk           (clk),
    .rst_n         (core_reset_n[5]),
    .port_active   (core_reset_n[10]),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .permit        (permit),
    .ingest_credit (ingest_credit),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .view_started  (view_started),
    .permit_echo   (permit_echo)
  );

  // Channel between lanes 0 and 1
  top_pipeline #(
    .WIDTH  (128),
    .GROUPS (4)
  ) u_ingest_stage1 (
    .clk       (clk),
    .rst_n     (core_reset_n[5]),
    .scan_en   (scan_en),
    .in_valid  (beat_valid),
    .in_data   (beat_data),
    .out_valid (channel_valid),
    .out_data  (channel_data)
  );

  top_pipeline #(
    .WIDTH  (128),
    .GROUPS (4)
  ) u_ingest_stage2 (
    .clk       (clk),
    .rst_n     (core_reset_n[5]),
    .scan_en   (scan_en),
    .in_valid  (channel_valid),
    .in_data   (channel_data),
    .out_valid (ingest_valid),
    .out_data  (ingest_data)
  );

  // --------------------------------------------------------------------------
  // Output (north-east corner)
  // --------------------------------------------------------------------------

  // Channel between lanes 2 and 3
  top_pipeline #(
    .WIDTH  (192),
    .GROUPS (8)
  ) u_output_stage1 (
    .clk       (clk),
    .rst_n     (core_reset_n[6]),
    .scan_en   (scan_en),
    .in_valid  (output_valid),
    .in_data   (output_data),
    .out_valid (east_valid),
    .out_data  (east_data)
  );

  top_pipeline #(
    .WIDTH  (192),
    .GROUPS (8)
  ) u_output_stage2 (
    .clk       (clk),
    .rst_n     (core_reset_n[6]),
    .scan_en   (scan_en),
    .in_valid  (east_valid),
    .in_data   (east_data),
    .out_valid (push_valid),
    .out_data  (push_data)
  );

  top_output_fifo u_output_fifo (
    .clk           (clk),
    .rst_n         (core_reset_n[7]),
    .scan_en       (scan_en),
    .push          (push_valid),
    .push_data     (push_data),
    .pop           (fifo_pop),
    .nonempty      (fifo_nonempty),
    .pop_data      (fifo_data),
    .output_credit (output_credit)
  );

  top_output u_output (
    .clk         (clk),
    .rst_n       (core_reset_n[8]),
    .port_active (core_reset_n[11]),
    .scan_en     (scan_en),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .nonempty    (fifo_nonempty),
    .pop_data    (fifo_data),
    .pop         (fifo_pop),
    .view_sent   (view_sent)
  );

  // --------------------------------------------------------------------------
  // Configuration (south, under the rebin)
  // --------------------------------------------------------------------------

  top_config_reg u_config_reg (
    .reg_clk        (reg_clk),
    .rst_n          (reg_reset_n[0]),
    .port_active    (reg_synced_n),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .hold           (hold),
    .request        (request),
    .request_write  (request_write),
    .request_target (request_target),
    .request_index  (request_index),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .core_ready     (core_ready)
  );

  top_config_core u_config_core (
    .clk            (clk),
    .rst_n          (core_reset_n[9]),
    .request        (request),
    .request_write  (request_write),
    .request_target (request_target),
    .request_index  (request_index),
    .request_wdata  (request_wdata),
    .hold           (hold),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .ready          (core_ready),
    .view_started   (view_started),
    .permit_echo    (permit_echo),
    .view_sent      (view_sent),
    .pair_cycles    (pair_cycles),
    .permit         (permit),
    .cfg_valid      (core_cfg_valid),
    .cfg_target     (core_cfg_target),
    .cfg_index      (core_cfg_index),
    .cfg_data       (core_cfg_data),
    .run            (core_run),
    .offset_min     (core_offset_min),
    .offset_max     (core_offset_max)
  );

  top_config_pipeline u_config_pipeline (
    .clk           (clk),
    .rst_n         (core_reset_n[9]),
    .scan_en       (scan_en),
    .in_cfg_valid  (core_cfg_valid),
    .in_cfg_target (core_cfg_target),
    .in_cfg_index  (core_cfg_index),
    .in_cfg_data   (core_cfg_data),
    .in_run        (core_run),
    .in_offset_min (core_offset_min),
    .in_offset_max (core_offset_max),
    .cfg_valid     (cfg_valid),
    .cfg_target    (cfg_target),
    .cfg_index     (cfg_index),
    .cfg_data      (cfg_data),
    .run           (run),
    .offset_min    (offset_min),
    .offset_max    (offset_max)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  rebin u_rebin (
    .clk           (clk),
    .rst_n         (core_reset_n[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .cfg_valid     (cfg_valid),
    .cfg_target    (cfg_target),
    .cfg_index     (cfg_index),
    .cfg_data      (cfg_data),
    .ingest_valid  (ingest_valid),
    .ingest_data   (ingest_data),
    .ingest_credit (ingest_credit),
    .output_valid  (output_valid),
    .output_data   (output_data),
    .output_credit (output_credit),
    .run           (run),
    .offset_min    (offset_min),
    .offset_max    (offset_max),
    .pair_cycles   (pair_cycles),
    .pair_valid0   (pair_valid[0]),
    .pair_data0    (pair_data[0]),
    .pair_ready0   (pair_ready[0]),
    .result_valid0 (result_valid[0]),
    .result_data0  (result_data[0]),
    .result_ready0 (result_ready[0]),
    .pair_valid1   (pair_valid[1]),
    .pair_data1    (pair_data[1]),
    .pair_ready1   (pair_ready[1]),
    .result_valid1 (result_valid[1]),
    .result_data1  (result_data[1]),
    .result_ready1 (result_ready[1]),
    .pair_valid2   (pair_valid[2]),
    .pair_data2    (pair_data[2]),
    .pair_ready2   (pair_ready[2]),
    .result_valid2 (result_valid[2]),
    .result_data2  (result_data[2]),
    .result_ready2 (result_ready[2]),
    .pair_valid3   (pair_valid[3]),
    .pair_data3    (pair_data[3]),
    .pair_ready3   (pair_ready[3]),
    .result_valid3 (result_valid[3]),
    .result_data3  (result_data[3]),
    .result_ready3 (result_ready[3])
  );

  filter_lane u_lane0 (
    .clk          (clk),
    .rst_n        (core_reset_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .cfg_valid    (cfg_valid),
    .cfg_target   (cfg_target),
    .cfg_index    (cfg_index),
    .cfg_data     (cfg_data),
    .pair_valid   (pair_valid[0]),
    .pair_data    (pair_data[0]),
    .pair_ready   (pair_ready[0]),
    .result_valid (result_valid[0]),
    .result_data  (result_data[0]),
    .result_ready (result_ready[0])
  );

  filter_lane u_lane1 (
    .clk          (clk),
    .rst_n        (core_reset_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .cfg_valid    (cfg_valid),
    .cfg_target   (cfg_target),
    .cfg_index    (cfg_index),
    .cfg_data     (cfg_data),
    .pair_valid   (pair_valid[1]),
    .pair_data    (pair_data[1]),
    .pair_ready   (pair_ready[1]),
    .result_valid (result_valid[1]),
    .result_data  (result_data[1]),
    .result_ready (result_ready[1])
  );

  filter_lane u_lane2 (
    .clk          (clk),
    .rst_n        (core_reset_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .cfg_valid    (cfg_valid),
    .cfg_target   (cfg_target),
    .cfg_index    (cfg_index),
    .cfg_data     (cfg_data),
    .pair_valid   (pair_valid[2]),
    .pair_data    (pair_data[2]),
    .pair_ready   (pair_ready[2]),
    .result_valid (result_valid[2]),
    .result_data  (result_data[2]),
    .result_ready (result_ready[2])
  );

  filter_lane u_lane3 (
    .clk          (clk),
    .rst_n        (core_reset_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .cfg_valid    (cfg_valid),
    .cfg_target   (cfg_target),
    .cfg_index    (cfg_index),
    .cfg_data     (cfg_data),
    .pair_valid   (pair_valid[3]),
    .pair_data    (pair_data[3]),
    .pair_ready   (pair_ready[3]),
    .result_valid (result_valid[3]),
    .result_data  (result_data[3]),
    .result_ready (result_ready[3])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[22:20] = '0;

endmodule
