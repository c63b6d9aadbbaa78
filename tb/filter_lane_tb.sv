// ============================================================================
// filter_lane_tb.sv : self-checking testbench of one filter lane
// ============================================================================

`timescale 1ns / 1ps

module filter_lane_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int PAIRS           = 6;
  localparam int BEATS           = 256;
  localparam int KERNEL_WORDS    = 513;
  localparam int TWIDDLE_WORDS   = 257;
  localparam int KERNEL_ENTRIES  = 1025;
  localparam int TWIDDLE_ENTRIES = 513;

  localparam logic [1:0] TARGET_KERNEL  = 2'd2;
  localparam logic [1:0] TARGET_TWIDDLE = 2'd3;

  // Table sets
  localparam int KERNEL_RAMP       = 0;
  localparam int KERNEL_WINDOW     = 1;
  localparam int TWIDDLE_PERTURBED = 0;
  localparam int TWIDDLE_NOMINAL   = 1;

  // Result sets: a pair of the case file, the pair filtered with the
  // reloaded tables, or a pair whose results are not checked
  localparam int RELOADED  = PAIRS;
  localparam int DISCARDED = -1;
  localparam int RELOADED_SOURCE = 0;

  // Pair 1 comes with gaps, and pair 2 finds result_ready low until long
  // after it could have left.
  localparam int GAPPED_PAIR  = 1;
  localparam int STALLED_PAIR = 2;
  localparam int STALL_CYCLES = 9000;

  // Boundary registers on both sides delay a change of result_ready or
  // rst_n by a few cycles before the lane can act on it.
  localparam int READY_GRACE  = 16;
  localparam int BUSY_GRACE   = 6;
  localparam int RESET_GRACE  = 4;
  localparam int RESET_CYCLES = 16;

  // Inputs change this long after a rising edge and outputs are sampled on
  // the falling edge, so that neither meets a register behind a clock gate
  // on the same edge of a zero-delay netlist.
  localparam real DRIVE_SKEW_NS = 0.02;

  localparam longint WATCHDOG_CYCLES = 120000;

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

  // The constraints time scan_en as a multicycle path, which holds only
  // while it stays 0 in functional mode.
  always @(negedge clk) if (scan_en !== 1'b0) $error("scan_en is not 0 in a functional run");

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [31:0]  kernel_ramp [KERNEL_WORDS];
  logic [31:0]  kernel_window [KERNEL_WORDS];
  logic [31:0]  twiddle_perturbed [TWIDDLE_WORDS];
  logic [31:0]  twiddle_nominal [TWIDDLE_WORDS];
  logic [127:0] pair_beats [PAIRS * BEATS];
  logic [191:0] result_beats [PAIRS * BEATS];
  logic [191:0] reloaded_beats [BEATS];

  function automatic logic [31:0] kernel_word(int table_code, int index);
    return table_code == KERNEL_WINDOW ? kernel_window[index] : kernel_ramp[index];
  endfunction

  function automatic logic [31:0] twiddle_word(int table_code, int index);
    return table_code == TWIDDLE_NOMINAL ? twiddle_nominal[index] : twiddle_perturbed[index];
  endfunction

  function automatic logic [191:0] expected_beat(int set, int beat);
    return set == RELOADED ? reloaded_beats[beat] : result_beats[set * BEATS + beat];
  endfunction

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

  // Result sets of the pairs sent, in order
  int expect_queue [$];

  int  result_beat = 0;
  int  results_done = 0;
  int  ready_low_cycles = 0;
  bit  judging = 1'b0;
  bit  in_reset = 1'b0;
  int  reset_cycles = 0;
  bit  lane_busy = 1'b0;
  int  busy_cycles = 0;
  int  mismatches = 0;
  logic previous_valid = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    int set;

    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d pairs out, result beat %0d", results_done, result_beat));
      finish_run();
    end

    // Beats may still leave until the reset reaches the lane's registers.
    if (in_reset) begin
      reset_cycles++;
      if (reset_cycles > RESET_GRACE && (pair_ready !== 1'b0 || result_valid !== 1'b0)) begin
        fail($sformatf("pair_ready %b, result_valid %b in a reset", pair_ready, result_valid));
      end
    end else if (judging && result_valid === 1'b1) begin
      if (!previous_valid && ready_low_cycles > READY_GRACE) begin
        fail("unload started while result_ready was low");
      end
      if (expect_queue.size() == 0) begin
        fail("result beat with no pair in the lane");
      end else begin
        set = expect_queue[0];
        if (set != DISCARDED && result_data !== expected_beat(set, result_beat)) begin
          mismatches++;
          if (mismatches <= 12) begin
            fail($sformatf("set %0d beat %0d: result_data %h, expected %h",
                           set, result_beat, result_data, expected_beat(set, result_beat)));
          end
        end
        result_beat++;
        if (result_beat == BEATS) begin
          if (set >= 0 && set < PAIRS) begin
            last_result_cycle[set] = cycle;
          end
          void'(expect_queue.pop_front());
          result_beat = 0;
          results_done++;
          lane_busy = 1'b0;
        end
      end
    end else if (judging && result_beat != 0) begin
      fail($sformatf("gap in the results at beat %0d", result_beat));
      void'(expect_queue.pop_front());
      result_beat = 0;
      results_done++;
      lane_busy = 1'b0;
    end
    previous_valid = judging && !in_reset && result_valid === 1'b1;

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

  // Every drive happens just after a rising edge.
  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_SKEW_NS);
  endtask

  task automatic send_entry(logic [1:0] target, int index, logic [15:0] data);
    int gap;

    cfg_valid  = 1'b1;
    cfg_target = target;
    cfg_index  = 11'(index);
    cfg_data   = data;
    next_cycle();
    gap = $urandom_range(2);
    if (gap > 0) begin
      cfg_valid = 1'b0;
      repeat (gap) next_cycle();
    end
  endtask

  // Kernel and twiddle entries interleave, back to back or with gaps of up
  // to two cycles.
  task automatic send_tables(int kernel_code, int twiddle_code);
    logic [31:0] word;
    for (int index = 0; index < KERNEL_ENTRIES; index++) begin
      word = kernel_word(kernel_code, index / 2);
      send_entry(TARGET_KERNEL, index, index % 2 == 0 ? word[15:0] : word[31:16]);
      if (index < TWIDDLE_ENTRIES) begin
        word = twiddle_word(twiddle_code, index / 2);
        send_entry(TARGET_TWIDDLE, index, index % 2 == 0 ? word[15:0] : word[31:16]);
      end
    end
    cfg_valid = 1'b0;
  endtask

  // pair_ready is sampled on falling edges, and the first beat follows the
  // next rising edge.
  task automatic send_pair(int pair, int set);
    int waited;

    waited = 0;
    @(negedge clk);
    while (pair_ready !== 1'b1 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (pair_ready !== 1'b1) begin
      fail($sformatf("pair_ready stays low before pair %0d", pair));
      finish_run();
    end
    next_cycle();

    expect_queue.push_back(set);
    for (int beat = 0; beat < BEATS; beat++) begin
      if (pair == GAPPED_PAIR && beat > 0) begin
        repeat ($urandom_range(3)) next_cycle();
      end
      pair_valid = 1'b1;
      pair_data  = pair_beats[pair * BEATS + beat];
      if (beat == 0) begin
        if (set == pair) begin
          first_beat_cycle[pair] = cycle;
        end
        lane_busy = 1'b1;
        busy_cycles = 0;
      end
      next_cycle();
      pair_valid = 1'b0;
    end
  endtask

  task automatic wait_results(int count);
    wait (results_done >= count);
    next_cycle();
  endtask

  // The pair in the lane is abandoned, and no result of it may follow.
  task automatic pulse_reset();
    rst_n = 1'b0;
    pair_valid = 1'b0;
    cfg_valid = 1'b0;
    in_reset = 1'b1;
    reset_cycles = 0;
    expect_queue.delete();
    result_beat = 0;
    lane_busy = 1'b0;
    repeat (RESET_CYCLES) next_cycle();
    rst_n = 1'b1;
    in_reset = 1'b0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic run_pairs();
    longint pair_cycles;

    send_tables(KERNEL_RAMP, TWIDDLE_PERTURBED);
    result_ready = 1'b1;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pair == STALLED_PAIR) begin
        result_ready = 1'b0;
        send_pair(pair, pair);
        repeat (STALL_CYCLES) next_cycle();
        if (results_done != STALLED_PAIR || result_beat != 0) begin
          fail("results left while result_ready was low");
        end
        result_ready = 1'b1;
      end else begin
        send_pair(pair, pair);
      end
      wait_results(pair + 1);
    end
    repeat (20) next_cycle();
    @(negedge clk);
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
  endtask

  // Core resets in the passes of a pair and in its unload, each followed by
  // a table load from the first cycle after it, as every memory must be
  // loaded again after a core reset. The lane takes rst_n through its port
  // register, so its logic leaves the reset one edge after the port does.
  // Then tables loaded while a pair whose results are discarded is still
  // filtered, which the next pair must use.
  task automatic run_resets();
    send_tables(KERNEL_RAMP, TWIDDLE_PERTURBED);
    result_ready = 1'b1;
    send_pair(0, 0);
    repeat (1500) next_cycle();
    pulse_reset();

    next_cycle();
    send_tables(KERNEL_RAMP, TWIDDLE_PERTURBED);
    send_pair(GAPPED_PAIR, GAPPED_PAIR);
    wait_results(1);

    send_pair(3, 3);
    wait (result_beat >= 100);
    next_cycle();
    pulse_reset();
    repeat (200) next_cycle();
    if (results_done != 1) begin
      fail("results of the pair in the reset");
    end

    next_cycle();
    send_tables(KERNEL_RAMP, TWIDDLE_PERTURBED);
    send_pair(5, DISCARDED);
    send_tables(KERNEL_WINDOW, TWIDDLE_NOMINAL);
    if (results_done != 1 || lane_busy !== 1'b1) begin
      fail("the table load did not meet the pair in the lane");
    end
    wait_results(2);
    send_pair(RELOADED_SOURCE, RELOADED);
    wait_results(3);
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
      test = "pairs";
    end
    $readmemh("tests/cases/tables/kernel_ramp.hex", kernel_ramp);
    $readmemh("tests/cases/tables/kernel_window.hex", kernel_window);
    $readmemh("tests/cases/tables/twiddle_nominal.hex", twiddle_nominal);
    $readmemh("tests/cases/filter_lane/twiddle.hex", twiddle_perturbed);
    $readmemh("tests/cases/filter_lane/pairs.hex", pair_beats);
    $readmemh("tests/cases/filter_lane/results.hex", result_beats);
    $readmemh("tests/cases/filter_lane/reloaded_results.hex", reloaded_beats);

    repeat (20) next_cycle();
    rst_n = 1'b1;
    judging = 1'b1;
    repeat (4) next_cycle();

    case (test)
      "pairs":  run_pairs();
      "resets": run_resets();
      default:  fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
