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
      pairs_done      <= 0;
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
    end
  end

endmodule

// ============================================================================
// Bench
// ============================================================================

module rebin_tb;

  localparam int BEATS         = 32768;
  localparam int BEATS_PER_ROW = 128;
  localparam int VIEWS         = 2;
  localparam int OFFSET_WORDS  = 512;
  localparam int CREDITS       = 8;
  localparam int LANE_LATENCY  = 1000;

  // Inputs change this long after a rising edge and outputs are sampled on
  // the falling edge, so that neither meets a register behind a clock gate
  // on the same edge of a zero-delay netlist.
  localparam real DRIVE_SKEW_NS = 0.02;

  localparam logic [1:0] TARGET_OFFSET = 2'd1;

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
  bit     streaming = 1'b0;
  int     ingest_credits = CREDITS;
  int     ingest_view = 0;
  int     ingest_beat = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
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

  // the beat sent at this edge, then the next one
  always @(posedge clk) begin
    #(DRIVE_SKEW_NS);
    if (ingest_valid) begin
      ingest_beat++;
      if (ingest_beat == BEATS) begin
        ingest_beat = 0;
        ingest_view++;
      end
    end

    if (streaming && ingest_view < VIEWS && ingest_credits > 0) begin
      ingest_valid = 1'b1;
      ingest_data  = ingest_view == 0 ? ingest_a[ingest_beat] : ingest_b[ingest_beat];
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
      if (output_view >= VIEWS) begin
        fail("output beat after the last view");
      end else begin
        expected = output_view == 0 ? expect_a[output_beat] : expect_b[output_beat];
        if (output_data !== expected) begin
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

  // A credit returns one cycle after its entry is freed.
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
    freed = drain && buffered > 0;
    if (freed) begin
      buffered--;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  // Every drive happens just after a rising edge.
  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_SKEW_NS);
  endtask

  initial begin
    real period;
    int  smallest;
    int  largest;
    int  row;

    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period_ns = period;
    end
    $readmemh("tests/cases/tables/offset_spread5.hex", offset_words);
    $readmemh("tests/cases/view_a/ingest.hex", ingest_a);
    $readmemh("tests/cases/view_b/ingest.hex", ingest_b);
    $readmemh("tests/cases/rebin/output_a.hex", expect_a);
    $readmemh("tests/cases/rebin/output_b.hex", expect_b);

    repeat (20) next_cycle();
    rst_n = 1'b1;
    repeat (4) next_cycle();

    // offset table, entry by entry
    smallest = 127;
    largest = -128;
    for (int index = 0; index < 2 * OFFSET_WORDS; index++) begin
      cfg_valid  = 1'b1;
      cfg_target = TARGET_OFFSET;
      cfg_index  = 11'(index);
      cfg_data   = index % 2 == 0 ? offset_words[index / 2][15:0] : offset_words[index / 2][31:16];
      row = int'($signed(cfg_data[15:8]));
      smallest = row < smallest ? row : smallest;
      largest = row > largest ? row : largest;
      next_cycle();
      cfg_valid = 1'b0;
      repeat ($urandom_range(1)) next_cycle();
    end
    offset_min = 8'(smallest);
    offset_max = 8'(largest);
    repeat (4) next_cycle();
    run = 1'b1;
    repeat (4) next_cycle();

    streaming = 1'b1;
    wait (output_view == VIEWS);
    repeat (200) next_cycle();

    for (int lane = 0; lane < 4; lane++) begin
      if (protocol_errors[lane] != 0) begin
        fail($sformatf("lane %0d got pair beats while it was not idle or loading", lane));
      end
      if (pairs_done[lane] != 64) begin
        fail($sformatf("lane %0d filtered %0d pairs, expected 64", lane, pairs_done[lane]));
      end
    end
    if (pair_cycles < 16'(512 + LANE_LATENCY)) begin
      fail($sformatf("pair_cycles %0d is shorter than a stand-in pair", pair_cycles));
    end
    if (buffered != 0 || ingest_credits != CREDITS) begin
      fail($sformatf("credits not all returned: %0d buffered, %0d ingest credits", buffered, ingest_credits));
    end
    finish_run();
  end

endmodule
