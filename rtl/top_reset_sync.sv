// ============================================================================
// top_reset_sync.sv : reset synchronizer with registered regional copies
// ============================================================================

module top_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_in_n,
  output logic              synced_n,
  output logic [COPIES-1:0] reset_n
);

  // The raw reset is the data input of the chain, so the chain takes no reset
  sync_cell u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reset_in_n),
    .q     (synced_n)
  );

  // Registered copies, each placed beside the logic that it resets or the
  // port that it gates
  always_ff @(posedge clk) begin
    reset_n <= {COPIES{synced_n}};
  end

endmodule
