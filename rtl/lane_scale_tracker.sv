// ============================================================================
// lane_scale_tracker.sv : block shift and exponent of the pair
// ============================================================================

// A stored part needs 2 if bits 23 and 22 differ, else 1 if bits 22 and 21
// differ. The largest need of a pass is the read shift of the next one, and
// the shifts add up to the exponent E that scales the output.
module lane_scale_tracker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             store_valid,
  input  logic [1:0]       write_port_valid,
  input  logic [3:0][53:0] result_first,
  input  logic [3:0][47:0] result_second,
  input  logic             pass_advance,
  input  logic             pair_done,
  output logic [1:0]       shift,
  output logic [4:0]       output_shift,
  output logic [7:0]       output_round
);

  logic [15:0][23:0] part;
  logic [15:0]       part_valid;
  logic              need_two;
  logic              need_one;
  logic              seen_two;
  logic              seen_one;
  logic [1:0]        pass_need;
  logic [5:0]        exponent;
  logic [5:0]        exponent_next;

  // --------------------------------------------------------------------------
  // Need of the values stored this cycle
  // --------------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      part[4 * j] = result_first[j][23:0];
      part[4 * j + 1] = result_first[j][50:27];
      part[4 * j + 2] = result_second[j][23:0];
      part[4 * j + 3] = result_second[j][47:24];
      part_valid[4 * j] = write_port_valid[0];
      part_valid[4 * j + 1] = write_port_valid[0];
      part_valid[4 * j + 2] = write_port_valid[1];
      part_valid[4 * j + 3] = write_port_valid[1];
    end
  end

  always_comb begin
    need_two = 1'b0;
    need_one = 1'b0;
    for (int k = 0; k < 16; k++) begin
      need_two = need_two | (part_valid[k] & (part[k][23] ^ part[k][22]));
      need_one = need_one | (part_valid[k] & (part[k][22] ^ part[k][21]));
    end
  end

  // --------------------------------------------------------------------------
  // Pass need, shift and exponent
  // --------------------------------------------------------------------------

  assign pass_need = seen_two ? 2'd2 : {1'b0, seen_one};
  assign exponent_next = exponent + {4'd0, pass_need};

  // Left shifts past 23 saturate every nonzero value alike, so the output
  // shift stops at 31.
  always_ff @(posedge clk) begin
    if (!rst_n || pair_done) begin
      seen_two <= 1'b0;
      seen_one <= 1'b0;
      shift <= 2'd0;
      exponent <= 6'd0;
      output_shift <= 5'd0;
      output_round <= 8'd128;
    end else if (pass_advance) begin
      seen_two <= 1'b0;
      seen_one <= 1'b0;
      shift <= pass_need;
      exponent <= exponent_next;
      output_shift <= (exponent_next > 6'd31) ? 5'd31 : exponent_next[4:0];
      output_round <= (exponent_next < 6'd8) ? (8'd128 >> exponent_next[2:0]) : 8'd0;
    end else if (store_valid) begin
      seen_two <= seen_two | need_two;
      seen_one <= seen_one | need_one;
    end
  end

endmodule
