// ============================================================================
// rebin_tb.sv : self-checking testbench of the rebin partition
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Lane stand-in
// ============================================================================

// Takes a pair, waits a fixed time and returns 256 times each line sample,
// with registers on its side of every port as a lane has. It samples the
// rebin's outputs on the falling edge and drives its own just after the
// rising edge, so that neither meets a register behind a clock gate on the
// same edge of a zero-delay netlist.
module rebin_lane_stand_in #(
  parameter int  LATENCY       = 1000,
  parameter int  READY_LEAD    = 12,
  parameter real DRIVE_SKEW_NS = 0.02
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pair_valid,
  input  logic [127:0] pair_data,
  output logic         pair_ready,
  output logic         result_valid,
  output logic [191:0] result_data,
  input  logic         result_ready,
  output int           protocol_errors,
  output int           idle_grants,
  output int           pairs_done
);

  typedef enum logic [1:0] {IDLE, LOADING, FILTERING, UNLOADING} state_t;

  state_t       state;
  logic         pair_valid_s;
  logic [127:0] pair_data_s;
  logic         result_ready_s;
  logic         pair_valid_q;
  logic [127:0] pair_data_q;
  logic         result_ready_q;
  logic         pair_ready_q;
  logic         result_valid_q;
  logic [191:0] result_data_q;
  logic [127:0] lines [256];
  int           count;
  int           timer;
  int           unclaimed;

  function automatic logic [191:0] scaled(logic [127:0] beat);
    logic [191:0] result;
    for (int part = 0; part < 8; part++) begin
      result[24 * part +: 24] = {beat[16 * part +: 16], 8'h00};
    end
    return result;
  endfunction

  always @(negedge clk) begin
    pair_valid_s   <= pair_valid;
    pair_data_s    <= pair_data;
    result_ready_s <= result_ready;
  end

  always_ff @(posedge clk) begin
    pair_valid_q   <= pair_valid_s;
    pair_data_q    <= pair_data_s;
    result_ready_q <= result_ready_s;
  end

  initial begin
    pair_ready   = 1'b0;
    result_valid = 1'b0;
    result_data  = '0;
  end

  always @(posedge clk) begin
    #(DRIVE_SKEW_NS);
    pair_ready   = pair_ready_q;
    result_valid = result_valid_q;
    result_data  = result_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      count           <= 0;
      timer           <= 0;
      pair_ready_q    <= 1'b0;
      result_valid_q  <= 1'b0;
      result_data_q   <= '0;
      protocol_errors <= 0;
      idle_grants     <= 0;
      pairs_done      <= 0;
      unclaimed       <= 0;
    end else begin
      result_valid_q <= 1'b0;
      case (state)
        IDLE: begin
          if (pair_valid_q) begin
            lines[0] <= pair_data_q;
            count    <= 1;
            state    <= LOADING;
          end
        end
        LOADING: begin
          if (pair_valid_q) begin
            lines[count] <= pair_data_q;
            count        <= count + 1;
            if (count == 255) begin
              timer <= LATENCY;
              state <= FILTERING;
            end
          end
        end
        FILTERING: begin
          if (pair_valid_q) begin
            protocol_errors <= protocol_errors + 1;
          end
          if (timer > 0) begin
            timer <= timer - 1;
          end else if (result_ready_q) begin
            count <= 0;
            state <= UNLOADING;
          end
        end
        default: begin
          if (pair_valid_q) begin
            protocol_errors <= protocol_errors + 1;
          end
          result_valid_q <= 1'b1;
          result_data_q  <= scaled(lines[count]);
          count          <= count + 1;
          if (count == 255) begin
            pairs_done <= pairs_done + 1;
            state      <= IDLE;
          end
        end
      endcase
      pair_ready_q <= state == IDLE && !pair_valid_q;

      // The rebin raises result_ready when it sends a lane its pair, which
      // reaches the port after the forward interpolator's pipeline. A grant
      // that waits longer at an idle lane is for a pair that was never sent.
      if (state == IDLE && result_ready_q && !pair_valid_q) begin
        unclaimed <= unclaimed + 1;
        if (unclaimed == READY_LEAD) begin
          idle_grants <= idle_grants + 1;
        end
      end else begin
        unclaimed <= 0;
      end
    end
  end

endmodule

// ============================================================================
// Bench
// ============================================================================

module rebin_tb;

  localparam int BEATS           = 32768;
  localparam int BEATS_PER_ROW   = 128;
  localparam int PAIR_BEATS      = 256;
  localparam int OFFSET_WORDS    = 512;
  localparam int OFFSET_ENTRIES  = 1024;
  localparam int KERNEL_ENTRIES  = 1025;
  localparam int TWIDDLE_ENTRIES = 513;
  localparam int CREDITS         = 8;
  localparam int LANE_LATENCY    = 1000;

  // Latencies measured on the RTL, which the interface leaves open. The
  // first beat of a pair reaches the port 12 cycles after result_ready rises
  // for it, and pair_cycles takes a pair's time 4 cycles after the last
  // result beat of the pair is on the port.
  localparam int READY_LEAD       = 12;
  localparam int PAIRTIME_LATENCY = 4;

  // Inputs change this long after a rising edge and outputs are sampled on
  // the falling edge, so that neither meets a register behind a clock gate
  // on the same edge of a zero-delay netlist.
  localparam real DRIVE_SKEW_NS = 0.02;

  localparam logic [1:0] TARGET_NONE    = 2'd0;
  localparam logic [1:0] TARGET_OFFSET  = 2'd1;
  localparam logic [1:0] TARGET_KERNEL  = 2'd2;
  localparam logic [1:0] TARGET_TWIDDLE = 2'd3;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  real clk_period_ns = 0.666667;

  logic clk = 1'b0;

  logic         rst_n         = 1'b0;
  logic         scan_en       = 1'b0;
  logic [3:0]   scan_in       = '0;
  logic [3:0]   scan_out;
  logic         cfg_valid     = 1'b0;
  logic [1:0]   cfg_target    = '0;
  logic [10:0]  cfg_index     = '0;
  logic [15:0]  cfg_data      = '0;
  logic         ingest_valid  = 1'b0;
  logic [127:0] ingest_data   = '0;
  logic         ingest_credit;
  logic         output_valid;
  logic [191:0] output_data;
  logic         output_credit = 1'b0;
  logic         run           = 1'b0;
  logic [7:0]   offset_min    = '0;
  logic [7:0]   offset_max    = '0;
  logic [15:0]  pair_cycles;

  logic         pair_valid   [4];
  logic [127:0] pair_data    [4];
  logic         pair_ready   [4];
  logic         result_valid [4];
  logic [191:0] result_data  [4];
  logic         result_ready [4];
  int           protocol_errors [4];
  int           idle_grants [4];
  int           pairs_done [4];

  rebin dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_valid     (cfg_valid),
    .cfg_target    (cfg_target),
    .cfg_index     (cfg_index),
    .cfg_data      (cfg_data),
    .ingest_valid  (ingest_valid),
    .ingest_data   (ingest_data),
    .ingest_credit (ingest_credit),
    .output_valid  (output_valid),
    .output_data   (output_data),
    .output_credit (output_credit),
    .run           (run),
    .offset_min    (offset_min),
    .offset_max    (offset_max),
    .pair_cycles   (pair_cycles),
    .pair_valid0   (pair_valid[0]),
    .pair_data0    (pair_data[0]),
    .pair_ready0   (pair_ready[0]),
    .result_valid0 (result_valid[0]),
    .result_data0  (result_data[0]),
    .result_ready0 (result_ready[0]),
    .pair_valid1   (pair_valid[1]),
    .pair_data1    (pair_data[1]),
    .pair_ready1   (pair_ready[1]),
    .result_valid1 (result_valid[1]),
    .result_data1  (result_data[1]),
    .result_ready1 (result_ready[1]),
    .pair_valid2   (pair_valid[2]),
    .pair_data2    (pair_data[2]),
    .pair_ready2   (pair_ready[2]),
    .result_valid2 (result_valid[2]),
    .result_data2  (result_data[2]),
    .result_ready2 (result_ready[2]),
    .pair_valid3   (pair_valid[3]),
    .pair_data3    (pair_data[3]),
    .pair_ready3   (pair_ready[3]),
    .result_valid3 (result_valid[3]),
    .result_data3  (result_data[3]),
    .result_ready3 (result_ready[3])
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rebin_lane_stand_in #(
      .LATENCY       (LANE_LATENCY),
      .READY_LEAD    (READY_LEAD),
      .DRIVE_SKEW_NS (DRIVE_SKEW_NS)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .pair_valid      (pair_valid[lane]),
      .pair_data       (pair_data[lane]),
      .pair_ready      (pair_ready[lane]),
      .result_valid    (result_valid[lane]),
      .result_data     (result_data[lane]),
      .result_ready    (result_ready[lane]),
      .protocol_errors (protocol_errors[lane]),
      .idle_grants     (idle_grants[lane]),
      .pairs_done      (pairs_done[lane])
    );
  end

  initial begin
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The constraints time scan_en as a multicycle path, which holds only
  // while it stays 0 in functional mode.
  always @(negedge clk) if (scan_en !== 1'b0) $error("scan_en is not 0 in a functional run");

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [31:0]  offset_words [OFFSET_WORDS];
  logic [127:0] ingest_a [BEATS];
  logic [127:0] ingest_b [BEATS];
  logic [191:0] expect_a [BEATS];
  logic [191:0] expect_b [BEATS];

  // Views sent since the last reset, as 0 for view a and 1 for view b, and
  // whether their output is compared
  int view_order [2] = '{0, 1};
  int views          = 0;
  bit judging        = 1'b0;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Ingest with credits
  // ==========================================================================

  longint cycle = 0;
  bit     released = 1'b0;
  bit     streaming = 1'b0;
  int     ingest_credits = CREDITS;
  int     ingest_view = 0;
  int     ingest_beat = 0;
  longint first_beat_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The rebin registers rst_n at its port, so its logic leaves reset one
  // cycle after rst_n rises. The first beat after a reset is sent then, as
  // the top's registered reset copies send it.
  always @(posedge clk) begin
    released <= rst_n;
  end

  always @(negedge clk) begin
    if (cycle > 600000) begin
      fail($sformatf("watchdog: ingest view %0d beat %0d", ingest_view, ingest_beat));
      finish_run();
    end

    if (rst_n && ingest_credit === 1'b1) begin
      ingest_credits++;
      if (ingest_credits > CREDITS) begin
        fail("more ingest credits returned than beats sent");
        ingest_credits = CREDITS;
      end
    end
  end

  // the beat taken at this edge, then the next one
  always @(posedge clk) begin
    #(DRIVE_SKEW_NS);
    if (ingest_valid) begin
      if (ingest_view == 0 && ingest_beat == 0) begin
        first_beat_cycle = cycle;
      end
      ingest_beat++;
      if (ingest_beat == BEATS) begin
        ingest_beat = 0;
        ingest_view++;
      end
    end

    if (streaming && released && ingest_view < views && ingest_credits > 0) begin
      ingest_valid = 1'b1;
      ingest_data  = view_order[ingest_view] == 0 ? ingest_a[ingest_beat] : ingest_b[ingest_beat];
      ingest_credits--;
    end else begin
      ingest_valid = 1'b0;
    end
  end

  // ==========================================================================
  // Output buffer with throttled drain
  // ==========================================================================

  int output_view = 0;
  int output_beat = 0;
  int buffered = 0;
  int drain_phase = 0;
  bit freed = 1'b0;
  int mismatches = 0;

  always @(negedge clk) begin
    logic [191:0] expected;

    if (rst_n && output_valid === 1'b1) begin
      buffered++;
      if (buffered > CREDITS) begin
        fail("output beat without a credit");
      end
      if (output_view >= views) begin
        fail("output beat after the last view");
      end else begin
        expected = view_order[output_view] == 0 ? expect_a[output_beat] : expect_b[output_beat];
        if (judging && output_data !== expected) begin
          mismatches++;
          if (mismatches <= 12) begin
            fail($sformatf("view %0d row %0d channels %0d-%0d: output_data %h, expected %h",
                           output_view, output_beat / BEATS_PER_ROW, 8 * (output_beat % BEATS_PER_ROW),
                           8 * (output_beat % BEATS_PER_ROW) + 7, output_data, expected));
          end
        end
        output_beat++;
        if (output_beat == BEATS) begin
          output_beat = 0;
          output_view++;
        end
      end
    end
  end

  // A credit returns one cycle after its entry is freed. The buffer is
  // emptied by a reset, so no credit returns across one.
  always @(posedge clk) begin
    bit drain;

    #(DRIVE_SKEW_NS);
    output_credit = freed;
    if ((cycle % 200) == 0) begin
      drain_phase = $urandom_range(3);
    end
    case (drain_phase)
      0:       drain = 1'b1;
      1:       drain = $urandom_range(99) < 40;
      2:       drain = $urandom_range(99) < 75;
      default: drain = (cycle % 200) >= 120;
    endcase
    freed = rst_n && drain && buffered > 0;
    if (freed) begin
      buffered--;
    end
  end

  // ==========================================================================
  // Pair times
  // ==========================================================================

  // A pair's time runs from the cycle in which its first beat is on the
  // pair port to the edge at which the rebin's port register takes its last
  // result beat, one cycle after that beat is on the result port.
  int          pair_beat [4];
  int          result_beat [4];
  longint      pair_start [4];
  longint      first_pair_cycle = 0;
  logic [15:0] longest = '0;
  logic [15:0] finished_time = '0;
  longint      finished_due = -1;

  always @(negedge clk) begin
    longint elapsed;

    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        pair_beat[lane]   = 0;
        result_beat[lane] = 0;
        pair_start[lane]  = 0;
      end
      first_pair_cycle = 0;
      longest = '0;
      finished_due = -1;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (pair_valid[lane] === 1'b1) begin
          if (pair_beat[lane] == 0) begin
            pair_start[lane] = cycle;
          end
          if (first_pair_cycle == 0) begin
            first_pair_cycle = cycle;
          end
          pair_beat[lane] = (pair_beat[lane] + 1) % PAIR_BEATS;
        end
        if (result_valid[lane] === 1'b1) begin
          result_beat[lane] = (result_beat[lane] + 1) % PAIR_BEATS;
          if (result_beat[lane] == 0) begin
            elapsed = cycle + 1 - pair_start[lane];
            finished_time = elapsed > 65535 ? 16'hFFFF : 16'(elapsed);
            finished_due = cycle + PAIRTIME_LATENCY;
          end
        end
      end
      if (cycle == finished_due && finished_time > longest) begin
        longest = finished_time;
      end
      if (pair_cycles !== longest) begin
        fail($sformatf("pair_cycles %0d, expected %0d", pair_cycles, longest));
      end
    end
  end

  // ==========================================================================
  // Outputs in reset
  // ==========================================================================

  // The port registers on rst_n and on the outputs take two edges to clear
  int reset_cycles = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      reset_cycles = 0;
    end else begin
      reset_cycles++;
      if (reset_cycles > 2) begin
        if (output_valid !== 1'b0 || ingest_credit !== 1'b0 || pair_cycles !== 16'd0) begin
          fail("output_valid, ingest_credit or pair_cycles not cleared in reset");
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (pair_valid[lane] !== 1'b0 || result_ready[lane] !== 1'b0) begin
            fail($sformatf("pair_valid%0d or result_ready%0d not cleared in reset", lane, lane));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // Every drive happens just after a rising edge.
  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_SKEW_NS);
  endtask

  task automatic send_entry(logic [1:0] target, int index, logic [15:0] data);
    cfg_valid  = 1'b1;
    cfg_target = target;
    cfg_index  = 11'(index);
    cfg_data   = data;
    next_cycle();
    cfg_valid = 1'b0;
    repeat ($urandom_range(1)) next_cycle();
  endtask

  function automatic logic [15:0] offset_entry(int index);
    return index % 2 == 0 ? offset_words[index / 2][15:0] : offset_words[index / 2][31:16];
  endfunction

  // The offset table in order, interleaved with kernel and twiddle loads
  // that the rebin must ignore. Entries of target 0 name no memory. Each
  // repeats the index of an offset entry with its data inverted, so that one
  // taken as an offset entry would change the table.
  task automatic load_tables();
    int offset_index  = 0;
    int kernel_index  = 0;
    int twiddle_index = 0;
    int smallest      = 127;
    int largest       = -128;
    int row;

    while (offset_index < OFFSET_ENTRIES || kernel_index < KERNEL_ENTRIES || twiddle_index < TWIDDLE_ENTRIES) begin
      case ($urandom_range(2))
        0: begin
          if (offset_index < OFFSET_ENTRIES) begin
            send_entry(TARGET_OFFSET, offset_index, offset_entry(offset_index));
            if ($urandom_range(3) == 0) begin
              send_entry(TARGET_NONE, offset_index, ~offset_entry(offset_index));
            end
            row = int'($signed(offset_entry(offset_index)[15:8]));
            smallest = row < smallest ? row : smallest;
            largest = row > largest ? row : largest;
            offset_index++;
          end
        end
        1: begin
          if (kernel_index < KERNEL_ENTRIES) begin
            send_entry(TARGET_KERNEL, kernel_index, 16'($urandom));
            kernel_index++;
          end
        end
        default: begin
          if (twiddle_index < TWIDDLE_ENTRIES) begin
            send_entry(TARGET_TWIDDLE, twiddle_index, 16'($urandom));
            twiddle_index++;
          end
        end
      endcase
    end
    offset_min = 8'(smallest);
    offset_max = 8'(largest);
    repeat (4) next_cycle();
  endtask

  // ==========================================================================
  // Lane checks
  // ==========================================================================

  task automatic check_lanes(int pairs);
    for (int lane = 0; lane < 4; lane++) begin
      if (protocol_errors[lane] != 0) begin
        fail($sformatf("lane %0d got pair beats while it was not idle or loading", lane));
      end
      if (idle_grants[lane] != 0) begin
        fail($sformatf("lane %0d held result_ready %0d times with no pair sent to it", lane, idle_grants[lane]));
      end
      if (pairs >= 0 && pairs_done[lane] != pairs) begin
        fail($sformatf("lane %0d filtered %0d pairs, expected %0d", lane, pairs_done[lane], pairs));
      end
    end
  endtask

  task automatic check_credits();
    if (buffered != 0 || ingest_credits != CREDITS) begin
      fail($sformatf("credits not all returned: %0d buffered, %0d ingest credits", buffered, ingest_credits));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Two views at the two-sign spread-5 table
  task automatic run_views();
    $readmemh("tests/cases/tables/offset_spread5.hex", offset_words);
    $readmemh("tests/cases/rebin/output_a.hex", expect_a);
    $readmemh("tests/cases/rebin/output_b.hex", expect_b);
    load_tables();
    run = 1'b1;
    repeat (4) next_cycle();

    views = 2;
    judging = 1'b1;
    streaming = 1'b1;
    wait (output_view == views);
    repeat (200) next_cycle();
    check_lanes(64);
    check_credits();
  endtask

  // View a at the low table, a reset while a lane unloads and rows leave,
  // then view b from the first cycle after the reset. The offset table
  // survives the reset, so run is raised again at once. The first pair of a
  // view needs row 0 alone, and must leave as soon after the first beat as
  // it did before the reset.
  task automatic run_resets();
    longint first_delay;

    $readmemh("tests/cases/rebin/offset_low.hex", offset_words);
    $readmemh("tests/cases/rebin/output_low_b.hex", expect_b);
    load_tables();
    run = 1'b1;
    views = 1;
    view_order[0] = 0;
    streaming = 1'b1;
    wait (output_beat > 0);
    wait (result_beat[0] == PAIR_BEATS / 2 || result_beat[1] == PAIR_BEATS / 2 ||
          result_beat[2] == PAIR_BEATS / 2 || result_beat[3] == PAIR_BEATS / 2);
    next_cycle();
    first_delay = first_pair_cycle - first_beat_cycle;
    check_lanes(-1);

    rst_n = 1'b0;
    run = 1'b0;
    streaming = 1'b0;
    repeat (4) next_cycle();
    ingest_view = 0;
    ingest_beat = 0;
    ingest_credits = CREDITS;
    output_view = 0;
    output_beat = 0;
    buffered = 0;
    view_order[0] = 1;
    judging = 1'b1;
    streaming = 1'b1;
    repeat (16) next_cycle();
    rst_n = 1'b1;
    next_cycle();

    // first cycle out of reset
    run = 1'b1;
    send_entry(TARGET_KERNEL, 0, 16'h7FFF);
    wait (output_view == views);
    repeat (200) next_cycle();
    if (first_pair_cycle - first_beat_cycle != first_delay) begin
      fail($sformatf("first pair %0d cycles after the first beat, %0d before the reset",
                     first_pair_cycle - first_beat_cycle, first_delay));
    end
    check_lanes(32);
    check_credits();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string test;
    real   period;

    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period_ns = period;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "views";
    end
    $readmemh("tests/cases/view_a/ingest.hex", ingest_a);
    $readmemh("tests/cases/view_b/ingest.hex", ingest_b);

    repeat (20) next_cycle();
    rst_n = 1'b1;
    repeat (4) next_cycle();

    case (test)
      "views":  run_views();
      "resets": run_resets();
      default:  fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
