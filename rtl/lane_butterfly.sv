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

  logic [1:0]       forward_pass;
  logic [1:0]       forward_negation;
  logic [1:0]       kernel_operand;
  logic             kernel_pass;
  logic [1:0]       kernel_result;
  logic [1:0]       inverse_result;
  logic             unload_pass;
  logic [7:0]       unload_round;
  logic [1:0][23:0] sum;
  logic [1:0][23:0] difference;
  logic [1:0][23:0] minuend;
  logic [1:0][23:0] subtrahend;
  logic [1:0][23:0] negation;
  logic [1:0][23:0] operand;
  logic [1:0][23:0] addend;
  logic [3:0][23:0] multiplicand;
  logic             operand_clk;
  logic [47:0]      direct;
  logic [3:0][23:0] held_multiplicand;
  logic [1:0][23:0] held_negated;
  logic [3:0][23:0] multiplicand_negated;
  logic             tree_clk;
  logic [47:0]      direct_tree;
  logic             sum_clk;
  logic [47:0]      direct_sum;
  logic [25:0]      product_real;
  logic [25:0]      product_imag;
  logic [23:0]      second_real;
  logic [23:0]      second_imag;
  logic             result_clk;
  logic [1:0][26:0] direct_part;
  logic [1:0][26:0] rotated_part;
  logic [1:0][23:0] second_part;
  logic [1:0][26:0] out_first;
  logic [1:0][23:0] out_second;

  // --------------------------------------------------------------------------
  // Pass flags
  // --------------------------------------------------------------------------

  // Local copies keep the wide fan-out of the pass flags off the data paths.
  // They lag by a cycle, which is safe because a pass starts with the
  // pipeline empty.
  always_ff @(posedge clk) begin
    forward_pass <= {2{mode_forward}};
    forward_negation <= {2{mode_forward}};
    kernel_operand <= {2{mode_kernel}};
    kernel_pass <= mode_kernel;
    kernel_result <= {2{mode_kernel}};
    inverse_result <= {2{mode_inverse}};
    unload_pass <= mode_unload;
    unload_round <= output_round;
  end

  // --------------------------------------------------------------------------
  // Stage 3 operands
  // --------------------------------------------------------------------------

  // In the inverse passes the direct path takes p, plus the rounding offset
  // of the output scaling in the last one. The negated operand feeds the top
  // Booth digit.
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      if (forward_pass[part]) begin
        addend[part] = second[24 * part +: 24];
      end else if (unload_pass) begin
        addend[part] = {16'd0, unload_round};
      end else begin
        addend[part] = 24'd0;
      end
      sum[part] = first[24 * part +: 24] + addend[part];
      difference[part] = first[24 * part +: 24] - second[24 * part +: 24];
      minuend[part] = forward_negation[part] ? second[24 * part +: 24] : 24'd0;
      subtrahend[part] = forward_negation[part] ? first[24 * part +: 24] : second[24 * part +: 24];
      negation[part] = minuend[part] - subtrahend[part];
      operand[part] = forward_pass[part] ? difference[part] : second[24 * part +: 24];
    end
  end

  assign multiplicand[0] = kernel_operand[0] ? first[23:0] : operand[0];
  assign multiplicand[1] = kernel_operand[1] ? second[23:0] : operand[1];
  assign multiplicand[2] = kernel_operand[0] ? first[47:24] : operand[0];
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
    held_negated <= negation;
  end

  assign multiplicand_negated = {held_negated, held_negated};

  // --------------------------------------------------------------------------
  // Stages 4 and 5 products
  // --------------------------------------------------------------------------

  lane_complex_multiply u_multiply (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .tree_enable          (stage_valid[4]),
    .sum_enable           (stage_valid[5]),
    .mode_kernel          (mode_kernel),
    .multiplicand         (held_multiplicand),
    .multiplicand_negated (multiplicand_negated),
    .digit_negative       (digit_negative),
    .digit_one            (digit_one),
    .digit_two            (digit_two),
    .product_real         (product_real),
    .product_imag         (product_imag),
    .second_real          (second_real),
    .second_imag          (second_imag)
  );

  clock_gate u_tree_gate (
    .clk          (clk),
    .enable       (stage_valid[4] & ~kernel_pass),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    direct_tree <= direct;
  end

  clock_gate u_sum_gate (
    .clk          (clk),
    .enable       (stage_valid[5] & ~kernel_pass),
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

  assign direct_part[0] = 27'(signed'(direct_sum[23:0]));
  assign direct_part[1] = 27'(signed'(direct_sum[47:24]));
  assign rotated_part[0] = 27'(signed'(product_real));
  assign rotated_part[1] = 27'(signed'(product_imag));
  assign second_part[0] = second_real;
  assign second_part[1] = second_imag;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      if (kernel_result[part]) begin
        out_first[part] = rotated_part[part];
        out_second[part] = second_part[part];
      end else if (inverse_result[part]) begin
        out_first[part] = direct_part[part] + rotated_part[part];
        out_second[part] = 24'(direct_part[part] - rotated_part[part]);
      end else begin
        out_first[part] = direct_part[part];
        out_second[part] = rotated_part[part][23:0];
      end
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
