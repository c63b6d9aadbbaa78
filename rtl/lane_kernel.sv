// ============================================================================
// lane_kernel.sv : ramp kernel memory and mirror-pair kernel bins
// ============================================================================

// Word w holds H[4w+m] in slot m for bins 0 to 1023; bin 1024 is a register.
// Step t of the kernel pass reads word t and serves bins 4t+j (port 0) and
// 2048-4t+j (port 1), whose kernel index 4t-j lies in words t and t-1.
module lane_kernel (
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
  input  logic [8:0]           bin_step,
  input  logic                 mode_kernel,
  output logic [3:0][15:0]     kernel_first,
  output logic [3:0][15:0]     kernel_second
);

  logic             config_write;
  logic [1:0]       slot;
  logic [2:0][15:0] staging;
  logic [15:0]      last_bin;
  logic             staging_clk;
  logic             last_clk;

  logic [7:0]       memory_address;
  logic             memory_enable;
  logic             memory_write;
  logic [63:0]      memory_data;
  logic [63:0]      memory_read;
  logic [63:0]      word_read;
  logic [63:0]      word_current;
  logic [63:0]      word_previous;
  logic             read_clk;
  logic             word_clk;

  assign config_write = config_valid & (config_target == 2'd2);
  assign slot = config_index[1:0];

  // --------------------------------------------------------------------------
  // Kernel load
  // --------------------------------------------------------------------------

  clock_gate u_staging_gate (
    .clk          (clk),
    .enable       (config_write & ~config_index[10]),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (slot != 2'd3) begin
      staging[slot] <= config_data;
    end
    memory_data <= {config_data, staging[2], staging[1], staging[0]};
  end

  clock_gate u_last_gate (
    .clk          (clk),
    .enable       (config_write & config_index[10]),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_bin <= config_data;
  end

  // --------------------------------------------------------------------------
  // Macro inputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_write <= config_write & ~config_index[10] & (slot == 2'd3);
      memory_enable <= (config_write & ~config_index[10] & (slot == 2'd3)) | (issue_valid & mode_kernel);
    end
  end

  always_ff @(posedge clk) begin
    if (config_write) begin
      memory_address <= config_index[9:2];
    end else begin
      memory_address <= issue_step[7:0];
    end
  end

  sram_256x64 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_data),
    .read_data  (memory_read)
  );

  // --------------------------------------------------------------------------
  // Stage 1 and 2 words
  // --------------------------------------------------------------------------

  clock_gate u_read_gate (
    .clk          (clk),
    .enable       (stage_valid[1] & mode_kernel),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    word_read <= memory_read;
  end

  clock_gate u_word_gate (
    .clk          (clk),
    .enable       (stage_valid[2] & mode_kernel),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_current <= word_read;
    word_previous <= word_current;
  end

  // --------------------------------------------------------------------------
  // Bins of stage 3
  // --------------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      kernel_first[j] = word_current[16 * j +: 16];
      if (j == 0) begin
        kernel_second[j] = bin_step[8] ? last_bin : word_current[15:0];
      end else begin
        kernel_second[j] = word_previous[16 * (4 - j) +: 16];
      end
    end
  end

endmodule
