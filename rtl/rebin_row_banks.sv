// ============================================================================
// rebin_row_banks.sv : sixteen transposed row-bank macros and their registers
// ============================================================================

module rebin_row_banks (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [15:0]       forward_enable,
  input  logic [5:0]        forward_word,
  input  logic [15:0][1:0]  forward_slot,
  input  logic [3:0]        read_group,
  input  logic [7:0]        read_address,
  input  logic [3:0]        write_group,
  input  logic [7:0]        write_address,
  input  logic [3:0]        merge_group,
  input  logic [15:0][63:0] merge_data,
  output logic [15:0][63:0] capture
);

  for (genvar m = 0; m < 16; m++) begin : g_bank
    logic        bank_enable;
    logic        bank_write;
    logic [7:0]  bank_address;
    logic [63:0] bank_data;
    logic        read_done;
    logic [63:0] read_data;
    logic        data_clk;
    logic        capture_clk;
    logic [63:0] captured;

    // Macro inputs
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable  <= 1'b0;
        bank_write   <= 1'b0;
        bank_address <= '0;
        read_done    <= 1'b0;
      end else begin
        bank_enable <= forward_enable[m] || read_group[m / 4] || write_group[m / 4];
        bank_write  <= write_group[m / 4] && !forward_enable[m];
        if (forward_enable[m]) begin
          bank_address <= {forward_word, forward_slot[m]};
        end else if (write_group[m / 4]) begin
          bank_address <= write_address;
        end else if (read_group[m / 4]) begin
          bank_address <= read_address;
        end
        read_done <= bank_enable && !bank_write;
      end
    end

    clock_gate u_data_gate (
      .clk          (clk),
      .enable       (merge_group[m / 4]),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        bank_data <= '0;
      end else begin
        bank_data <= merge_data[m];
      end
    end

    sram_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_data),
      .read_data  (read_data)
    );

    // Read capture
    clock_gate u_capture_gate (
      .clk          (clk),
      .enable       (read_done),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      if (!rst_n) begin
        captured <= '0;
      end else begin
        captured <= read_data;
      end
    end

    assign capture[m] = captured;
  end

endmodule
