// ============================================================================
// lane_banks.sv : two sets of eight working banks with port registers
// ============================================================================

module lane_banks (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 read_set,
  input  logic                 write_set,
  input  logic                 capture_valid,
  input  logic                 store_valid,
  input  logic [7:0][7:0]      read_address,
  input  logic [7:0]           read_enable,
  input  logic [7:0][7:0]      write_address,
  input  logic [7:0]           write_enable,
  input  logic [7:0][47:0]     write_data,
  output logic [1:0][7:0][47:0] read_data
);

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar b = 0; b < 8; b++) begin : g_bank
      logic        writing;
      logic [7:0]  address;
      logic        enable;
      logic        write;
      logic [47:0] data;
      logic [63:0] macro_data;
      logic [47:0] captured;
      logic        data_clk;
      logic        capture_clk;

      assign writing = (write_set == 1'(s));

      // Macro inputs
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          enable <= 1'b0;
          write <= 1'b0;
        end else begin
          enable <= writing ? write_enable[b] : read_enable[b];
          write <= writing & write_enable[b];
        end
      end

      always_ff @(posedge clk) begin
        address <= writing ? write_address[b] : read_address[b];
      end

      clock_gate u_data_gate (
        .clk          (clk),
        .enable       (store_valid & writing),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (data_clk)
      );

      always_ff @(posedge data_clk) begin
        data <= write_data[b];
      end

      // Macro
      sram_256x64 u_bank (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data ({16'd0, data}),
        .read_data  (macro_data)
      );

      // Read register at the macro output
      clock_gate u_capture_gate (
        .clk          (clk),
        .enable       (capture_valid & (read_set == 1'(s))),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gated_clk    (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        captured <= macro_data[47:0];
      end

      assign read_data[s][b] = captured;
    end
  end

endmodule
