// ============================================================================
// rebin_forward_channel.sv : row selection and blend for one channel
// ============================================================================

module rebin_forward_channel (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [9:3]       stage_valid,
  input  logic [6:0]       pair,
  input  logic [7:0]       beat,
  input  logic [15:0]      entry,
  input  logic [3:0][63:0] capture,
  output logic [3:0]       request_enable,
  output logic [3:0][7:0]  request_address,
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

  logic signed [9:0] row_base;
  logic [7:0]        row_a;
  logic [7:0]        row_b;
  logic [7:0]        row_c;
  logic [7:0]        first_row;
  logic [2:0]        offset_b;
  logic [2:0]        offset_c;
  logic [7:0]        fraction_row;

  assign row_base = $signed({2'b00, pair, 1'b0}) + $signed({{2{entry[15]}}, entry[15:8]});
  assign row_a    = clamp_row(row_base);
  assign row_b    = clamp_row(row_base + 10'sd1);
  assign row_c    = clamp_row(row_base + 10'sd2);

  // Rows b and c are counted from the start of the group that holds row a
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_row    <= '0;
      offset_b     <= '0;
      offset_c     <= '0;
      fraction_row <= '0;
    end else if (stage_valid[3]) begin
      first_row    <= row_a;
      offset_b     <= row_b[2:0] - {row_a[2], 2'b00};
      offset_c     <= row_c[2:0] - {row_a[2], 2'b00};
      fraction_row <= entry[7:0];
    end
  end

  // ==========================================================================
  // Bank requests and word selects
  // ==========================================================================

  logic [1:0] slot;
  logic [1:0] lower;
  logic [1:0] upper;
  logic [7:0] lower_address;
  logic [7:0] upper_address;

  assign slot          = first_row[3:2];
  assign lower         = beat[1:0] + slot;
  assign upper         = lower + 2'd1;
  assign lower_address = {beat[7:2], slot};
  assign upper_address = {beat[7:2], slot + 2'd1};

  typedef struct packed {
    logic [3:0] select_a;
    logic [3:0] select_b;
    logic [3:0] select_c;
    logic [7:0] fraction;
  } select_t;

  select_t [8:5] select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_enable  <= '0;
      request_address <= '0;
      select          <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        request_enable[i] <= stage_valid[4] && (lower == 2'(i) || upper == 2'(i));
        request_address[i] <= (lower == 2'(i)) ? lower_address : upper_address;
      end
      select[5].select_a <= {lower, first_row[1:0]};
      select[5].select_b <= {lower + {1'b0, offset_b[2]}, offset_b[1:0]};
      select[5].select_c <= {lower + {1'b0, offset_c[2]}, offset_c[1:0]};
      select[5].fraction <= fraction_row;
      select[6]          <= select[5];
      select[7]          <= select[6];
      select[8]          <= select[7];
    end
  end

  // ==========================================================================
  // Sample select
  // ==========================================================================

  logic [15:0]        sample_a;
  logic [15:0]        sample_b;
  logic [15:0]        sample_c;
  logic signed [15:0] held_a;
  logic signed [15:0] held_b;
  logic signed [16:0] delta_a;
  logic signed [16:0] delta_b;
  logic [7:0]         fraction;
  logic               select_clk;

  assign sample_a = capture[select[8].select_a[3:2]][16 * select[8].select_a[1:0] +: 16];
  assign sample_b = capture[select[8].select_b[3:2]][16 * select[8].select_b[1:0] +: 16];
  assign sample_c = capture[select[8].select_c[3:2]][16 * select[8].select_c[1:0] +: 16];

  clock_gate u_select_gate (
    .clk          (clk),
    .enable       (stage_valid[8]),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      held_a   <= '0;
      held_b   <= '0;
      delta_a  <= '0;
      delta_b  <= '0;
      fraction <= '0;
    end else begin
      held_a   <= sample_a;
      held_b   <= sample_b;
      delta_a  <= $signed({sample_b[15], sample_b}) - $signed({sample_a[15], sample_a});
      delta_b  <= $signed({sample_c[15], sample_c}) - $signed({sample_b[15], sample_b});
      fraction <= select[8].fraction;
    end
  end

  // ==========================================================================
  // Blend
  // ==========================================================================

  // (256 - f) x a + f x b is formed as 256 x a + f x (b - a)
  logic signed [24:0] sum_a;
  logic signed [24:0] sum_b;
  logic               blend_clk;

  clock_gate u_blend_gate (
    .clk          (clk),
    .enable       (stage_valid[9]),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (blend_clk)
  );

  always_ff @(posedge blend_clk) begin
    if (!rst_n) begin
      sum_a <= '0;
      sum_b <= '0;
    end else begin
      sum_a <= $signed({1'b0, fraction}) * delta_a + $signed({held_a, 8'd128});
      sum_b <= $signed({1'b0, fraction}) * delta_b + $signed({held_b, 8'd128});
    end
  end

  assign line_a = sum_a[23:8];
  assign line_b = sum_b[23:8];

endmodule
