// ============================================================================
// rebin_ingest_buffer.sv : eight-entry ingest beat buffer with credit return
// ============================================================================

module rebin_ingest_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_issue,
  input  logic         beat_free,
  output logic         beat_pending,
  output logic [127:0] head_data,
  output logic         ingest_credit
);

  logic [2:0]   write_pointer;
  logic [2:0]   free_pointer;
  logic [3:0]   unissued;
  logic [127:0] entry [8];

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      free_pointer  <= '0;
      unissued      <= '0;
      ingest_credit <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (beat_free) begin
        free_pointer <= free_pointer + 3'd1;
      end
      unissued <= unissued + {3'd0, beat_valid} - {3'd0, beat_issue};
      ingest_credit <= beat_free;
    end
  end

  assign beat_pending = (unissued != 4'd0);

  // The oldest entry is read at merge time, so an entry stays until its
  // beat has been merged into the row-bank words.
  assign head_data = entry[free_pointer];

  // Entries
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] stored;

    clock_gate u_gate (
      .clk          (clk),
      .enable       (beat_valid && write_pointer == 3'(i)),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= beat_data;
      end
    end

    assign entry[i] = stored;
  end

endmodule
