// ============================================================================
// lane_write_crossbar.sv : butterfly outputs to bank write data
// ============================================================================

module lane_write_crossbar (
  input  logic [3:0][53:0] result_first,
  input  logic [3:0][47:0] result_second,
  input  logic [7:0][2:0]  write_select,
  output logic [7:0][47:0] write_data
);

  logic [7:0][47:0] stored;

  // Port 0 keeps the wrapped 24 bits of each 27-bit part.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      stored[2 * j] = {result_first[j][50:27], result_first[j][23:0]};
      stored[2 * j + 1] = result_second[j];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_data[b] = stored[write_select[b]];
    end
  end

endmodule
