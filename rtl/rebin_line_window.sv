// ============================================================================
// rebin_line_window.sv : eight filtered-line macros and their registers
// ============================================================================

module rebin_line_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       write_enable,
  input  logic [7:0]       write_address,
  input  logic [95:0]      write_data_a,
  input  logic [95:0]      write_data_b,
  input  logic [7:0]       read_enable,
  input  logic [7:0]       read_address,
  output logic [7:0][95:0] capture
);

  for (genvar i = 0; i < 8; i++) begin : g_line
    logic         line_enable;
    logic         line_write;
    logic [7:0]   line_address;
    logic [95:0]  line_data;
    logic         read_done;
    logic [127:0] read_data;
    logic [95:0]  captured;
    logic         data_clk;
    logic         capture_clk;

    // Macro inputs
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_enable  <= 1'b0;
        line_write   <= 1'b0;
        line_address <= '0;
        read_done    <= 1'b0;
      end else begin
        line_enable <= write_enable[i] || read_enable[i];
        line_write  <= write_enable[i];
        if (write_enable[i]) begin
          line_address <= write_address;
        end else if (read_enable[i]) begin
          line_address <= read_address;
        end
        read_done <= line_enable && !line_write;
      end
    end

    // Even macros hold the first line of a pair, odd macros the second
    clock_gate u_data_gate (
      .clk          (clk),
      .enable       (write_enable[i]),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        line_data <= '0;
      end else begin
        line_data <= (i % 2 == 0) ? write_data_a : write_data_b;
      end
    end

    sram_256x128 u_line (
      .clk        (clk),
      .enable     (line_enable),
      .write      (line_write),
      .address    (line_address),
      .write_data ({32'h0000_0000, line_data}),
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
        captured <= read_data[95:0];
      end
    end

    assign capture[i] = captured;
  end

endmodule
