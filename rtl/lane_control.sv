// ============================================================================
// lane_control.sv : pass sequencer and step pipeline of the lane
// ============================================================================

module lane_control (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            pair_valid,
  input  logic            result_ready,
  output logic            pair_ready,
  output logic            issue_valid,
  output logic [8:0]      issue_step,
  output logic [7:0]      stage_valid,
  output logic [7:0][8:0] stage_step,
  output logic            mode_load,
  output logic            mode_forward,
  output logic            mode_kernel,
  output logic            mode_inverse,
  output logic            mode_unload,
  output logic            read_set,
  output logic            write_set,
  output logic [3:0]      twiddle_shift,
  output logic            pass_advance,
  output logic            pair_done
);

  // --------------------------------------------------------------------------
  // States and passes
  // --------------------------------------------------------------------------

  localparam logic [2:0] IDLE        = 3'd0;
  localparam logic [2:0] LOAD        = 3'd1;
  localparam logic [2:0] ISSUE       = 3'd2;
  localparam logic [2:0] DRAIN       = 3'd3;
  localparam logic [2:0] WAIT_RESULT = 3'd4;

  localparam logic [4:0] LAST_FORWARD_PASS = 5'd10;
  localparam logic [4:0] KERNEL_PASS       = 5'd11;
  localparam logic [4:0] UNLOAD_PASS       = 5'd22;

  logic [2:0] state;
  logic [2:0] state_next;
  logic [4:0] pass;
  logic [4:0] pass_next;
  logic [8:0] count;
  logic [8:0] count_next;
  logic [8:0] last_step;
  logic       pipe_empty;
  logic       step_clk;

  assign pipe_empty = ~|stage_valid;
  assign last_step = mode_kernel ? 9'd256 : 9'd255;
  assign issue_step = count;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // A pass issues one step a cycle, and the next pass starts only when the
  // pipeline is empty, because its shift depends on every value written.
  always_comb begin
    state_next = state;
    pass_next = pass;
    count_next = count;
    issue_valid = 1'b0;
    pass_advance = 1'b0;
    pair_done = 1'b0;

    case (state)
      IDLE: begin
        if (pair_valid) begin
          issue_valid = 1'b1;
          count_next = 9'd1;
          state_next = LOAD;
        end
      end

      LOAD: begin
        if (pair_valid) begin
          issue_valid = 1'b1;
          count_next = count + 9'd1;
          if (count == last_step) begin
            state_next = DRAIN;
          end
        end
      end

      ISSUE: begin
        issue_valid = 1'b1;
        count_next = count + 9'd1;
        if (count == last_step) begin
          state_next = DRAIN;
        end
      end

      DRAIN: begin
        if (pipe_empty) begin
          count_next = 9'd0;
          if (pass == UNLOAD_PASS) begin
            pair_done = 1'b1;
            pass_next = 5'd0;
            state_next = IDLE;
          end else begin
            pass_advance = 1'b1;
            pass_next = pass + 5'd1;
            if (pass == UNLOAD_PASS - 5'd1) begin
              state_next = WAIT_RESULT;
            end else begin
              state_next = ISSUE;
            end
          end
        end
      end

      WAIT_RESULT: begin
        if (result_ready) begin
          state_next = ISSUE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= 5'd0;
      count <= 9'd0;
      pair_ready <= 1'b0;
      stage_valid <= 8'd0;
    end else begin
      state <= state_next;
      pass <= pass_next;
      count <= count_next;
      pair_ready <= (state_next == IDLE);
      stage_valid <= {stage_valid[6:0], issue_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Pass decode
  // --------------------------------------------------------------------------

  // Decoded from the next pass, so that the flags change with the pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_load <= 1'b1;
      mode_forward <= 1'b1;
      mode_kernel <= 1'b0;
      mode_inverse <= 1'b0;
      mode_unload <= 1'b0;
      read_set <= 1'b1;
      write_set <= 1'b0;
      twiddle_shift <= 4'd0;
    end else begin
      mode_load <= (pass_next == 5'd0);
      mode_forward <= (pass_next <= LAST_FORWARD_PASS);
      mode_kernel <= (pass_next == KERNEL_PASS);
      mode_inverse <= (pass_next > KERNEL_PASS);
      mode_unload <= (pass_next == UNLOAD_PASS);
      read_set <= ~pass_next[0];
      write_set <= pass_next[0];
      if (pass_next <= LAST_FORWARD_PASS) begin
        twiddle_shift <= pass_next[3:0];
      end else if (pass_next > KERNEL_PASS) begin
        twiddle_shift <= 4'(UNLOAD_PASS - pass_next);
      end else begin
        twiddle_shift <= 4'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Step pipeline
  // --------------------------------------------------------------------------

  clock_gate u_step_gate (
    .clk          (clk),
    .enable       (issue_valid | ~pipe_empty),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    stage_step <= {stage_step[6:0], issue_step};
  end

endmodule
