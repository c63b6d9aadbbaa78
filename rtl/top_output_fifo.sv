// ============================================================================
// top_output_fifo.sv : eight-beat output buffer with credit return
// ============================================================================

module top_output_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [191:0] push_data,
  input  logic         pop,
  output logic         nonempty,
  output logic [191:0] pop_data,
  output logic         output_credit
);

  localparam int DEPTH = 8;

  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic         read_clk;
  logic         read_parity_last;
  logic [191:0] entry [DEPTH];

  assign nonempty = write_pointer != read_pointer;
  assign pop_data = entry[read_pointer[2:0]];

  // Write side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [191:0] data;

    clock_gate u_gate (
      .clk          (clk),
      .enable       (push & (write_pointer[2:0] == i)),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= push_data;
      end
    end

    assign entry[i] = data;
  end

  // Read side, advanced by pop through its clock gate alone
  clock_gate u_read_gate (
    .clk          (clk),
    .enable       (pop),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  // Credit return. A freed entry is seen as a change of the read pointer, so
  // that out_ready stays off every register input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_parity_last <= 1'b0;
      output_credit    <= 1'b0;
    end else begin
      read_parity_last <= read_pointer[0];
      output_credit    <= read_pointer[0] ^ read_parity_last;
    end
  end

endmodule
