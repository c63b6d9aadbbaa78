// ============================================================================
// lane_complex_multiply.sv : four products, merged into cmul or kept apart
// ============================================================================

module lane_complex_multiply (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                tree_enable,
  input  logic                sum_enable,
  input  logic                mode_kernel,
  input  logic [3:0][23:0]    multiplicand,
  input  logic [3:0][23:0]    multiplicand_negated,
  input  logic [3:0][8:0]     digit_negative,
  input  logic [3:0][8:0]     digit_one,
  input  logic [3:0][8:0]     digit_two,
  output logic [25:0]         product_real,
  output logic [25:0]         product_imag,
  output logic [23:0]         second_real,
  output logic [23:0]         second_imag
);

  logic [3:0][40:0] tree_sum;
  logic [3:0][40:0] tree_carry;
  logic [3:0][40:0] row_sum;
  logic [3:0][40:0] row_carry;
  logic [3:0][34:0] carry_high;
  logic [3:0]       carry_four;
  logic [3:0]       round_half;
  logic             kernel_round;
  logic [3:0]       partner_off;
  logic             tree_clk;
  logic             sum_clk;
  logic             second_clk;

  logic [40:0] partner_sum_real;
  logic [40:0] partner_carry_real;
  logic [40:0] partner_sum_imag;
  logic [40:0] partner_carry_imag;
  logic [40:0] merge_sum_real;
  logic [40:0] merge_carry_real;
  logic [40:0] fold_sum_real;
  logic [40:0] fold_carry_real;
  logic [40:0] merge_sum_imag;
  logic [40:0] merge_carry_imag;
  logic [40:0] fold_sum_imag;
  logic [40:0] fold_carry_imag;
  logic [40:0] total_real;
  logic [40:0] total_imag;
  logic [38:0] total_second_real;
  logic [38:0] total_second_imag;

  // --------------------------------------------------------------------------
  // Stage 4 trees
  // --------------------------------------------------------------------------

  // The pass flag reaches some 350 gates, so each use takes its own copy.
  // The copies follow the flag a cycle late, which is safe because a pass
  // starts with the pipeline empty.
  always_ff @(posedge clk) begin
    kernel_round <= mode_kernel;
    partner_off <= {4{mode_kernel}};
  end

  // Each sum that is rounded alone carries its own 2^14: products 0 and 2
  // always, products 1 and 3 only in the kernel pass.
  assign round_half = {kernel_round, 1'b1, kernel_round, 1'b1};

  for (genvar m = 0; m < 4; m++) begin : g_product
    lane_multiplier u_multiplier (
      .multiplicand         (multiplicand[m]),
      .multiplicand_negated (multiplicand_negated[m]),
      .digit_negative       (digit_negative[m]),
      .digit_one            (digit_one[m]),
      .digit_two            (digit_two[m]),
      .round_half           (round_half[m]),
      .sum                  (tree_sum[m]),
      .carry                (tree_carry[m])
    );
  end

  clock_gate u_tree_gate (
    .clk          (clk),
    .enable       (tree_enable),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (tree_clk)
  );

  // Carry bits 0 to 3 and 5 of every tree are always zero, so they are not
  // stored.
  always_ff @(posedge tree_clk) begin
    row_sum <= tree_sum;
    for (int m = 0; m < 4; m++) begin
      carry_high[m] <= tree_carry[m][40:6];
      carry_four[m] <= tree_carry[m][4];
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      row_carry[m] = {carry_high[m], 1'b0, carry_four[m], 4'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5 sums
  // --------------------------------------------------------------------------

  assign partner_sum_real = partner_off[0] ? 41'd0 : row_sum[1];
  assign partner_carry_real = partner_off[1] ? 41'd0 : row_carry[1];
  assign partner_sum_imag = partner_off[2] ? 41'd0 : row_sum[3];
  assign partner_carry_imag = partner_off[3] ? 41'd0 : row_carry[3];

  assign merge_sum_real = row_sum[0] ^ row_carry[0] ^ partner_sum_real;
  assign merge_carry_real = ((row_sum[0] & row_carry[0]) | (row_sum[0] & partner_sum_real) | (row_carry[0] & partner_sum_real)) << 1;
  assign fold_sum_real = merge_sum_real ^ merge_carry_real ^ partner_carry_real;
  assign fold_carry_real = ((merge_sum_real & merge_carry_real) | (merge_sum_real & partner_carry_real) | (merge_carry_real & partner_carry_real)) << 1;
  assign total_real = fold_sum_real + fold_carry_real;

  assign merge_sum_imag = row_sum[2] ^ row_carry[2] ^ partner_sum_imag;
  assign merge_carry_imag = ((row_sum[2] & row_carry[2]) | (row_sum[2] & partner_sum_imag) | (row_carry[2] & partner_sum_imag)) << 1;
  assign fold_sum_imag = merge_sum_imag ^ merge_carry_imag ^ partner_carry_imag;
  assign fold_carry_imag = ((merge_sum_imag & merge_carry_imag) | (merge_sum_imag & partner_carry_imag) | (merge_carry_imag & partner_carry_imag)) << 1;
  assign total_imag = fold_sum_imag + fold_carry_imag;

  // Only the wrapped 24 bits of a kernel product are kept, so its sum stops
  // at bit 38.
  assign total_second_real = row_sum[1][38:0] + row_carry[1][38:0];
  assign total_second_imag = row_sum[3][38:0] + row_carry[3][38:0];

  clock_gate u_sum_gate (
    .clk          (clk),
    .enable       (sum_enable),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    product_real <= total_real[40:15];
    product_imag <= total_imag[40:15];
  end

  clock_gate u_second_gate (
    .clk          (clk),
    .enable       (sum_enable & mode_kernel),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_real <= total_second_real[38:15];
    second_imag <= total_second_imag[38:15];
  end

endmodule
