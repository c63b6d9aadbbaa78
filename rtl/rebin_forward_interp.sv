// ============================================================================
// rebin_forward_interp.sv : forward interpolator from row banks to line pairs
// ============================================================================

module rebin_forward_interp (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic [6:0]        start_pair,
  input  logic [127:0]      offset_word,
  input  logic [15:0][63:0] capture,
  output logic              idle,
  output logic              offset_read,
  output logic [7:0]        offset_address,
  output logic [15:0]       bank_enable,
  output logic [15:0][7:0]  bank_address,
  output logic              pass_done,
  output logic              beat_valid,
  output logic [1:0]        beat_lane,
  output logic [127:0]      beat_data
);

  // ==========================================================================
  // Pass sequencer
  // ==========================================================================

  logic       active;
  logic [7:0] beat;
  logic [6:0] pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      beat   <= '0;
      pair   <= '0;
    end else if (start) begin
      active <= 1'b1;
      beat   <= '0;
      pair   <= start_pair;
    end else if (active) begin
      beat <= beat + 8'd1;
      if (beat == 8'd255) begin
        active <= 1'b0;
      end
    end
  end

  assign idle           = !active;
  assign offset_read    = active;
  assign offset_address = beat;

  // ==========================================================================
  // Beat tags
  // ==========================================================================

  // Stage s holds the beat whose offset word was read s cycles earlier. The
  // word arrives in stage 3, bank requests leave in stage 5, bank words
  // arrive in stage 8 and the beat leaves from stage 10.
  logic [10:1]      stage_valid;
  logic [5:1][7:0]  stage_beat;
  logic [3:1][6:0]  stage_pair;
  logic [10:1][1:0] stage_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_beat  <= '0;
      stage_pair  <= '0;
      stage_lane  <= '0;
    end else begin
      stage_valid[1] <= active;
      stage_beat[1]  <= beat;
      stage_pair[1]  <= pair[6:0];
      stage_lane[1]  <= pair[1:0];
      for (int s = 2; s <= 10; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
        stage_lane[s]  <= stage_lane[s - 1];
      end
      for (int s = 2; s <= 5; s++) begin
        stage_beat[s] <= stage_beat[s - 1];
      end
      for (int s = 2; s <= 3; s++) begin
        stage_pair[s] <= stage_pair[s - 1];
      end
    end
  end

  // The last bank read of a pass has been issued
  assign pass_done = stage_valid[5] && (stage_beat[5] == 8'd255);

  // ==========================================================================
  // Channels
  // ==========================================================================

  logic [3:0][15:0] line_a;
  logic [3:0][15:0] line_b;

  for (genvar j = 0; j < 4; j++) begin : g_channel
    logic [3:0]       request_enable;
    logic [3:0][7:0]  request_address;
    logic [3:0][63:0] class_capture;

    for (genvar i = 0; i < 4; i++) begin : g_class
      assign class_capture[i]        = capture[4 * i + j];
      assign bank_enable[4 * i + j]  = request_enable[i];
      assign bank_address[4 * i + j] = request_address[i];
    end

    rebin_forward_channel u_channel (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .stage_valid     (stage_valid[9:3]),
      .pair            (stage_pair[3]),
      .beat            (stage_beat[4]),
      .entry           (offset_word[32 * j +: 16]),
      .capture         (class_capture),
      .request_enable  (request_enable),
      .request_address (request_address),
      .line_a          (line_a[j]),
      .line_b          (line_b[j])
    );
  end

  assign beat_valid = stage_valid[10];
  assign beat_lane  = stage_lane[10];
  assign beat_data  = {line_b, line_a};

endmodule
