// ============================================================================
// filter_lane_tb.sv : self-checking testbench of one filter lane
// ============================================================================

`timescale 1ns / 1ps

module filter_lane_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int PAIRS          = 6;
  localparam int BEATS          = 256;
  localparam int KERNEL_WORDS   = 513;
  localparam int TWIDDLE_WORDS  = 257;
  localparam int KERNEL_ENTRIES = 1025;
  localparam int TWIDDLE_ENTRIES = 513;

  localparam logic [1:0] TARGET_KERNEL  = 2'd2;
  localparam logic [1:0] TARGET_TWIDDLE = 2'd3;

  // Pair 1 comes with gaps, and pair 2 finds result_ready low until long
  // after it could have left.
  localparam int GAPPED_PAIR  = 1;
  localparam int STALLED_PAIR = 2;
  localparam int STALL_CYCLES = 9000;

  // Boundary registers on both sides delay a change of result_ready by a
  // few cycles before the lane can act on it.
  localparam int READY_GRACE = 16;
  localparam int BUSY_GRACE  = 6;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  real clk_period_ns = 0.666667;

  logic clk = 1'b0;

  logic         rst_n        = 1'b0;
  logic         scan_en      = 1'b0;
  logic [3:0]   scan_in      = '0;
  logic [3:0]   scan_out;
  logic         cfg_valid    = 1'b0;
  logic [1:0]   cfg_target   = '0;
  logic [10:0]  cfg_index    = '0;
  logic [15:0]  cfg_data     = '0;
  logic         pair_valid   = 1'b0;
  logic [127:0] pair_data    = '0;
  logic         pair_ready;
  logic         result_valid;
  logic [191:0] result_data;
  logic         result_ready = 1'b0;

  filter_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cfg_valid    (cfg_valid),
    .cfg_target   (cfg_target),
    .cfg_index    (cfg_index),
    .cfg_data     (cfg_data),
    .pair_valid   (pair_valid),
    .pair_data    (pair_data),
    .pair_ready   (pair_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready)
  );

  initial begin
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [31:0]  kernel_words [KERNEL_WORDS];
  logic [31:0]  twiddle_words [TWIDDLE_WORDS];
  logic [127:0] pair_beats [PAIRS * BEATS];
  logic [191:0] result_beats [PAIRS * BEATS];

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
  // Result checker
  // ==========================================================================

  longint cycle = 0;
  longint first_beat_cycle [PAIRS];
  longint last_result_cycle [PAIRS];

  int  result_pair = 0;
  int  result_beat = 0;
  int  ready_low_cycles = 0;
  bit  lane_busy = 1'b0;
  int  busy_cycles = 0;
  int  mismatches = 0;
  logic previous_valid = 1'b0;

  always @(posedge clk) begin
    logic [191:0] expected;

    cycle <= cycle + 1;
    if (cycle > 120000) begin
      fail($sformatf("watchdog: pair %0d, result beat %0d", result_pair, result_beat));
      finish_run();
    end

    if (rst_n && result_valid === 1'b1) begin
      if (!previous_valid && ready_low_cycles > READY_GRACE) begin
        fail("unload started while result_ready was low");
      end
      if (result_pair >= PAIRS) begin
        fail("result beat after the last pair");
      end else begin
        expected = result_beats[result_pair * BEATS + result_beat];
        if (result_data !== expected) begin
          mismatches++;
          if (mismatches <= 12) begin
            fail($sformatf("pair %0d beat %0d: result_data %h, expected %h",
                           result_pair, result_beat, result_data, expected));
          end
        end
        result_beat++;
        if (result_beat == BEATS) begin
          last_result_cycle[result_pair] = cycle;
          result_beat = 0;
          result_pair++;
          lane_busy = 1'b0;
        end
      end
    end else if (rst_n && result_beat != 0) begin
      fail($sformatf("gap in the results of pair %0d at beat %0d", result_pair, result_beat));
      result_beat = 0;
      result_pair++;
      lane_busy = 1'b0;
    end
    previous_valid = rst_n && result_valid === 1'b1;

    // pair_ready stays low from the first pair beat to the last result
    if (lane_busy) begin
      busy_cycles++;
      if (busy_cycles > BUSY_GRACE && pair_ready !== 1'b0) begin
        fail("pair_ready high while the lane holds a pair");
        lane_busy = 1'b0;
      end
    end

    ready_low_cycles = result_ready ? 0 : ready_low_cycles + 1;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Called on a falling edge, and returns on one.
  task automatic send_entry(logic [1:0] target, int index, logic [15:0] data);
    int gap;

    cfg_valid  = 1'b1;
    cfg_target = target;
    cfg_index  = 11'(index);
    cfg_data   = data;
    @(negedge clk);
    gap = $urandom_range(2);
    if (gap > 0) begin
      cfg_valid = 1'b0;
      repeat (gap) @(negedge clk);
    end
  endtask

  // Kernel and twiddle entries interleave, back to back or with gaps of up
  // to two cycles.
  task automatic send_tables();
    logic [31:0] word;
    for (int index = 0; index < KERNEL_ENTRIES; index++) begin
      word = kernel_words[index / 2];
      send_entry(TARGET_KERNEL, index, index % 2 == 0 ? word[15:0] : word[31:16]);
      if (index < TWIDDLE_ENTRIES) begin
        word = twiddle_words[index / 2];
        send_entry(TARGET_TWIDDLE, index, index % 2 == 0 ? word[15:0] : word[31:16]);
      end
    end
    cfg_valid = 1'b0;
  endtask

  task automatic send_pair(int pair);
    int waited;

    waited = 0;
    while (pair_ready !== 1'b1 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (pair_ready !== 1'b1) begin
      fail($sformatf("pair_ready stays low before pair %0d", pair));
      finish_run();
    end

    for (int beat = 0; beat < BEATS; beat++) begin
      if (pair == GAPPED_PAIR && beat > 0) begin
        repeat ($urandom_range(3)) @(negedge clk);
      end
      pair_valid = 1'b1;
      pair_data  = pair_beats[pair * BEATS + beat];
      if (beat == 0) begin
        first_beat_cycle[pair] = cycle;
        lane_busy = 1'b1;
        busy_cycles = 0;
      end
      @(negedge clk);
      pair_valid = 1'b0;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    real period;
    longint pair_cycles;

    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period_ns = period;
    end
    $readmemh("tests/cases/tables/kernel_ramp.hex", kernel_words);
    $readmemh("tests/cases/filter_lane/twiddle.hex", twiddle_words);
    $readmemh("tests/cases/filter_lane/pairs.hex", pair_beats);
    $readmemh("tests/cases/filter_lane/results.hex", result_beats);

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    send_tables();

    result_ready = 1'b1;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pair == STALLED_PAIR) begin
        result_ready = 1'b0;
        send_pair(pair);
        repeat (STALL_CYCLES) @(negedge clk);
        if (result_pair != STALLED_PAIR || result_beat != 0) begin
          fail("results left while result_ready was low");
        end
        result_ready = 1'b1;
      end else begin
        send_pair(pair);
      end
      wait (result_pair > pair);
    end
    repeat (20) @(negedge clk);
    if (pair_ready !== 1'b1) begin
      fail("pair_ready low with the lane idle");
    end

    // the stalled pair and the gapped one wait on the bench
    pair_cycles = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pair != STALLED_PAIR && pair != GAPPED_PAIR) begin
        if (last_result_cycle[pair] - first_beat_cycle[pair] > pair_cycles) begin
          pair_cycles = last_result_cycle[pair] - first_beat_cycle[pair];
        end
      end
    end
    $display("FIGURE pair_cycles %0d", pair_cycles);
    finish_run();
  end

endmodule
