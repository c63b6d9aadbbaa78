// ============================================================================
// top_pipeline.sv : valid and data pipeline stage, clock-gated
// ============================================================================

module top_pipeline #(
  parameter int WIDTH  = 128,
  parameter int GROUPS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int GROUP_WIDTH = WIDTH / GROUPS;

  // Valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Data groups, clocked only when a beat moves
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                   group_clk;
    logic [GROUP_WIDTH-1:0] group_data;

    clock_gate u_gate (
      .clk          (clk),
      .enable       (in_valid),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        group_data <= '0;
      end else begin
        group_data <= in_data[g*GROUP_WIDTH +: GROUP_WIDTH];
      end
    end

    assign out_data[g*GROUP_WIDTH +: GROUP_WIDTH] = group_data;
  end

endmodule
