// ============================================================================
// rebin_pair_timer.sv : longest pair time over the four lanes
// ============================================================================

module rebin_pair_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  pair_valid,
  input  logic [3:0]  lane_done,
  output logic [15:0] pair_cycles
);

  // Lane timers
  // A timer counts the cycles since the first pair beat left on the lane's
  // port. The last result beat is seen one cycle late, from a register, so
  // the count starts at 0 and then holds the pair time.
  logic [3:0]       done;
  logic [3:0]       active;
  logic [3:0][15:0] elapsed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done    <= '0;
      active  <= '0;
      elapsed <= '0;
    end else begin
      done <= lane_done;
      for (int i = 0; i < 4; i++) begin
        if (done[i]) begin
          active[i] <= 1'b0;
        end else if (pair_valid[i] && !active[i]) begin
          active[i]  <= 1'b1;
          elapsed[i] <= 16'd0;
        end else if (active[i] && elapsed[i] != 16'hFFFF) begin
          elapsed[i] <= elapsed[i] + 16'd1;
        end
      end
    end
  end

  // Longest pair
  // Results are taken one pair at a time, so at most one lane finishes in a
  // cycle.
  logic        finished;
  logic [15:0] finish_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished    <= 1'b0;
      finish_time <= '0;
      pair_cycles <= '0;
    end else begin
      finished <= |done;
      for (int i = 0; i < 4; i++) begin
        if (done[i]) begin
          finish_time <= elapsed[i];
        end
      end
      if (finished && finish_time > pair_cycles) begin
        pair_cycles <= finish_time;
      end
    end
  end

endmodule
