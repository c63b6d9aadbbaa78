// ============================================================================
// filter_lane.sv : line-pair transform lane, partition top
// ============================================================================

module filter_lane #(
  parameter int BUTTERFLIES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         cfg_valid,
  input  logic [1:0]   cfg_target,
  input  logic [10:0]  cfg_index,
  input  logic [15:0]  cfg_data,
  input  logic         pair_valid,
  input  logic [127:0] pair_data,
  output logic         pair_ready,
  output logic         result_valid,
  output logic [191:0] result_data,
  input  logic         result_ready
);

  // The bank mapping and the pass schedule are laid out for four butterflies.
  if (BUTTERFLIES != 4) begin : g_unsupported
    $error("filter_lane supports BUTTERFLIES = 4 only");
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic         reset_n;
  logic         config_valid;
  logic [1:0]   config_target;
  logic [10:0]  config_index;
  logic [15:0]  config_data;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         room_ready;

  // Chains are stitched by the flow.
  assign scan_out = 4'd0;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_valid <= 1'b0;
      beat_valid <= 1'b0;
      room_ready <= 1'b0;
    end else begin
      config_valid <= cfg_valid;
      beat_valid <= pair_valid;
      room_ready <= result_ready;
    end
  end

  always_ff @(posedge clk) begin
    config_target <= cfg_target;
    config_index <= cfg_index;
    config_data <= cfg_data;
    beat_data <= pair_data;
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic            issue_valid;
  logic [8:0]      issue_step;
  logic [7:0]      stage_valid;
  logic [7:0][8:0] stage_step;
  logic            mode_load;
  logic            mode_forward;
  logic            mode_kernel;
  logic            mode_inverse;
  logic            mode_unload;
  logic            read_set;
  logic            write_set;
  logic [3:0]      twiddle_shift;
  logic            pass_advance;
  logic            pair_done;

  lane_control u_control (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .pair_valid    (beat_valid),
    .result_ready  (room_ready),
    .pair_ready    (pair_ready),
    .issue_valid   (issue_valid),
    .issue_step    (issue_step),
    .stage_valid   (stage_valid),
    .stage_step    (stage_step),
    .mode_load     (mode_load),
    .mode_forward  (mode_forward),
    .mode_kernel   (mode_kernel),
    .mode_inverse  (mode_inverse),
    .mode_unload   (mode_unload),
    .read_set      (read_set),
    .write_set     (write_set),
    .twiddle_shift (twiddle_shift),
    .pass_advance  (pass_advance),
    .pair_done     (pair_done)
  );

  // --------------------------------------------------------------------------
  // Addresses and banks
  // --------------------------------------------------------------------------

  logic [7:0][7:0]       read_address;
  logic [7:0]            read_enable;
  logic [7:0][7:0]       write_address;
  logic [7:0]            write_enable;
  logic [1:0]            write_port_valid;
  logic [7:0][4:0]       read_select;
  logic [7:0][2:0]       write_select;
  logic [7:0][47:0]      write_data;
  logic [1:0][7:0][47:0] bank_data;

  lane_address u_address (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_step       (issue_step),
    .stage_valid      (stage_valid),
    .stage_step       (stage_step),
    .mode_load        (mode_load),
    .mode_forward     (mode_forward),
    .mode_kernel      (mode_kernel),
    .mode_inverse     (mode_inverse),
    .mode_unload      (mode_unload),
    .read_set         (read_set),
    .read_address     (read_address),
    .read_enable      (read_enable),
    .write_address    (write_address),
    .write_enable     (write_enable),
    .write_port_valid (write_port_valid),
    .read_select      (read_select),
    .write_select     (write_select)
  );

  lane_banks u_banks (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .read_set      (read_set),
    .write_set     (write_set),
    .capture_valid (stage_valid[1]),
    .store_valid   (stage_valid[7]),
    .read_address  (read_address),
    .read_enable   (read_enable),
    .write_address (write_address),
    .write_enable  (write_enable),
    .write_data    (write_data),
    .read_data     (bank_data)
  );

  // --------------------------------------------------------------------------
  // Load path and read crossbar
  // --------------------------------------------------------------------------

  logic [3:0][47:0] load_point;
  logic [7:0][47:0] butterfly_input;
  logic [1:0]       shift;
  logic [4:0]       output_shift;
  logic [7:0]       output_round;

  lane_loader u_loader (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .mode_load   (mode_load),
    .issue_valid (issue_valid),
    .stage_valid (stage_valid[1:0]),
    .pair_data   (beat_data),
    .load_point  (load_point)
  );

  lane_read_crossbar u_read_crossbar (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .enable          (stage_valid[2]),
    .shift           (shift),
    .bank_data       (bank_data),
    .read_select     (read_select),
    .load_point      (load_point),
    .butterfly_input (butterfly_input)
  );

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------

  logic [3:0][16:0]     twiddle_real;
  logic [3:0][16:0]     twiddle_imag;
  logic [3:0][16:0]     twiddle_imag_negated;
  logic [3:0][15:0]     kernel_first;
  logic [3:0][15:0]     kernel_second;
  logic [3:0][3:0][8:0] digit_negative;
  logic [3:0][3:0][8:0] digit_one;
  logic [3:0][3:0][8:0] digit_two;

  lane_twiddle u_twiddle (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .config_valid         (config_valid),
    .config_target        (config_target),
    .config_index         (config_index),
    .config_data          (config_data),
    .issue_valid          (issue_valid),
    .issue_step           (issue_step),
    .stage_valid          (stage_valid[2:0]),
    .group_step           (stage_step[1]),
    .mode_forward         (mode_forward),
    .mode_kernel          (mode_kernel),
    .twiddle_shift        (twiddle_shift),
    .twiddle_real         (twiddle_real),
    .twiddle_imag         (twiddle_imag),
    .twiddle_imag_negated (twiddle_imag_negated)
  );

  lane_kernel u_kernel (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .config_valid  (config_valid),
    .config_target (config_target),
    .config_index  (config_index),
    .config_data   (config_data),
    .issue_valid   (issue_valid),
    .issue_step    (issue_step),
    .stage_valid   (stage_valid[2:0]),
    .bin_step      (stage_step[3]),
    .mode_kernel   (mode_kernel),
    .kernel_first  (kernel_first),
    .kernel_second (kernel_second)
  );

  lane_coefficient u_coefficient (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .enable               (stage_valid[3]),
    .mode_kernel          (mode_kernel),
    .twiddle_real         (twiddle_real),
    .twiddle_imag         (twiddle_imag),
    .twiddle_imag_negated (twiddle_imag_negated),
    .kernel_first         (kernel_first),
    .kernel_second        (kernel_second),
    .digit_negative       (digit_negative),
    .digit_one            (digit_one),
    .digit_two            (digit_two)
  );

  // --------------------------------------------------------------------------
  // Butterflies
  // --------------------------------------------------------------------------

  logic [3:0][53:0] result_first;
  logic [3:0][47:0] result_second;

  for (genvar j = 0; j < 4; j++) begin : g_butterfly
    lane_butterfly u_butterfly (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .stage_valid    (stage_valid[6:3]),
      .mode_forward   (mode_forward),
      .mode_kernel    (mode_kernel),
      .mode_inverse   (mode_inverse),
      .mode_unload    (mode_unload),
      .output_round   (output_round),
      .first          (butterfly_input[2 * j]),
      .second         (butterfly_input[2 * j + 1]),
      .digit_negative (digit_negative[j]),
      .digit_one      (digit_one[j]),
      .digit_two      (digit_two[j]),
      .result_first   (result_first[j]),
      .result_second  (result_second[j])
    );
  end

  // --------------------------------------------------------------------------
  // Write crossbar, block scaling and results
  // --------------------------------------------------------------------------

  lane_write_crossbar u_write_crossbar (
    .result_first  (result_first),
    .result_second (result_second),
    .write_select  (write_select),
    .write_data    (write_data)
  );

  lane_scale_tracker u_scale_tracker (
    .clk              (clk),
    .rst_n            (reset_n),
    .store_valid      (stage_valid[7]),
    .write_port_valid (write_port_valid),
    .result_first     (result_first),
    .result_second    (result_second),
    .pass_advance     (pass_advance),
    .pair_done        (pair_done),
    .shift            (shift),
    .output_shift     (output_shift),
    .output_round     (output_round)
  );

  lane_unloader u_unloader (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .store_valid  (stage_valid[7]),
    .mode_unload  (mode_unload),
    .output_shift (output_shift),
    .result_first (result_first),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

endmodule
