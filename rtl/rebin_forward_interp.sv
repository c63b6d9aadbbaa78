// ============================================================================
// rebin_forward_interp.sv : forward interpolator from row banks to line pairs
// ============================================================================

module rebin_forward_interp (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic [6:0]        start_pair,
  input  logic [63:0]       offset_word,
  input  logic [15:0][63:0] capture,
  output logic              idle,
  output logic              offset_read,
  output logic [7:0]        offset_address,
  output logic [15:0]       bank_enable,
  output logic [5:0]        bank_word,
  output logic [15:0][1:0]  bank_slot,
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
  // arrive in stage 8 and the beat leaves from stage 12.
  logic [12:1]      stage_valid;
  logic [5:1]       stage_last;
  logic [4:1][7:0]  stage_beat;
  logic [5:0]       stage_word;
  logic [3:1][6:0]  stage_pair;
  logic [12:4][1:0] stage_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last  <= '0;
      stage_beat  <= '0;
      stage_word  <= '0;
      stage_pair  <= '0;
      stage_lane  <= '0;
    end else begin
      stage_valid[1] <= active;
      stage_last[1]  <= active && (beat == 8'd255);
      stage_beat[1]  <= beat;
      stage_pair[1]  <= pair;
      stage_lane[4]  <= stage_pair[3][1:0];
      for (int s = 2; s <= 12; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
      for (int s = 5; s <= 12; s++) begin
        stage_lane[s] <= stage_lane[s - 1];
      end
      for (int s = 2; s <= 5; s++) begin
        stage_last[s] <= stage_last[s - 1];
      end
      for (int s = 2; s <= 4; s++) begin
        stage_beat[s] <= stage_beat[s - 1];
      end
      stage_word <= stage_beat[4][7:2];
      for (int s = 2; s <= 3; s++) begin
        stage_pair[s] <= stage_pair[s - 1];
      end
    end
  end

  // The last bank read of a pass has been issued
  assign pass_done = stage_last[5];
  assign bank_word = stage_word;

  // ==========================================================================
  // Channels
  // ==========================================================================

  logic [3:0][15:0] line_a;
  logic [3:0][15:0] line_b;

  for (genvar j = 0; j < 4; j++) begin : g_channel
    logic [3:0]       request_enable;
    logic [3:0][1:0]  request_slot;
    logic [3:0][63:0] class_capture;

    for (genvar i = 0; i < 4; i++) begin : g_class
      assign class_capture[i]       = capture[4 * i + j];
      assign bank_enable[4 * i + j] = request_enable[i];
      assign bank_slot[4 * i + j]   = request_slot[i];
    end

    rebin_forward_channel u_channel (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .stage_valid     (stage_valid[11:3]),
      .pair            (stage_pair[3]),
      .beat            (stage_beat[4][1:0]),
      .entry           (offset_word[16 * j +: 16]),
      .capture         (class_capture),
      .request_enable  (request_enable),
      .request_slot    (request_slot),
      .line_a          (line_a[j]),
      .line_b          (line_b[j])
    );
  end

  assign beat_valid = stage_valid[12];
  assign beat_lane  = stage_lane[12];
  assign beat_data  = {line_b, line_a};

endmodule
