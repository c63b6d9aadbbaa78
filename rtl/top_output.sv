// ============================================================================
// top_output.sv : output register and sent-view count
// ============================================================================

module top_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_active,
  input  logic         scan_en,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [191:0] out_data,
  input  logic         nonempty,
  input  logic [191:0] pop_data,
  output logic         pop,
  output logic         view_sent
);

  localparam int GROUPS      = 8;
  localparam int GROUP_WIDTH = 24;

  logic              out_valid_q;
  logic [GROUPS-1:0] sample_valid;
  logic              advance;
  logic              taken;
  logic              valid_clk;
  logic              count_clk;
  logic [14:0]       beat_count;
  logic              count_top_last;

  // out_ready drives only clock-gate enables, in place of a load mux on each
  // of the 193 register inputs, so the late ready meets few pins near the port
  assign advance   = out_ready | !out_valid_q;
  assign pop       = advance & nonempty;
  assign taken     = out_ready & out_valid_q;
  assign out_valid = out_valid_q & port_active;

  // Valid
  clock_gate u_valid_gate (
    .clk          (clk),
    .enable       (advance),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (valid_clk)
  );

  // One copy of the valid bit for each sample gate, so that each enable gate
  // drives a single clock gate
  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      sample_valid <= '0;
    end else begin
      out_valid_q  <= nonempty;
      sample_valid <= {GROUPS{nonempty}};
    end
  end

  // Data, one gate per sample
  for (genvar g = 0; g < GROUPS; g++) begin : g_sample
    logic                   sample_clk;
    logic                   sample_load;
    logic [GROUP_WIDTH-1:0] sample;

    assign sample_load = (out_ready | !sample_valid[g]) & nonempty;

    clock_gate u_gate (
      .clk          (clk),
      .enable       (sample_load),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gated_clk    (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      if (!rst_n) begin
        sample <= '0;
      end else begin
        sample <= pop_data[g*GROUP_WIDTH +: GROUP_WIDTH];
      end
    end

    assign out_data[g*GROUP_WIDTH +: GROUP_WIDTH] = sample;
  end

  // Beats sent in the current view
  clock_gate u_count_gate (
    .clk          (clk),
    .enable       (taken),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (count_clk)
  );

  top_counter #(
    .WIDTH (15)
  ) u_beat_counter (
    .clk      (count_clk),
    .rst_n    (rst_n),
    .enable   (1'b1),
    .count    (beat_count),
    .all_ones ()
  );

  // A view is complete when the count wraps to 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_top_last <= 1'b0;
      view_sent      <= 1'b0;
    end else begin
      count_top_last <= beat_count[14];
      view_sent      <= count_top_last & !beat_count[14];
    end
  end

endmodule
