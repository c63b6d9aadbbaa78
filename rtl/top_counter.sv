// ============================================================================
// top_counter.sv : counter in four-bit groups with registered carries
// ============================================================================

module top_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  output logic [WIDTH-1:0] count,
  output logic             all_ones
);

  localparam int GROUPS = (WIDTH + 3) / 4;

  logic [GROUPS-1:0] full;

  // Each group keeps a flag of its own all-ones state, updated with it, so
  // that a carry is an AND of registers and no increment ripples across
  // groups.
  for (genvar k = 0; k < GROUPS; k++) begin : g_group
    localparam int LOW  = 4 * k;
    localparam int SIZE = (WIDTH - LOW < 4) ? WIDTH - LOW : 4;

    logic [SIZE-1:0] value;
    logic            value_full;
    logic            step;

    if (k == 0) begin : g_first
      assign step = enable;
    end else begin : g_next
      assign step = enable & (&full[k-1:0]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value      <= '0;
        value_full <= 1'b0;
      end else if (step) begin
        value      <= value + 1'b1;
        value_full <= value == {{(SIZE-1){1'b1}}, 1'b0};
      end
    end

    assign count[LOW +: SIZE] = value;
    assign full[k]            = value_full;
  end

  assign all_ones = &full;

endmodule
