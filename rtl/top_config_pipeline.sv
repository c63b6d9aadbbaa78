// ============================================================================
// top_config_pipeline.sv : two stages of configuration bus and statics
// ============================================================================

module top_config_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_cfg_valid,
  input  logic [1:0]  in_cfg_target,
  input  logic [10:0] in_cfg_index,
  input  logic [15:0] in_cfg_data,
  input  logic        in_run,
  input  logic [7:0]  in_offset_min,
  input  logic [7:0]  in_offset_max,
  output logic        cfg_valid,
  output logic [1:0]  cfg_target,
  output logic [10:0] cfg_index,
  output logic [15:0] cfg_data,
  output logic        run,
  output logic [7:0]  offset_min,
  output logic [7:0]  offset_max
);

  logic        middle_valid;
  logic [28:0] middle_entry;
  logic        middle_run;
  logic [7:0]  middle_offset_min;
  logic [7:0]  middle_offset_max;

  // Configuration entries
  top_pipeline #(
    .WIDTH  (29),
    .GROUPS (1)
  ) u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_cfg_valid),
    .in_data   ({in_cfg_target, in_cfg_index, in_cfg_data}),
    .out_valid (middle_valid),
    .out_data  (middle_entry)
  );

  top_pipeline #(
    .WIDTH  (29),
    .GROUPS (1)
  ) u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (middle_valid),
    .in_data   (middle_entry),
    .out_valid (cfg_valid),
    .out_data  ({cfg_target, cfg_index, cfg_data})
  );

  // Statics
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_run        <= 1'b0;
      middle_offset_min <= '0;
      middle_offset_max <= '0;
      run               <= 1'b0;
      offset_min        <= '0;
      offset_max        <= '0;
    end else begin
      middle_run        <= in_run;
      middle_offset_min <= in_offset_min;
      middle_offset_max <= in_offset_max;
      run               <= middle_run;
      offset_min        <= middle_offset_min;
      offset_max        <= middle_offset_max;
    end
  end

endmodule
