// ============================================================================
// lane_loader.sv : pair beat delay to meet its twiddles
// ============================================================================

// A beat is issued as it leaves the port register, and its twiddles arrive
// three cycles later at stage 2, so the beat waits in three registers.
module lane_loader (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              mode_load,
  input  logic              issue_valid,
  input  logic [1:0]        stage_valid,
  input  logic [127:0]      pair_data,
  output logic [3:0][47:0]  load_point
);

  logic [127:0] beat_stage0;
  logic [127:0] beat_stage1;
  logic [127:0] beat_stage2;
  logic [2:0]   beat_enable;
  logic [2:0]   beat_clk;

  assign beat_enable = {stage_valid[1:0], issue_valid} & {3{mode_load}};

  for (genvar k = 0; k < 3; k++) begin : g_delay
    clock_gate u_gate (
      .clk          (clk),
      .enable       (beat_enable[k]),
      .reset_active (~rst_n),
      .scan_en      (scan_en),
      .gated_clk    (beat_clk[k])
    );
  end

  always_ff @(posedge beat_clk[0]) begin
    beat_stage0 <= pair_data;
  end

  always_ff @(posedge beat_clk[1]) begin
    beat_stage1 <= beat_stage0;
  end

  always_ff @(posedge beat_clk[2]) begin
    beat_stage2 <= beat_stage1;
  end

  // Channel 4t+j of line a is the real part and of line b the imaginary part,
  // both scaled by 32.
  for (genvar j = 0; j < 4; j++) begin : g_point
    assign load_point[j][23:0] = {{3{beat_stage2[16 * j + 15]}}, beat_stage2[16 * j +: 16], 5'd0};
    assign load_point[j][47:24] = {{3{beat_stage2[64 + 16 * j + 15]}}, beat_stage2[64 + 16 * j +: 16], 5'd0};
  end

endmodule
