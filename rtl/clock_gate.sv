// ============================================================================
// clock_gate.sv : integrated clock gate with test and reset override
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate also opens while the level is in reset, so that every register
  // behind it sees the synchronous reset.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset_active),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
