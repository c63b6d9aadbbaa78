// ============================================================================
// rebin_dispatch.sv : line-pair dispatch to the four filter lanes
// ============================================================================

module rebin_dispatch #(
  parameter int SPACING = 1088
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  input  logic [7:0] offset_min,
  input  logic [7:0] offset_max,
  input  logic [3:0] pair_ready,
  input  logic [9:0] rows_written,
  input  logic       forward_idle,
  input  logic       pass_done,
  input  logic [3:0] lane_done,
  output logic       start,
  output logic [6:0] start_pair,
  output logic [8:0] dispatched,
  output logic [9:0] row_low
);

  // Row index of a pair plus a signed offset, clamped to its view
  function automatic logic [7:0] pair_row(input logic [6:0] pair, input logic [7:0] offset, input logic [1:0] extra);
    logic signed [9:0] row;
    row = $signed({2'b00, pair, 1'b0}) + $signed({{2{offset[7]}}, offset}) + $signed({8'd0, extra});
    if (row < 0) begin
      return 8'd0;
    end else if (row > 10'sd255) begin
      return 8'd255;
    end
    return row[7:0];
  endfunction

  logic [8:0]  low_pair;
  logic [3:0]  busy;
  logic [9:0]  row_need;
  logic [9:0]  row_margin;
  logic        rows_ready;
  logic [1:0]  lane;
  logic [10:0] spacing_left;

  // Pair pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatched <= '0;
      low_pair   <= '0;
      row_need   <= '0;
      rows_ready <= 1'b0;
      row_low    <= '0;
    end else begin
      if (start) begin
        dispatched <= dispatched + 9'd1;
      end
      if (pass_done) begin
        low_pair <= low_pair + 9'd1;
      end
      row_need   <= {dispatched[8:7], pair_row(dispatched[6:0], offset_max, 2'd2)};
      rows_ready <= (row_margin != 10'd0) && !row_margin[9];
      row_low    <= {low_pair[8:7], pair_row(low_pair[6:0], offset_min, 2'd0)};
    end
  end

  // Start condition
  // The row check runs two cycles behind a dispatch, which the 256 cycles of
  // a forward pass cover.
  assign lane       = dispatched[1:0];
  assign row_margin = rows_written - row_need;
  assign start      = run && forward_idle && pair_ready[lane] && !busy[lane] && rows_ready && (spacing_left == 11'd0);
  assign start_pair = dispatched[6:0];

  // Dispatch spacing
  // Pairs leave at least SPACING cycles apart. At an offset spread of 5 the
  // line window takes the results of a pair only after the previous pair is
  // collected and two more rows are sent, about 1,040 cycles with a forward
  // pass between them. Pairs sent closer together, as the first four of a
  // view would be, keep their lanes waiting on result_ready and stretch the
  // pair time past 6,700 cycles. At the lanes' own rate of one pair per
  // 1,525 cycles the spacing never holds a dispatch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing_left <= '0;
    end else if (start) begin
      spacing_left <= 11'(SPACING - 1);
    end else if (spacing_left != 11'd0) begin
      spacing_left <= spacing_left - 11'd1;
    end
  end

  // A lane stays busy from dispatch until the last result beat of its pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (start && lane == 2'(i)) begin
          busy[i] <= 1'b1;
        end else if (lane_done[i]) begin
          busy[i] <= 1'b0;
        end
      end
    end
  end

endmodule
