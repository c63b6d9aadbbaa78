// ============================================================================
// top_ingest.sv : ingest port, credits and view boundary control
// ============================================================================

module top_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_active,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         permit,
  input  logic         ingest_credit,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         view_started,
  output logic         permit_echo
);

  localparam logic [3:0] CREDITS     = 4'd8;
  localparam logic [3:0] LAST_CREDIT = 4'd7;

  logic        in_ready_q;
  logic        take;
  logic [3:0]  taken_count;
  logic [3:0]  returned_count;
  logic        credit_return;
  logic [3:0]  outstanding;
  logic [14:0] beat_count;
  logic        first_beat;
  logic        last_beat;
  logic        permit_q;
  logic        ready_after_take;
  logic        ready_without_take;
  logic        count_clk;

  // Port handshake
  assign in_ready = in_ready_q & port_active;
  assign take     = in_valid & in_ready;

  // Readiness for the next cycle, worked out both ways so that in_valid only
  // selects between them. Beats sent less credits returned gives the rebin
  // buffer entries in use.
  assign outstanding        = taken_count - returned_count - {3'b000, credit_return};
  assign first_beat         = beat_count == '0;
  assign ready_after_take   = (outstanding < LAST_CREDIT) & (!last_beat | permit_q);
  assign ready_without_take = (outstanding < CREDITS) & (!first_beat | permit_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q     <= 1'b0;
      returned_count <= '0;
      credit_return  <= 1'b0;
      permit_q       <= 1'b0;
      view_started   <= 1'b0;
      permit_echo    <= 1'b0;
    end else begin
      in_ready_q     <= take ? ready_after_take : ready_without_take;
      returned_count <= returned_count + {3'b000, credit_return};
      credit_return  <= ingest_credit;
      permit_q       <= permit;
      view_started   <= take & first_beat;
      permit_echo    <= permit_q;
    end
  end

  // Beats sent, advanced by take through a clock gate so that the late
  // in_valid does not ripple through the increments
  clock_gate u_count_gate (
    .clk          (clk),
    .enable       (take),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      taken_count <= '0;
    end else begin
      taken_count <= taken_count + 4'd1;
    end
  end

  top_counter #(
    .WIDTH (15)
  ) u_beat_counter (
    .clk      (count_clk),
    .rst_n    (rst_n),
    .enable   (1'b1),
    .count    (beat_count),
    .all_ones (last_beat)
  );

  // Input register
  top_pipeline #(
    .WIDTH  (128),
    .GROUPS (4)
  ) u_input_register (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (take),
    .in_data   (in_data),
    .out_valid (beat_valid),
    .out_data  (beat_data)
  );

endmodule
