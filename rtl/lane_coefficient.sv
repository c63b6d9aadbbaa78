// ============================================================================
// lane_coefficient.sv : multiplier coefficient select and Booth coding
// ============================================================================

// Multipliers 0 to 3 of butterfly j take the coefficients below; products
// 0+1 and 2+3 form the real and imaginary parts of cmul, while the kernel
// pass keeps all four apart.
//   twiddle pass:  wr, -wi, wi, wr
//   kernel pass:   H0, H1,  H0, H1
module lane_coefficient (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     enable,
  input  logic                     mode_kernel,
  input  logic [3:0][16:0]         twiddle_real,
  input  logic [3:0][16:0]         twiddle_imag,
  input  logic [3:0][16:0]         twiddle_imag_negated,
  input  logic [3:0][15:0]         kernel_first,
  input  logic [3:0][15:0]         kernel_second,
  output logic [3:0][3:0][8:0]     digit_negative,
  output logic [3:0][3:0][8:0]     digit_one,
  output logic [3:0][3:0][8:0]     digit_two
);

  logic [3:0]            kernel_pass;
  logic [3:0][3:0][16:0] coefficient;
  logic [3:0][3:0][8:0]  negative;
  logic [3:0][3:0][8:0]  one;
  logic [3:0][3:0][8:0]  two;

  // --------------------------------------------------------------------------
  // Coefficient select
  // --------------------------------------------------------------------------

  // One copy of the pass flag for each butterfly; it lags by a cycle, which
  // is safe because a pass starts with the pipeline empty.
  always_ff @(posedge clk) begin
    kernel_pass <= {4{mode_kernel}};
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (kernel_pass[j]) begin
        coefficient[j][0] = {kernel_first[j][15], kernel_first[j]};
        coefficient[j][1] = {kernel_second[j][15], kernel_second[j]};
        coefficient[j][2] = {kernel_first[j][15], kernel_first[j]};
        coefficient[j][3] = {kernel_second[j][15], kernel_second[j]};
      end else begin
        coefficient[j][0] = twiddle_real[j];
        coefficient[j][1] = twiddle_imag_negated[j];
        coefficient[j][2] = twiddle_imag[j];
        coefficient[j][3] = twiddle_real[j];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Radix-4 Booth digits
  // --------------------------------------------------------------------------

  // Digit i covers bits 2i+1, 2i and 2i-1 of the coefficient, with a zero
  // below bit 0 and the sign repeated above bit 16.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int m = 0; m < 4; m++) begin
        logic [18:0] bits;

        bits = {coefficient[j][m][16], coefficient[j][m], 1'b0};
        for (int i = 0; i < 9; i++) begin
          negative[j][m][i] = bits[2 * i + 2];
          one[j][m][i] = bits[2 * i + 1] ^ bits[2 * i];
          two[j][m][i] = (bits[2 * i + 2] & ~bits[2 * i + 1] & ~bits[2 * i]) | (~bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3 register
  // --------------------------------------------------------------------------

  for (genvar j = 0; j < 4; j++) begin : g_butterfly
    logic         digit_clk;
    logic [107:0] held;

    clock_gate u_gate (
      .clk          (clk),
      .enable       (enable),
      .reset_active (~rst_n),
      .scan_en      (scan_en),
      .gated_clk    (digit_clk)
    );

    always_ff @(posedge digit_clk) begin
      held <= {two[j], one[j], negative[j]};
    end

    assign digit_negative[j] = held[35:0];
    assign digit_one[j] = held[71:36];
    assign digit_two[j] = held[107:72];
  end

endmodule
