// ============================================================================
// lane_butterfly.sv : radix-2 butterfly with kernel and output modes
// ============================================================================

// Forward:  out0 = p + q,           out1 = cmul(p - q, w)
// Inverse:  out0 = p + cmul(q, w),  out1 = p - cmul(q, w)
// Kernel:   out0 = p * H0,          out1 = q * H1
// Port 0 carries 27-bit parts, so that the last inverse stage can hand its
// exact sum to the output scaling; every other use keeps the low 24 bits.
module lane_butterfly (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [6:3]       stage_valid,
  input  logic             mode_forward,
  input  logic             mode_kernel,
  input  logic             mode_inverse,
  input  logic             mode_unload,
  input  logic [7:0]       output_round,
  input  logic [47:0]      first,
  input  logic [47:0]      second,
  input  logic [3:0][8:0]  digit_negative,
  input  logic [3:0][8:0]  digit_one,
  input  logic [3:0][8:0]  digit_two,
  output logic [53:0]      result_first,
  output logic [47:0]      result_second
);

  logic [1:0][23:0] sum;
  logic [1:0][23:0] difference;
  logic [1:0][23:0] operand;
  logic [1:0][23:0] addend;
  logic [3:0][23:0] multiplicand;
  logic             operand_clk;
  logic [47:0]      direct;
  logic [3:0][23:0] held_multiplicand;
  logic             tree_clk;
  logic [47:0]      direct_tree;
  logic             sum_clk;
  logic [47:0]      direct_sum;
  logic [25:0]      product_real;
  logic [25:0]      product_imag;
  logic [23:0]      second_real;
  logic [23:0]      second_imag;
  logic             result_clk;
  logic [1:0][26:0] out_first;
  logic [1:0][23:0] out_second;

  // --------------------------------------------------------------------------
  // Stage 3 operands
  // --------------------------------------------------------------------------

  // In the inverse passes the direct path takes p, plus the rounding offset
  // of the output scaling in the last one.
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      if (mode_forward) begin
        addend[part] = second[24 * part +: 24];
      end else if (mode_unload) begin
        addend[part] = {16'd0, output_round};
      end else begin
        addend[part] = 24'd0;
      end
      sum[part] = first[24 * part +: 24] + addend[part];
      difference[part] = first[24 * part +: 24] - second[24 * part +: 24];
      operand[part] = mode_forward ? difference[part] : second[24 * part +: 24];
    end
  end

  assign multiplicand[0] = mode_kernel ? first[23:0] : operand[0];
  assign multiplicand[1] = mode_kernel ? second[23:0] : operand[1];
  assign multiplicand[2] = mode_kernel ? first[47:24] : operand[0];
  assign multiplicand[3] = operand[1];

  clock_gate u_operand_gate (
    .clk          (clk),
    .enable       (stage_valid[3]),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    direct <= sum;
    held_multiplicand <= multiplicand;
  end

  // --------------------------------------------------------------------------
  // Stages 4 and 5 products
  // --------------------------------------------------------------------------

  lane_complex_multiply u_multiply (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tree_enable    (stage_valid[4]),
    .sum_enable     (stage_valid[5]),
    .mode_kernel    (mode_kernel),
    .multiplicand   (held_multiplicand),
    .digit_negative (digit_negative),
    .digit_one      (digit_one),
    .digit_two      (digit_two),
    .product_real   (product_real),
    .product_imag   (product_imag),
    .second_real    (second_real),
    .second_imag    (second_imag)
  );

  clock_gate u_tree_gate (
    .clk          (clk),
    .enable       (stage_valid[4] & ~mode_kernel),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    direct_tree <= direct;
  end

  clock_gate u_sum_gate (
    .clk          (clk),
    .enable       (stage_valid[5] & ~mode_kernel),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    direct_sum <= direct_tree;
  end

  // --------------------------------------------------------------------------
  // Stage 6 outputs
  // --------------------------------------------------------------------------

  always_comb begin
    logic signed [26:0] direct_real;
    logic signed [26:0] direct_imag;
    logic signed [26:0] rotated_real;
    logic signed [26:0] rotated_imag;

    direct_real = 27'(signed'(direct_sum[23:0]));
    direct_imag = 27'(signed'(direct_sum[47:24]));
    rotated_real = 27'(signed'(product_real));
    rotated_imag = 27'(signed'(product_imag));

    if (mode_kernel) begin
      out_first[0] = rotated_real;
      out_first[1] = rotated_imag;
      out_second[0] = second_real;
      out_second[1] = second_imag;
    end else if (mode_inverse) begin
      out_first[0] = direct_real + rotated_real;
      out_first[1] = direct_imag + rotated_imag;
      out_second[0] = 24'(direct_real - rotated_real);
      out_second[1] = 24'(direct_imag - rotated_imag);
    end else begin
      out_first[0] = direct_real;
      out_first[1] = direct_imag;
      out_second[0] = product_real[23:0];
      out_second[1] = product_imag[23:0];
    end
  end

  clock_gate u_result_gate (
    .clk          (clk),
    .enable       (stage_valid[6]),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_first <= out_first;
    result_second <= out_second;
  end

endmodule
