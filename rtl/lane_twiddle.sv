// ============================================================================
// lane_twiddle.sv : quarter-wave twiddle tables and per-butterfly twiddles
// ============================================================================

// Table A word w holds Q[4w+m] in slot m, table B word w holds Q[4w+1+m].
// Exponents of one step share the group g = e >> 2, so one read of each
// table gives C and S for all four butterflies.
module lane_twiddle (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 config_valid,
  input  logic [1:0]           config_target,
  input  logic [10:0]          config_index,
  input  logic [15:0]          config_data,
  input  logic                 issue_valid,
  input  logic [8:0]           issue_step,
  input  logic [2:0]           stage_valid,
  input  logic [8:0]           group_step,
  input  logic                 mode_forward,
  input  logic                 mode_kernel,
  input  logic [3:0]           twiddle_shift,
  output logic [3:0][16:0]     twiddle_real,
  output logic [3:0][16:0]     twiddle_imag,
  output logic [3:0][16:0]     twiddle_imag_negated
);

  logic        config_write;
  logic [1:0]  slot;
  logic [3:0][15:0] staging;
  logic        staging_clk;
  logic [7:0]  group_mask;
  logic [7:0]  issue_group;
  logic        group_high;
  logic        forward_pass;
  logic [3:0][1:0] butterfly_slot;
  logic [3:0][1:0] slot_next;

  logic [7:0]  table_a_address;
  logic        table_a_enable;
  logic        table_a_write;
  logic [63:0] table_a_data;
  logic [63:0] table_a_read;
  logic [7:0]  table_b_address;
  logic        table_b_enable;
  logic        table_b_write;
  logic [63:0] table_b_data;
  logic [63:0] table_b_read;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic        word_clk;
  logic        twiddle_clk;

  assign config_write = config_valid & (config_target == 2'd3);
  assign slot = config_index[1:0];

  // --------------------------------------------------------------------------
  // Table load
  // --------------------------------------------------------------------------

  clock_gate u_staging_gate (
    .clk          (clk),
    .enable       (config_write),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging[slot] <= config_data;
    table_a_data <= {config_data, staging[2], staging[1], config_index[9] ? config_data : staging[0]};
    table_b_data <= {config_data, staging[3], staging[2], staging[1]};
  end

  // --------------------------------------------------------------------------
  // Read group
  // --------------------------------------------------------------------------

  // Stage s of either direction uses e = (i >> k) << k; for k >= 2 all four
  // exponents of a step are equal and the low k-2 bits of g are cleared.
  always_comb begin
    group_mask = 8'hFF;
    if (twiddle_shift > 4'd2) begin
      group_mask = 8'hFF << (twiddle_shift - 4'd2);
    end
  end

  assign issue_group = issue_step[7:0] & group_mask;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (twiddle_shift == 4'd0) begin
        slot_next[j] = 2'(j);
      end else if (twiddle_shift == 4'd1) begin
        slot_next[j] = 2'(j & 2);
      end else begin
        slot_next[j] = 2'd0;
      end
    end
  end

  // The slots and the direction hold for a whole pass; these copies lag by a
  // cycle, which is safe because a pass starts with the pipeline empty.
  always_ff @(posedge clk) begin
    butterfly_slot <= slot_next;
    forward_pass <= mode_forward;
  end

  // --------------------------------------------------------------------------
  // Macro inputs
  // --------------------------------------------------------------------------

  // A load write takes the address ahead of a read. Loads are taken only while the block is drained.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_a_enable <= 1'b0;
      table_a_write <= 1'b0;
      table_b_enable <= 1'b0;
      table_b_write <= 1'b0;
    end else begin
      table_a_write <= config_write & ((slot == 2'd3) | config_index[9]);
      table_b_write <= config_write & (slot == 2'd0) & (config_index[9:2] != 8'd0);
      table_a_enable <= (config_write & ((slot == 2'd3) | config_index[9])) | (issue_valid & ~mode_kernel);
      table_b_enable <= (config_write & (slot == 2'd0) & (config_index[9:2] != 8'd0)) | (issue_valid & ~mode_kernel);
    end
  end

  always_ff @(posedge clk) begin
    if (config_write) begin
      table_a_address <= config_index[9:2];
      table_b_address <= config_index[9:2] - 8'd1;
    end else begin
      table_a_address <= {1'b0, issue_group[6:0]};
      table_b_address <= {1'b0, ~issue_group[6:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  sram_256x64 u_table_a (
    .clk        (clk),
    .enable     (table_a_enable),
    .write      (table_a_write),
    .address    (table_a_address),
    .write_data (table_a_data),
    .read_data  (table_a_read)
  );

  sram_256x64 u_table_b (
    .clk        (clk),
    .enable     (table_b_enable),
    .write      (table_b_write),
    .address    (table_b_address),
    .write_data (table_b_data),
    .read_data  (table_b_read)
  );

  // --------------------------------------------------------------------------
  // Stage 1 words
  // --------------------------------------------------------------------------

  clock_gate u_word_gate (
    .clk          (clk),
    .enable       (stage_valid[1] & ~mode_kernel),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_a <= table_a_read;
    word_b <= table_b_read;
  end

  // --------------------------------------------------------------------------
  // Stage 2 twiddles
  // --------------------------------------------------------------------------

  // g < 128:  C = A[g][j],          S = B[127-g][3-j]
  // g >= 128: C = -B[255-g][3-j],   S = A[g-128][j]
  always_ff @(posedge clk) begin
    group_high <= group_step[7] & group_mask[7];
  end

  clock_gate u_twiddle_gate (
    .clk          (clk),
    .enable       (stage_valid[2] & ~mode_kernel),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (twiddle_clk)
  );

  for (genvar j = 0; j < 4; j++) begin : g_butterfly
    logic [1:0]  mirror_slot;
    logic [15:0] entry_a;
    logic [15:0] entry_b;
    logic [16:0] cosine;
    logic [16:0] sine;
    logic [16:0] sine_negated;

    assign mirror_slot = ~butterfly_slot[j];
    assign entry_a = word_a[16 * butterfly_slot[j] +: 16];
    assign entry_b = word_b[16 * mirror_slot +: 16];
    assign cosine = group_high ? (17'd0 - {1'b0, entry_b}) : {1'b0, entry_a};
    assign sine = group_high ? {1'b0, entry_a} : {1'b0, entry_b};
    assign sine_negated = group_high ? (17'd0 - {1'b0, entry_a}) : (17'd0 - {1'b0, entry_b});

    // The forward twiddle is (C, -S), the inverse (C, +S).
    always_ff @(posedge twiddle_clk) begin
      twiddle_real[j] <= cosine;
      twiddle_imag[j] <= forward_pass ? sine_negated : sine;
      twiddle_imag_negated[j] <= forward_pass ? sine : sine_negated;
    end
  end

endmodule
