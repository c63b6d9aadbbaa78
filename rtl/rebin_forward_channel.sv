// ============================================================================
// rebin_forward_channel.sv : row selection and blend for one channel
// ============================================================================

module rebin_forward_channel (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [11:3]      stage_valid,
  input  logic [6:0]       pair,
  input  logic [1:0]       beat,
  input  logic [15:0]      entry,
  input  logic [3:0][63:0] capture,
  output logic [3:0]       request_enable,
  output logic [3:0][1:0]  request_slot,
  output logic [15:0]      line_a,
  output logic [15:0]      line_b
);

  function automatic logic [7:0] clamp_row(input logic signed [9:0] row);
    if (row < 0) begin
      return 8'd0;
    end else if (row > 10'sd255) begin
      return 8'd255;
    end
    return row[7:0];
  endfunction

  // ==========================================================================
  // Rows from the offset entry
  // ==========================================================================

  // Rows a, b and c are clamp(base), clamp(base + 1) and clamp(base + 2).
  // Each of b and c is one row above its predecessor unless the clamp holds
  // it, so two step flags describe them.
  logic signed [9:0] row_base;
  logic [7:0]        row_start;
  logic [3:0]        first_row;
  logic              step_b;
  logic              step_c;
  logic [7:0]        fraction_row;

  assign row_base  = $signed({2'b00, pair, 1'b0}) + $signed({{2{entry[15]}}, entry[15:8]});
  assign row_start = clamp_row(row_base);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_row    <= '0;
      step_b       <= 1'b0;
      step_c       <= 1'b0;
      fraction_row <= '0;
    end else if (stage_valid[3]) begin
      first_row    <= row_start[3:0];
      step_b       <= (row_base >= 10'sd0) && (row_base <= 10'sd254);
      step_c       <= (row_base >= -10'sd1) && (row_base <= 10'sd253);
      fraction_row <= entry[7:0];
    end
  end

  // ==========================================================================
  // Bank requests and word selects
  // ==========================================================================

  // Word t of a channel class lies in group (t + slot) mod 4, and the word
  // of the next slot in the group after it. A select names one of the 16
  // samples of the class: the group and the row within the word.
  logic [1:0] slot;
  logic [1:0] lower;
  logic [1:0] upper;
  logic [2:0] position_b;
  logic [2:0] position_c;

  assign slot       = first_row[3:2];
  assign lower      = beat + slot;
  assign upper      = lower + 2'd1;
  assign position_b = {1'b0, first_row[1:0]} + {2'b00, step_b};
  assign position_c = position_b + {2'b00, step_c};

  typedef struct packed {
    logic [3:0] select_a;
    logic [3:0] select_b;
    logic [3:0] select_c;
    logic [7:0] fraction;
  } select_t;

  select_t [8:5] select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_enable <= '0;
      request_slot   <= '0;
      select         <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        request_enable[i] <= stage_valid[4] && (lower == 2'(i) || upper == 2'(i));
        request_slot[i]   <= (lower == 2'(i)) ? slot : slot + 2'd1;
      end
      select[5].select_a <= {lower, first_row[1:0]};
      select[5].select_b <= {lower + {1'b0, position_b[2]}, position_b[1:0]};
      select[5].select_c <= {lower + {1'b0, position_c[2]}, position_c[1:0]};
      select[5].fraction <= fraction_row;
      select[6]          <= select[5];
      select[7]          <= select[6];
      select[8]          <= select[7];
    end
  end

  // ==========================================================================
  // Sample select
  // ==========================================================================

  logic [15:0] sample_a;
  logic [15:0] sample_b;
  logic [15:0] sample_c;
  logic [15:0] picked_a;
  logic [15:0] picked_b;
  logic [15:0] picked_c;
  logic [7:0]  picked_fraction;
  logic        pick_clk;

  assign sample_a = capture[select[8].select_a[3:2]][16 * select[8].select_a[1:0] +: 16];
  assign sample_b = capture[select[8].select_b[3:2]][16 * select[8].select_b[1:0] +: 16];
  assign sample_c = capture[select[8].select_c[3:2]][16 * select[8].select_c[1:0] +: 16];

  clock_gate u_pick_gate (
    .clk          (clk),
    .enable       (stage_valid[8]),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (!rst_n) begin
      picked_a        <= '0;
      picked_b        <= '0;
      picked_c        <= '0;
      picked_fraction <= '0;
    end else begin
      picked_a        <= sample_a;
      picked_b        <= sample_b;
      picked_c        <= sample_c;
      picked_fraction <= select[8].fraction;
    end
  end

  // ==========================================================================
  // Differences
  // ==========================================================================

  logic signed [15:0] held_a;
  logic signed [15:0] held_b;
  logic signed [16:0] delta_a;
  logic signed [16:0] delta_b;
  logic [7:0]         fraction;
  logic               delta_clk;

  clock_gate u_delta_gate (
    .clk          (clk),
    .enable       (stage_valid[9]),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    if (!rst_n) begin
      held_a   <= '0;
      held_b   <= '0;
      delta_a  <= '0;
      delta_b  <= '0;
      fraction <= '0;
    end else begin
      held_a   <= picked_a;
      held_b   <= picked_b;
      delta_a  <= $signed({picked_b[15], picked_b}) - $signed({picked_a[15], picked_a});
      delta_b  <= $signed({picked_c[15], picked_c}) - $signed({picked_b[15], picked_b});
      fraction <= picked_fraction;
    end
  end

  // ==========================================================================
  // Blend
  // ==========================================================================

  // (256 - f) x a + f x b + 128 is formed as 256 x a + f x (b - a) + 128
  // and split at the fraction nibbles, low + 16 x high. The line is bits 23:8
  // of the sum, which are bits 19:4 of (low >> 4) + high, so only bits 19:0
  // of both parts are kept.
  logic signed [24:0] product_low_a;
  logic signed [24:0] product_low_b;
  logic signed [20:0] product_high_a;
  logic signed [20:0] product_high_b;
  logic [19:0]        low_a;
  logic [19:0]        low_b;
  logic [19:0]        high_a;
  logic [19:0]        high_b;
  logic [19:0]        sum_a;
  logic [19:0]        sum_b;
  logic               product_clk;
  logic               sum_clk;

  assign product_low_a  = $signed({1'b0, fraction[3:0]}) * delta_a + $signed({held_a, 8'd128});
  assign product_low_b  = $signed({1'b0, fraction[3:0]}) * delta_b + $signed({held_b, 8'd128});
  assign product_high_a = $signed({1'b0, fraction[7:4]}) * delta_a;
  assign product_high_b = $signed({1'b0, fraction[7:4]}) * delta_b;

  clock_gate u_product_gate (
    .clk          (clk),
    .enable       (stage_valid[10]),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (!rst_n) begin
      low_a  <= '0;
      low_b  <= '0;
      high_a <= '0;
      high_b <= '0;
    end else begin
      low_a  <= product_low_a[23:4];
      low_b  <= product_low_b[23:4];
      high_a <= product_high_a[19:0];
      high_b <= product_high_b[19:0];
    end
  end

  assign sum_a = low_a + high_a;
  assign sum_b = low_b + high_b;

  clock_gate u_sum_gate (
    .clk          (clk),
    .enable       (stage_valid[11]),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      line_a <= '0;
      line_b <= '0;
    end else begin
      line_a <= sum_a[19:4];
      line_b <= sum_b[19:4];
    end
  end

endmodule
