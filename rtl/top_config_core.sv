// ============================================================================
// top_config_core.sv : status, load control and configuration bus
// ============================================================================

module top_config_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [2:0]  request_target,
  input  logic [9:0]  request_index,
  input  logic [31:0] request_wdata,
  input  logic        hold,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        ready,
  input  logic        view_started,
  input  logic        permit_echo,
  input  logic        view_sent,
  input  logic [15:0] pair_cycles,
  output logic        permit,
  output logic        cfg_valid,
  output logic [1:0]  cfg_target,
  output logic [10:0] cfg_index,
  output logic [15:0] cfg_data,
  output logic        run,
  output logic [7:0]  offset_min,
  output logic [7:0]  offset_max
);

  localparam logic [2:0] TARGET_STATUS   = 3'd4;
  localparam logic [2:0] TARGET_VIEWS    = 3'd5;
  localparam logic [2:0] TARGET_PAIRTIME = 3'd6;
  localparam logic [1:0] WINDOW_OFFSET   = 2'd1;
  localparam logic [9:0] LAST_OFFSET     = 10'd511;
  localparam logic [9:0] LAST_KERNEL     = 10'd512;
  localparam logic [9:0] LAST_TWIDDLE    = 10'd256;
  localparam logic [8:0] SPREAD_LIMIT    = 9'd5;

  // Synchronized inputs
  logic        request_sync;
  logic        hold_sync;

  // Stream status
  logic        view_started_q;
  logic        view_sent_q;
  logic        permit_echo_q;
  logic        permit_echo_late;
  logic [3:0]  started_count;
  logic [15:0] views;
  logic [15:0] pair_time;
  logic        drained;

  // Access sequence
  logic        start;
  logic        step_capture;
  logic        step_decode;
  logic        step_apply;
  logic        step_update;
  logic        step_measure;
  logic        step_judge;
  logic        step_respond;
  logic        busy;
  logic        access_write;
  logic [2:0]  access_target;
  logic [9:0]  access_index;
  logic [31:0] access_wdata;

  // Decode
  logic [1:0]        window;
  logic              is_window;
  logic              is_first;
  logic              is_last;
  logic [2:0]        window_select;
  logic [2:0]        index_match;
  logic signed [7:0] row_low;
  logic signed [7:0] row_high;
  logic              first_q;
  logic              last_q;
  logic              window_write;
  logic              in_order_q;
  logic              order_ok;
  logic              accept;
  logic              disorder;
  logic              drop;
  logic              clear_error;
  logic [2:0]        apply_window;
  logic [4:0]        following_low;
  logic              low_wrap;
  logic [9:0]        following_index;
  logic              low_is_less;
  logic signed [7:0] pair_min_q;
  logic signed [7:0] pair_max_q;

  // Memory load state, index 0 offset, 1 kernel, 2 twiddle
  logic [2:0]        valid;
  logic [2:0]        loading;
  logic [9:0]        next_index [3];
  logic              spread_error;
  logic              load_error;
  logic signed [7:0] running_min;
  logic signed [7:0] running_max;
  logic              offset_accept;
  logic              offset_measure;
  logic              offset_judge;
  logic              offset_commit;
  logic [8:0]        spread;
  logic              spread_over;

  // Configuration entries
  logic        emit_low;
  logic        emit_high;

  logic [31:0] status;
  logic [31:0] read_value;

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  sync_cell u_hold_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hold),
    .q     (hold_sync)
  );

  // --------------------------------------------------------------------------
  // Views in progress and drained
  // --------------------------------------------------------------------------

  // The permit echo comes back one stage later than the start pulses, so a
  // view started under the last permit is counted before drained can rise.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_started_q   <= 1'b0;
      view_sent_q      <= 1'b0;
      permit_echo_q    <= 1'b0;
      permit_echo_late <= 1'b0;
      started_count    <= '0;
      pair_time        <= '0;
      drained          <= 1'b0;
      permit           <= 1'b0;
      run              <= 1'b0;
    end else begin
      view_started_q   <= view_started;
      view_sent_q      <= view_sent;
      permit_echo_q    <= permit_echo;
      permit_echo_late <= permit_echo_q;
      started_count    <= view_started_q ? started_count + 4'd1 : started_count;
      pair_time        <= pair_cycles;
      drained          <= hold_sync & !permit_echo_late & (started_count == views[3:0]);
      permit           <= !hold_sync & (&valid);
      run              <= &valid;
    end
  end

  top_counter #(
    .WIDTH (16)
  ) u_view_counter (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (view_sent_q),
    .count    (views),
    .all_ones ()
  );

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------

  // After a reset the request must be seen low before one is served, so that
  // a request from before the reset is never served twice.
  assign start = ready & request_sync & !acknowledge & !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready        <= 1'b0;
      acknowledge  <= 1'b0;
      step_capture <= 1'b0;
      step_decode  <= 1'b0;
      step_apply   <= 1'b0;
      step_update  <= 1'b0;
      step_measure <= 1'b0;
      step_judge   <= 1'b0;
      step_respond <= 1'b0;
      busy         <= 1'b0;
    end else begin
      ready        <= ready | !request_sync;
      step_capture <= start;
      step_decode  <= step_capture;
      step_apply   <= step_decode;
      step_update  <= step_apply;
      step_measure <= step_update;
      step_judge   <= step_measure;
      step_respond <= step_judge;
      busy         <= start | (busy & !step_respond);
      if (step_respond) begin
        acknowledge <= request_sync;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Request fields, taken a cycle after the start while the request holds
  // them stable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write  <= 1'b0;
      access_target <= '0;
      access_index  <= '0;
      access_wdata  <= '0;
    end else if (step_capture) begin
      access_write  <= request_write;
      access_target <= request_target;
      access_index  <= request_index;
      access_wdata  <= request_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Decode and order check
  // --------------------------------------------------------------------------

  assign window         = access_target[1:0];
  assign is_window      = !access_target[2] & (window != 2'd0);
  assign is_first       = access_index == '0;
  assign row_low        = access_wdata[15:8];
  assign row_high       = access_wdata[31:24];

  assign window_select  = {window == 2'd3, window == 2'd2, window == 2'd1} & {3{is_window}};

  always_comb begin
    case (window)
      2'd1:    is_last = access_index == LAST_OFFSET;
      2'd2:    is_last = access_index == LAST_KERNEL;
      default: is_last = access_index == LAST_TWIDDLE;
    endcase
  end

  for (genvar w = 0; w < 3; w++) begin : g_match
    assign index_match[w] = loading[w] & (access_index == next_index[w]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q       <= 1'b0;
      last_q        <= 1'b0;
      window_write  <= 1'b0;
      in_order_q    <= 1'b0;
      apply_window  <= '0;
      following_low <= '0;
      low_wrap      <= 1'b0;
      low_is_less   <= 1'b0;
      pair_min_q    <= '0;
      pair_max_q    <= '0;
    end else begin
      first_q       <= is_first;
      last_q        <= is_last;
      window_write  <= access_write & is_window;
      in_order_q    <= |(index_match & window_select);
      apply_window  <= window_select;
      following_low <= access_index[4:0] + 5'd1;
      low_wrap      <= &access_index[4:0];
      low_is_less   <= row_low < row_high;
      pair_min_q    <= low_is_less ? row_low : row_high;
      pair_max_q    <= low_is_less ? row_high : row_low;
    end
  end

  // Outcome of the access, in the apply step
  assign order_ok        = first_q | in_order_q;
  assign accept          = step_apply & window_write & drained & order_ok;
  assign disorder        = step_apply & window_write & !order_ok;
  assign drop            = step_apply & window_write & !(drained & order_ok);
  assign clear_error     = step_apply & access_write & (access_target == TARGET_STATUS) & access_wdata[5];
  assign following_index = {access_index[9:5] + {4'd0, low_wrap}, following_low};

  // --------------------------------------------------------------------------
  // Load state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid          <= '0;
      loading        <= '0;
      next_index     <= '{default: '0};
      spread_error   <= 1'b0;
      load_error     <= 1'b0;
      running_min    <= '0;
      running_max    <= '0;
      offset_accept  <= 1'b0;
      offset_measure <= 1'b0;
      offset_judge   <= 1'b0;
      offset_commit  <= 1'b0;
      spread         <= '0;
      spread_over    <= 1'b0;
      offset_min     <= '0;
      offset_max     <= '0;
    end else begin
      for (int w = 0; w < 3; w++) begin
        if (apply_window[w] && accept) begin
          next_index[w] <= following_index;
          loading[w]    <= !last_q;
          if (first_q) begin
            valid[w] <= 1'b0;
          end else if (last_q && w != 0) begin
            valid[w] <= 1'b1;
          end
        end else if (apply_window[w] && disorder) begin
          loading[w] <= 1'b0;
        end
      end

      if (drop) begin
        load_error <= 1'b1;
      end else if (clear_error) begin
        load_error <= 1'b0;
      end

      // Offset rows, spread, limit and commit of a complete table, one step
      // each, ending with the response
      offset_accept <= apply_window[0] & accept;
      if (offset_accept) begin
        running_min <= (first_q || pair_min_q < running_min) ? pair_min_q : running_min;
        running_max <= (first_q || pair_max_q > running_max) ? pair_max_q : running_max;
        if (first_q) begin
          spread_error <= 1'b0;
        end
      end

      offset_measure <= offset_accept & last_q;
      if (offset_measure) begin
        spread <= {running_max[7], running_max} - {running_min[7], running_min};
      end

      offset_judge <= offset_measure;
      if (offset_judge) begin
        spread_over <= spread > SPREAD_LIMIT;
      end

      offset_commit <= offset_judge;
      if (offset_commit) begin
        if (spread_over) begin
          spread_error <= 1'b1;
        end else begin
          valid[0]   <= 1'b1;
          offset_min <= running_min;
          offset_max <= running_max;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration entries, low half then high half
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_low   <= 1'b0;
      emit_high  <= 1'b0;
      cfg_valid  <= 1'b0;
      cfg_target <= '0;
      cfg_index  <= '0;
      cfg_data   <= '0;
    end else begin
      if (accept) begin
        emit_low  <= 1'b1;
        emit_high <= !last_q | (window == WINDOW_OFFSET);
      end else if (emit_low) begin
        emit_low <= 1'b0;
      end else if (emit_high) begin
        emit_high <= 1'b0;
      end

      cfg_valid <= emit_low | emit_high;
      if (emit_low) begin
        cfg_target <= window;
        cfg_index  <= {access_index, 1'b0};
        cfg_data   <= access_wdata[15:0];
      end else if (emit_high) begin
        cfg_target <= window;
        cfg_index  <= {access_index, 1'b1};
        cfg_data   <= access_wdata[31:16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  assign status = {26'd0, load_error, spread_error, valid[2], valid[1], valid[0], drained};

  always_comb begin
    if (access_write) begin
      read_value = '0;
    end else if (access_target == TARGET_STATUS) begin
      read_value = status;
    end else if (access_target == TARGET_VIEWS) begin
      read_value = {16'd0, views};
    end else if (access_target == TARGET_PAIRTIME) begin
      read_value = {16'd0, pair_time};
    end else begin
      read_value = '0;
    end
  end

  // Not reset. It changes only when a response is made, so a core reset
  // cannot move it while the register side may be taking it.
  always_ff @(posedge clk) begin
    if (step_respond) begin
      response_data <= read_value;
    end
  end

endmodule
