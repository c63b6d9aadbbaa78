// ============================================================================
// rebin_inverse_channel.sv : line selection and blend for one channel
// ============================================================================

module rebin_inverse_channel (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [5:3]       stage_valid,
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

  logic signed [23:0] held_second;
  logic signed [24:0] delta;
  logic [7:0]         fraction;
  logic               select_clk;

  clock_gate u_select_gate (
    .clk          (clk),
    .enable       (stage_valid[4]),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      held_second <= '0;
      delta       <= '0;
      fraction    <= '0;
    end else begin
      held_second <= capture[select_second];
      delta       <= $signed({capture[select_first][23], capture[select_first]}) - $signed({capture[select_second][23], capture[select_second]});
      fraction    <= fraction_line;
    end
  end

  // ==========================================================================
  // Blend
  // ==========================================================================

  // f x first + (256 - f) x second is formed as 256 x second + f x (first - second)
  logic signed [32:0] sum;
  logic               blend_clk;

  clock_gate u_blend_gate (
    .clk          (clk),
    .enable       (stage_valid[5]),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (blend_clk)
  );

  always_ff @(posedge blend_clk) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= $signed({1'b0, fraction}) * delta + $signed({held_second, 8'd128});
    end
  end

  assign sample = sum[31:8];

endmodule
