// ============================================================================
// lane_unloader.sv : output scaling and result port register
// ============================================================================

// The rounding offset 2^(7-E) was added in the butterfly, so the output is
// sat24((u << E) >>> 8) for every E.
module lane_unloader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             store_valid,
  input  logic             mode_unload,
  input  logic [4:0]       output_shift,
  input  logic [3:0][53:0] result_first,
  output logic             result_valid,
  output logic [191:0]     result_data
);

  logic [1:0][3:0][23:0] scaled;
  logic [1:0][3:0][4:0]  part_shift;
  logic                  result_clk;

  // Each part takes its own copy of the shift, which is set when the unload
  // pass starts, long before its first value arrives.
  always_ff @(posedge clk) begin
    part_shift <= {8{output_shift}};
  end

  // --------------------------------------------------------------------------
  // Scaling
  // --------------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [26:0] value;
        logic signed [57:0] widened;

        value = result_first[j][27 * part +: 27];
        widened = 58'(value) <<< part_shift[part][j];
        if (widened[57:31] == {27{widened[57]}}) begin
          scaled[part][j] = widened[31:8];
        end else if (value[26]) begin
          scaled[part][j] = 24'h800000;
        end else begin
          scaled[part][j] = 24'h7FFFFF;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  clock_gate u_result_gate (
    .clk          (clk),
    .enable       (store_valid & mode_unload),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result_data <= 192'd0;
    end else begin
      result_data <= scaled;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= store_valid & mode_unload;
    end
  end

endmodule
