// ============================================================================
// lane_read_crossbar.sv : bank outputs to butterfly inputs with block shift
// ============================================================================

module lane_read_crossbar (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic [1:0]            shift,
  input  logic [1:0][7:0][47:0] bank_data,
  input  logic [7:0][4:0]       read_select,
  input  logic [3:0][47:0]      load_point,
  output logic [7:0][47:0]      butterfly_input
);

  logic [7:0][47:0] routed;
  logic [7:0][47:0] shifted;
  logic [7:0][1:0]  port_shift;

  // Each port takes its own copy of the pass shift. The copy lags by a
  // cycle, which is safe because a pass starts with the pipeline empty.
  always_ff @(posedge clk) begin
    port_shift <= {8{shift}};
  end

  // --------------------------------------------------------------------------
  // Routing
  // --------------------------------------------------------------------------

  // The load pass feeds each butterfly its new point on port 0 and zero on
  // port 1, which turns the forward butterfly into x and cmul(x, w).
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (read_select[k][4]) begin
        routed[k] = (k % 2 == 0) ? load_point[k / 2] : 48'd0;
      end else begin
        routed[k] = bank_data[read_select[k][3]][read_select[k][2:0]];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block shift
  // --------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [23:0] value;
        logic signed [24:0] rounded;

        value = routed[k][24 * part +: 24];
        rounded = 25'(value) + 25'({port_shift[k] == 2'd2, port_shift[k] == 2'd1});
        case (port_shift[k])
          2'd1:    shifted[k][24 * part +: 24] = 24'(rounded >>> 1);
          2'd2:    shifted[k][24 * part +: 24] = 24'(rounded >>> 2);
          default: shifted[k][24 * part +: 24] = value;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2 register
  // --------------------------------------------------------------------------

  for (genvar j = 0; j < 4; j++) begin : g_butterfly
    logic        input_clk;
    logic [95:0] held;

    clock_gate u_gate (
      .clk          (clk),
      .enable       (enable),
      .reset_active (~rst_n),
      .scan_en      (scan_en),
      .gated_clk    (input_clk)
    );

    always_ff @(posedge input_clk) begin
      held <= {shifted[2 * j + 1], shifted[2 * j]};
    end

    assign butterfly_input[2 * j] = held[47:0];
    assign butterfly_input[2 * j + 1] = held[95:48];
  end

endmodule
