// ============================================================================
// rebin_inverse_interp.sv : inverse interpolator from line window to rows
// ============================================================================

module rebin_inverse_interp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       offset_min,
  input  logic [7:0]       offset_max,
  input  logic [9:0]       lines_done,
  input  logic             offset_busy,
  input  logic [63:0]      offset_word,
  input  logic [7:0][95:0] line_capture,
  input  logic             output_credit,
  output logic             offset_read,
  output logic [7:0]       offset_address,
  output logic [7:0]       line_read_enable,
  output logic [7:0]       line_read_address,
  output logic [9:0]       line_low,
  output logic             output_valid,
  output logic [191:0]     output_data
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
  // Row sequencer
  // ==========================================================================

  logic [9:0]      out_row;
  logic [1:0]      row_setup;
  logic            row_ready;
  logic [6:0]      beat;
  logic            half;
  logic            last_word;
  logic [3:0]      credits;
  logic [7:0]      base;
  logic [7:0]      top;
  logic [1:0]      row_view;
  logic [7:0]      row_base;
  logic [7:0]      row_top;
  logic [1:0]      line_view;
  logic [7:0]      line_base;
  logic [7:0]      line_last;
  logic [7:0]      span;
  logic [7:0][2:0] distance;
  logic [7:0]      row_mask;
  logic [7:0]      read_mask;
  logic [9:0]      line_margin;
  logic            lines_complete;
  logic            issue;

  // Row r needs lines clamp(r - max - 1) to clamp(r - min)
  assign base = clamp_line($signed({2'b00, out_row[7:0]}) - $signed({{2{offset_max[7]}}, offset_max}) - 10'sd1);
  assign top  = clamp_line($signed({2'b00, out_row[7:0]}) - $signed({{2{offset_min[7]}}, offset_min}));
  assign span = row_top - row_base;

  // Line macros that hold the lines of the row
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      distance[i] = 3'(i) - row_base[2:0];
      row_mask[i] = (distance[i] <= span[2:0]) || (span > 8'd7);
    end
  end

  assign line_low       = {line_view, line_base};
  assign line_margin    = lines_done - {line_view, line_last};
  assign lines_complete = (line_margin != 10'd0) && !line_margin[9];

  // Two offset words make one output beat, and its credit is taken with
  // the first of them.
  assign issue     = row_ready && !offset_busy && (half || credits != 4'd0);
  assign last_word = half && (beat == 7'd127);

  assign offset_read    = issue;
  assign offset_address = {beat, half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_row   <= '0;
      row_setup <= 2'd2;
      row_ready <= 1'b0;
      beat      <= '0;
      half      <= 1'b0;
      row_view  <= '0;
      row_base  <= '0;
      row_top   <= '0;
      line_view <= '0;
      line_base <= '0;
      line_last <= '0;
      read_mask <= '0;
    end else begin
      // The window of a waiting row follows the offset limits, which change
      // only between views. It takes two cycles to settle after a new row.
      if (!row_ready) begin
        row_view  <= out_row[9:8];
        row_base  <= base;
        row_top   <= top;
        line_view <= row_view;
        line_base <= row_base;
        line_last <= row_top;
        read_mask <= row_mask;
        if (row_setup != 2'd0) begin
          row_setup <= row_setup - 2'd1;
        end else if (lines_complete) begin
          row_ready <= 1'b1;
        end
      end
      if (issue) begin
        half <= !half;
        if (half) begin
          beat <= beat + 7'd1;
        end
        if (last_word) begin
          out_row   <= out_row + 10'd1;
          row_setup <= 2'd2;
          row_ready <= 1'b0;
        end
      end
    end
  end

  // Output credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'd8;
    end else begin
      credits <= credits - {3'd0, issue && !half} + {3'd0, output_credit};
    end
  end

  // ==========================================================================
  // Word tags
  // ==========================================================================

  // The line words are read one cycle after the offset word, so that both
  // reach the channels with the line selects computed from the offsets.
  logic [8:1]      stage_valid;
  logic [8:2]      stage_half;
  logic [7:0]      stage_word;
  logic [3:1][7:0] stage_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_half  <= '0;
      stage_word  <= '0;
      stage_row   <= '0;
    end else begin
      stage_valid[1] <= issue;
      stage_word     <= offset_address;
      stage_row[1]   <= out_row[7:0];
      stage_half[2] <= stage_word[0];
      for (int s = 2; s <= 8; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
      for (int s = 3; s <= 8; s++) begin
        stage_half[s] <= stage_half[s - 1];
      end
      for (int s = 2; s <= 3; s++) begin
        stage_row[s] <= stage_row[s - 1];
      end
    end
  end

  assign line_read_enable  = stage_valid[1] ? read_mask : 8'h00;
  assign line_read_address = stage_word;

  // ==========================================================================
  // Channels
  // ==========================================================================

  logic [3:0][23:0] sample;

  for (genvar j = 0; j < 4; j++) begin : g_channel
    logic [7:0][23:0] channel_capture;

    for (genvar i = 0; i < 8; i++) begin : g_line
      assign channel_capture[i] = line_capture[i][24 * j +: 24];
    end

    rebin_inverse_channel u_channel (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .stage_valid (stage_valid[7:3]),
      .row         (stage_row[3]),
      .entry       (offset_word[16 * j +: 16]),
      .capture     (channel_capture),
      .sample      (sample[j])
    );
  end

  // ==========================================================================
  // Output beat
  // ==========================================================================

  logic [95:0] first_half;
  logic        first_clk;

  clock_gate u_first_gate (
    .clk          (clk),
    .enable       (stage_valid[8] && !stage_half[8]),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (!rst_n) begin
      first_half <= '0;
    end else begin
      first_half <= sample;
    end
  end

  // The output port registers take the plain clock with a hold enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_data  <= '0;
    end else begin
      output_valid <= stage_valid[8] && stage_half[8];
      if (stage_valid[8] && stage_half[8]) begin
        output_data <= {sample, first_half};
      end
    end
  end

endmodule
