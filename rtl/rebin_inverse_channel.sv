// ============================================================================
// rebin_inverse_channel.sv : line selection and blend for one channel
// ============================================================================

module rebin_inverse_channel (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:3]       stage_valid,
  input  logic [7:0]       row,
  input  logic [15:0]      entry,
  input  logic [7:0][23:0] capture,
  output logic [23:0]      sample
);

  function automatic logic [7:0] clamp_line(input logic signed [9:0] line);
    if (line < 0) begin
      return 8'd0;
    end else if (line > 10'sd255) begin
      return 8'd255;
    end
    return line[7:0];
  endfunction

  // ==========================================================================
  // Lines from the offset entry
  // ==========================================================================

  // Line L sits in line macro L mod 8, so the low three bits of the clamped
  // line index select the macro.
  logic signed [9:0] line_base;
  logic [7:0]        line_first;
  logic [7:0]        line_second;
  logic [2:0]        select_first;
  logic [2:0]        select_second;
  logic [7:0]        fraction_line;

  assign line_base   = $signed({2'b00, row}) - $signed({{2{entry[15]}}, entry[15:8]}) - 10'sd1;
  assign line_first  = clamp_line(line_base);
  assign line_second = clamp_line(line_base + 10'sd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_first  <= '0;
      select_second <= '0;
      fraction_line <= '0;
    end else if (stage_valid[3]) begin
      select_first  <= line_first[2:0];
      select_second <= line_second[2:0];
      fraction_line <= entry[7:0];
    end
  end

  // ==========================================================================
  // Sample select
  // ==========================================================================

  logic [23:0] picked_first;
  logic [23:0] picked_second;
  logic [7:0]  picked_fraction;
  logic        pick_clk;

  clock_gate u_pick_gate (
    .clk          (clk),
    .enable       (stage_valid[4]),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (!rst_n) begin
      picked_first    <= '0;
      picked_second   <= '0;
      picked_fraction <= '0;
    end else begin
      picked_first    <= capture[select_first];
      picked_second   <= capture[select_second];
      picked_fraction <= fraction_line;
    end
  end

  // ==========================================================================
  // Difference
  // ==========================================================================

  logic signed [23:0] held_second;
  logic signed [24:0] delta;
  logic [7:0]         fraction;
  logic               delta_clk;

  clock_gate u_delta_gate (
    .clk          (clk),
    .enable       (stage_valid[5]),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    if (!rst_n) begin
      held_second <= '0;
      delta       <= '0;
      fraction    <= '0;
    end else begin
      held_second <= picked_second;
      delta       <= $signed({picked_first[23], picked_first}) - $signed({picked_second[23], picked_second});
      fraction    <= picked_fraction;
    end
  end

  // ==========================================================================
  // Blend
  // ==========================================================================

  // f x first + (256 - f) x second + 128 is formed as 256 x second +
  // f x (first - second) + 128 and split at the fraction nibbles,
  // low + 16 x high. The sample is bits 31:8 of the sum, which are bits 27:4
  // of (low >> 4) + high, so only bits 27:0 of both parts are kept.
  logic signed [32:0] product_low;
  logic signed [29:0] product_high;
  logic [27:0]        low;
  logic [27:0]        high;
  logic [27:0]        sum;
  logic               product_clk;
  logic               sum_clk;

  assign product_low  = $signed({1'b0, fraction[3:0]}) * delta + $signed({held_second, 8'd128});
  assign product_high = $signed({1'b0, fraction[7:4]}) * delta;

  clock_gate u_product_gate (
    .clk          (clk),
    .enable       (stage_valid[6]),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (!rst_n) begin
      low  <= '0;
      high <= '0;
    end else begin
      low  <= product_low[31:4];
      high <= product_high[27:0];
    end
  end

  assign sum = low + high;

  clock_gate u_sum_gate (
    .clk          (clk),
    .enable       (stage_valid[7]),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= sum[27:4];
    end
  end

endmodule
