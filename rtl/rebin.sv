// ============================================================================
// rebin.sv : rebin partition with row banks, interpolators and line window
// ============================================================================

module rebin (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         cfg_valid,
  input  logic [1:0]   cfg_target,
  input  logic [10:0]  cfg_index,
  input  logic [15:0]  cfg_data,
  input  logic         ingest_valid,
  input  logic [127:0] ingest_data,
  output logic         ingest_credit,
  output logic         output_valid,
  output logic [191:0] output_data,
  input  logic         output_credit,
  input  logic         run,
  input  logic [7:0]   offset_min,
  input  logic [7:0]   offset_max,
  output logic [15:0]  pair_cycles,
  output logic         pair_valid0,
  output logic [127:0] pair_data0,
  input  logic         pair_ready0,
  input  logic         result_valid0,
  input  logic [191:0] result_data0,
  output logic         result_ready0,
  output logic         pair_valid1,
  output logic [127:0] pair_data1,
  input  logic         pair_ready1,
  input  logic         result_valid1,
  input  logic [191:0] result_data1,
  output logic         result_ready1,
  output logic         pair_valid2,
  output logic [127:0] pair_data2,
  input  logic         pair_ready2,
  input  logic         result_valid2,
  input  logic [191:0] result_data2,
  output logic         result_ready2,
  output logic         pair_valid3,
  output logic [127:0] pair_data3,
  input  logic         pair_ready3,
  input  logic         result_valid3,
  input  logic [191:0] result_data3,
  output logic         result_ready3
);

  // Scan chains are stitched by the flow
  assign scan_out = 4'b0000;

  // ==========================================================================
  // Reset and input registers
  // ==========================================================================

  // The reset enters through a port register like every other input
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic         cfg_valid_q;
  logic [1:0]   cfg_target_q;
  logic [9:0]   cfg_index_q;
  logic [15:0]  cfg_data_q;
  logic         ingest_valid_q;
  logic [127:0] ingest_data_q;
  logic         output_credit_q;
  logic         run_q;
  logic [7:0]   offset_min_q;
  logic [7:0]   offset_max_q;
  logic [3:0]   pair_ready_q;
  logic [3:0]   result_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid_q     <= 1'b0;
      cfg_target_q    <= '0;
      cfg_index_q     <= '0;
      cfg_data_q      <= '0;
      ingest_valid_q  <= 1'b0;
      ingest_data_q   <= '0;
      output_credit_q <= 1'b0;
      run_q           <= 1'b0;
      offset_min_q    <= '0;
      offset_max_q    <= '0;
      pair_ready_q    <= '0;
      result_valid_q  <= '0;
    end else begin
      cfg_valid_q     <= cfg_valid;
      cfg_target_q    <= cfg_target;
      cfg_index_q     <= cfg_index[9:0];
      cfg_data_q      <= cfg_data;
      ingest_valid_q  <= ingest_valid;
      ingest_data_q   <= ingest_data;
      output_credit_q <= output_credit;
      run_q           <= run;
      offset_min_q    <= offset_min;
      offset_max_q    <= offset_max;
      pair_ready_q    <= {pair_ready3, pair_ready2, pair_ready1, pair_ready0};
      result_valid_q  <= {result_valid3, result_valid2, result_valid1, result_valid0};
    end
  end

  // Result data registers load only while their lane may unload. Like every
  // port register they run on the plain clock with a hold enable, so that
  // they sit at the mean clock arrival and never race a gated clock.
  logic [3:0][191:0] result_data_in;
  logic [3:0][191:0] result_data_q;
  logic [3:0]        result_expect;

  assign result_data_in = {result_data3, result_data2, result_data1, result_data0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_data_q <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (result_expect[i]) begin
          result_data_q[i] <= result_data_in[i];
        end
      end
    end
  end

  // ==========================================================================
  // Ingest and row banks
  // ==========================================================================

  logic              beat_pending;
  logic [127:0]      head_data;
  logic              beat_issue;
  logic              beat_free;
  logic [3:0]        read_group;
  logic [7:0]        read_address;
  logic [3:0]        write_group;
  logic [7:0]        write_address;
  logic [3:0]        merge_group;
  logic [15:0][63:0] merge_data;
  logic [9:0]        rows_written;
  logic [9:0]        row_low;
  logic [15:0][63:0] bank_capture;
  logic [15:0]       forward_enable;
  logic [5:0]        forward_word;
  logic [15:0][1:0]  forward_slot;

  rebin_ingest_buffer u_ingest_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .beat_valid    (ingest_valid_q),
    .beat_data     (ingest_data_q),
    .beat_issue    (beat_issue),
    .beat_free     (beat_free),
    .beat_pending  (beat_pending),
    .head_data     (head_data),
    .ingest_credit (ingest_credit)
  );

  rebin_row_writer u_row_writer (
    .clk            (clk),
    .rst_n          (reset_n),
    .beat_pending   (beat_pending),
    .head_data      (head_data),
    .forward_enable (forward_enable),
    .capture        (bank_capture),
    .row_low        (row_low),
    .beat_issue     (beat_issue),
    .beat_free      (beat_free),
    .read_group     (read_group),
    .read_address   (read_address),
    .write_group    (write_group),
    .write_address  (write_address),
    .merge_group    (merge_group),
    .merge_data     (merge_data),
    .rows_written   (rows_written)
  );

  rebin_row_banks u_row_banks (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .forward_enable  (forward_enable),
    .forward_word    (forward_word),
    .forward_slot    (forward_slot),
    .read_group      (read_group),
    .read_address    (read_address),
    .write_group     (write_group),
    .write_address   (write_address),
    .merge_group     (merge_group),
    .merge_data      (merge_data),
    .capture         (bank_capture)
  );

  // ==========================================================================
  // Offset table
  // ==========================================================================

  logic         forward_offset_read;
  logic [7:0]   forward_offset_address;
  logic         inverse_offset_read;
  logic [7:0]   inverse_offset_address;
  logic         load_write;
  logic [63:0]  offset_word;

  rebin_offset_table u_offset_table (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid_q),
    .cfg_target      (cfg_target_q),
    .cfg_index       (cfg_index_q),
    .cfg_data        (cfg_data_q),
    .forward_read    (forward_offset_read),
    .forward_address (forward_offset_address),
    .inverse_read    (inverse_offset_read),
    .inverse_address (inverse_offset_address),
    .load_write      (load_write),
    .word            (offset_word)
  );

  // ==========================================================================
  // Dispatch and forward interpolation
  // ==========================================================================

  logic         start;
  logic [6:0]   start_pair;
  logic [8:0]   dispatched;
  logic         forward_idle;
  logic         pass_done;
  logic [3:0]   lane_done;
  logic         beat_valid;
  logic [1:0]   beat_lane;
  logic [127:0] beat_data;

  rebin_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (reset_n),
    .run          (run_q),
    .offset_min   (offset_min_q),
    .offset_max   (offset_max_q),
    .pair_ready   (pair_ready_q),
    .rows_written (rows_written),
    .forward_idle (forward_idle),
    .pass_done    (pass_done),
    .lane_done    (lane_done),
    .start        (start),
    .start_pair   (start_pair),
    .dispatched   (dispatched),
    .row_low      (row_low)
  );

  rebin_forward_interp u_forward_interp (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .start          (start),
    .start_pair     (start_pair),
    .offset_word    (offset_word),
    .capture        (bank_capture),
    .idle           (forward_idle),
    .offset_read    (forward_offset_read),
    .offset_address (forward_offset_address),
    .bank_enable    (forward_enable),
    .bank_word      (forward_word),
    .bank_slot      (forward_slot),
    .pass_done      (pass_done),
    .beat_valid     (beat_valid),
    .beat_lane      (beat_lane),
    .beat_data      (beat_data)
  );

  // Pair output registers
  logic [3:0]        pair_valid_q;
  logic [3:0][127:0] pair_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_valid_q <= '0;
      pair_data_q  <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        pair_valid_q[i] <= beat_valid && beat_lane == 2'(i);
        if (beat_valid && beat_lane == 2'(i)) begin
          pair_data_q[i] <= beat_data;
        end
      end
    end
  end

  rebin_pair_timer u_pair_timer (
    .clk         (clk),
    .rst_n       (reset_n),
    .pair_valid  (pair_valid_q),
    .lane_done   (lane_done),
    .pair_cycles (pair_cycles)
  );

  assign pair_valid0 = pair_valid_q[0];
  assign pair_valid1 = pair_valid_q[1];
  assign pair_valid2 = pair_valid_q[2];
  assign pair_valid3 = pair_valid_q[3];
  assign pair_data0  = pair_data_q[0];
  assign pair_data1  = pair_data_q[1];
  assign pair_data2  = pair_data_q[2];
  assign pair_data3  = pair_data_q[3];

  // ==========================================================================
  // Filtered-line window
  // ==========================================================================

  logic [3:0]       result_ready;
  logic [9:0]       lines_done;
  logic [9:0]       line_low;
  logic [7:0]       line_write_enable;
  logic [7:0]       line_write_address;
  logic [95:0]      line_write_data_a;
  logic [95:0]      line_write_data_b;
  logic [7:0]       line_read_enable;
  logic [7:0]       line_read_address;
  logic [7:0][95:0] line_capture;

  rebin_line_writer u_line_writer (
    .clk           (clk),
    .rst_n         (reset_n),
    .dispatched    (dispatched),
    .line_low      (line_low),
    .result_valid  (result_valid_q),
    .result_data   (result_data_q),
    .result_ready  (result_ready),
    .result_expect (result_expect),
    .lane_done     (lane_done),
    .lines_done    (lines_done),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data_a  (line_write_data_a),
    .write_data_b  (line_write_data_b)
  );

  assign result_ready0 = result_ready[0];
  assign result_ready1 = result_ready[1];
  assign result_ready2 = result_ready[2];
  assign result_ready3 = result_ready[3];

  rebin_line_window u_line_window (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .write_enable  (line_write_enable),
    .write_address (line_write_address),
    .write_data_a  (line_write_data_a),
    .write_data_b  (line_write_data_b),
    .read_enable   (line_read_enable),
    .read_address  (line_read_address),
    .capture       (line_capture)
  );

  // ==========================================================================
  // Inverse interpolation
  // ==========================================================================

  rebin_inverse_interp u_inverse_interp (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .offset_min        (offset_min_q),
    .offset_max        (offset_max_q),
    .lines_done        (lines_done),
    .offset_busy       (forward_offset_read || load_write),
    .offset_word       (offset_word),
    .line_capture      (line_capture),
    .output_credit     (output_credit_q),
    .offset_read       (inverse_offset_read),
    .offset_address    (inverse_offset_address),
    .line_read_enable  (line_read_enable),
    .line_read_address (line_read_address),
    .line_low          (line_low),
    .output_valid      (output_valid),
    .output_data       (output_data)
  );

endmodule
