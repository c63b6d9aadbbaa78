// ============================================================================
// rebin_line_writer.sv : filtered-line allocation and result collection
// ============================================================================

module rebin_line_writer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [8:0]         dispatched,
  input  logic [9:0]         line_low,
  input  logic [3:0]         result_valid,
  input  logic [3:0][191:0]  result_data,
  output logic [3:0]         result_ready,
  output logic [3:0]         result_expect,
  output logic [3:0]         lane_done,
  output logic [9:0]         lines_done,
  output logic [7:0]         write_enable,
  output logic [7:0]         write_address,
  output logic [95:0]        write_data_a,
  output logic [95:0]        write_data_b
);

  logic [8:0] result_pair;
  logic [1:0] lane;
  logic [3:0] lane_select;
  logic [7:0] macro_select;
  logic [9:0] first_line;
  logic [8:0] pair_margin;
  logic [9:0] room_margin;
  logic       waiting;
  logic       receiving;
  logic [7:0] beat;
  logic       allocate;
  logic       beat_in;
  logic       last_beat;

  // Line L of the global count always lives in line macro L mod 8. Lines
  // are allocated and freed in order, so the macros form a ring and two free
  // macros are exactly those of lines L and L+1.
  assign lane        = result_pair[1:0];
  assign first_line  = {result_pair, 1'b0};
  assign pair_margin = dispatched - result_pair;
  assign room_margin = line_low - first_line + 10'd7;
  assign allocate    = !waiting && !receiving && (pair_margin != 9'd0) && !pair_margin[8] && (room_margin != 10'd0) && !room_margin[9];

  assign beat_in   = (waiting || receiving) && (|(result_valid & lane_select));
  assign last_beat = beat_in && (beat == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pair   <= '0;
      lane_select   <= 4'b0001;
      macro_select  <= 8'b0000_0011;
      waiting       <= 1'b0;
      receiving     <= 1'b0;
      beat          <= '0;
      result_ready  <= '0;
      result_expect <= '0;
    end else begin
      if (allocate) begin
        waiting             <= 1'b1;
        result_ready[lane]  <= 1'b1;
        result_expect[lane] <= 1'b1;
      end
      if (beat_in) begin
        waiting            <= 1'b0;
        receiving          <= 1'b1;
        result_ready[lane] <= 1'b0;
        beat               <= beat + 8'd1;
      end
      if (last_beat) begin
        receiving           <= 1'b0;
        result_expect[lane] <= 1'b0;
        result_pair         <= result_pair + 9'd1;
        lane_select         <= {lane_select[2:0], lane_select[3]};
        macro_select        <= {macro_select[5:0], macro_select[7:6]};
      end
    end
  end

  // Every line below the oldest pair still to be collected is complete
  assign lines_done = first_line;

  always_comb begin
    lane_done       = '0;
    lane_done[lane] = last_beat;
  end

  // Line macro writes
  logic [191:0] result_beat;

  always_comb begin
    result_beat = '0;
    for (int i = 0; i < 4; i++) begin
      result_beat = result_beat | (lane_select[i] ? result_data[i] : 192'd0);
    end
  end

  assign write_enable  = beat_in ? macro_select : 8'h00;
  assign write_address = beat;
  assign write_data_a  = result_beat[95:0];
  assign write_data_b  = result_beat[191:96];

endmodule
