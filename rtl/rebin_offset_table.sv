// ============================================================================
// rebin_offset_table.sv : channel-offset table macro with load and arbitration
// ============================================================================

module rebin_offset_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic [1:0]   cfg_target,
  input  logic [9:0]   cfg_index,
  input  logic [15:0]  cfg_data,
  input  logic         forward_read,
  input  logic [7:0]   forward_address,
  input  logic         inverse_read,
  input  logic [7:0]   inverse_address,
  output logic         load_write,
  output logic [63:0]  word
);

  logic             offset_entry;
  logic [2:0][15:0] staging;
  logic             table_enable;
  logic             table_write;
  logic [7:0]       table_address;
  logic [63:0]      table_data;
  logic             read_done;
  logic [127:0]     read_data;
  logic             data_clk;
  logic             word_clk;

  // Table load
  assign offset_entry = cfg_valid && (cfg_target == 2'd1);
  assign load_write   = offset_entry && (cfg_index[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging <= '0;
    end else if (offset_entry && !load_write) begin
      staging[cfg_index[1:0]] <= cfg_data;
    end
  end

  clock_gate u_data_gate (
    .clk          (clk),
    .enable       (load_write),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      table_data <= '0;
    end else begin
      table_data <= {cfg_data, staging[2], staging[1], staging[0]};
    end
  end

  // Macro inputs
  // Loads arrive only while no view is in progress, so a load write never
  // meets a read. It still wins, so that no table entry can be lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_enable  <= 1'b0;
      table_write   <= 1'b0;
      table_address <= '0;
      read_done     <= 1'b0;
    end else begin
      table_enable <= load_write || forward_read || inverse_read;
      table_write  <= load_write;
      if (load_write) begin
        table_address <= cfg_index[9:2];
      end else if (forward_read) begin
        table_address <= forward_address;
      end else if (inverse_read) begin
        table_address <= inverse_address;
      end
      read_done <= table_enable && !table_write;
    end
  end

  // Entry c mod 4 of a word sits in the low half of 32-bit slot c mod 4,
  // and the high halves are written as 0.
  sram_256x128 u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data ({16'h0000, table_data[63:48], 16'h0000, table_data[47:32], 16'h0000, table_data[31:16], 16'h0000, table_data[15:0]}),
    .read_data  (read_data)
  );

  // Read capture
  clock_gate u_word_gate (
    .clk          (clk),
    .enable       (read_done),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= {read_data[111:96], read_data[79:64], read_data[47:32], read_data[15:0]};
    end
  end

endmodule
