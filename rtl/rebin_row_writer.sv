// ============================================================================
// rebin_row_writer.sv : read-modify-write of ingest beats into row banks
// ============================================================================

module rebin_row_writer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              beat_pending,
  input  logic [127:0]      head_data,
  input  logic [15:0]       forward_enable,
  input  logic [15:0][63:0] capture,
  input  logic [9:0]        row_low,
  output logic              beat_issue,
  output logic              beat_free,
  output logic [15:0]       read_enable,
  output logic [7:0]        read_address,
  output logic [15:0]       write_enable,
  output logic [7:0]        write_address,
  output logic [15:0]       merge_load,
  output logic [15:0][63:0] merge_data,
  output logic [9:0]        rows_written
);

  // A beat of eight channels covers eight macros that start at macro
  // 4 x quarter and wrap around the sixteen.
  function automatic logic [15:0] quarter_mask(input logic [1:0] quarter);
    logic [15:0] mask;
    case (quarter)
      2'd0:    mask = 16'h00FF;
      2'd1:    mask = 16'h0FF0;
      2'd2:    mask = 16'hFF00;
      default: mask = 16'hF00F;
    endcase
    return mask;
  endfunction

  typedef struct packed {
    logic [1:0] quarter;
    logic [1:0] lane;
    logic [7:0] address;
    logic       last;
  } beat_tag_t;

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic [9:0]  issue_row;
  logic [6:0]  issue_beat;
  logic [15:0] busy;
  logic [9:0]  row_margin;
  logic        row_allowed;
  beat_tag_t   issue_tag;
  logic [15:0] read_mask;
  logic        read_go;

  assign issue_tag.quarter = {issue_beat[0], 1'b0} + issue_row[3:2];
  assign issue_tag.lane    = issue_row[1:0];
  assign issue_tag.address = {issue_beat[6:1], issue_row[3:2]};
  assign issue_tag.last    = (issue_beat == 7'd127);

  // Row G may be written once row G-16 is below every row that a pair still
  // to be forwarded reads.
  assign row_margin  = row_low - issue_row + 10'd16;
  assign row_allowed = (row_margin != 10'd0) && !row_margin[9];

  assign read_mask = quarter_mask(issue_tag.quarter);
  assign read_go   = beat_pending && row_allowed && !(|(read_mask & forward_enable)) && !(|(read_mask & busy));

  assign beat_issue   = read_go;
  assign read_enable  = read_go ? read_mask : 16'h0000;
  assign read_address = issue_tag.address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_row  <= '0;
      issue_beat <= '0;
    end else if (read_go) begin
      issue_beat <= issue_beat + 7'd1;
      if (issue_tag.last) begin
        issue_row <= issue_row + 10'd1;
      end
    end
  end

  // ==========================================================================
  // Read latency
  // ==========================================================================

  logic [3:1]      stage_valid;
  beat_tag_t [3:1] stage_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_tag   <= '0;
    end else begin
      stage_valid[1] <= read_go;
      stage_tag[1]   <= issue_tag;
      stage_valid[2] <= stage_valid[1];
      stage_tag[2]   <= stage_tag[1];
      stage_valid[3] <= stage_valid[2];
      stage_tag[3]   <= stage_tag[2];
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  assign beat_free  = stage_valid[3];
  assign merge_load = stage_valid[3] ? quarter_mask(stage_tag[3].quarter) : 16'h0000;

  for (genvar m = 0; m < 16; m++) begin : g_merge
    logic [1:0]  relative;
    logic [15:0] sample;

    assign relative = 2'(m / 4) - stage_tag[3].quarter;
    assign sample   = relative[0] ? head_data[16 * (4 + m % 4) +: 16] : head_data[16 * (m % 4) +: 16];

    always_comb begin
      merge_data[m] = capture[m];
      merge_data[m][16 * stage_tag[3].lane +: 16] = sample;
    end
  end

  // ==========================================================================
  // Write issue
  // ==========================================================================

  // Merged beats wait here while the forward interpolator holds one of
  // their macros. Their data waits in the bank write registers.
  logic [1:0]      queue_valid;
  beat_tag_t [1:0] queue_tag;
  logic            candidate_valid;
  beat_tag_t       candidate_tag;
  logic [15:0]     write_mask;
  logic            write_go;
  logic            queue_pop;
  logic            queue_push;
  logic [1:0]      next_valid;
  beat_tag_t [1:0] next_tag;

  assign candidate_valid = queue_valid[0] || stage_valid[3];
  assign candidate_tag   = queue_valid[0] ? queue_tag[0] : stage_tag[3];
  assign write_mask      = quarter_mask(candidate_tag.quarter);
  assign write_go        = candidate_valid && !(|(write_mask & forward_enable));

  assign write_enable  = write_go ? write_mask : 16'h0000;
  assign write_address = candidate_tag.address;

  assign queue_pop  = write_go && queue_valid[0];
  assign queue_push = stage_valid[3] && !(write_go && !queue_valid[0]);

  always_comb begin
    next_valid = queue_valid;
    next_tag   = queue_tag;
    if (queue_pop) begin
      next_valid[0] = queue_valid[1];
      next_tag[0]   = queue_tag[1];
      next_valid[1] = 1'b0;
    end
    if (queue_push) begin
      if (!next_valid[0]) begin
        next_valid[0] = 1'b1;
        next_tag[0]   = stage_tag[3];
      end else begin
        next_valid[1] = 1'b1;
        next_tag[1]   = stage_tag[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid  <= '0;
      queue_tag    <= '0;
      busy         <= '0;
      rows_written <= '0;
    end else begin
      queue_valid <= next_valid;
      queue_tag   <= next_tag;
      busy        <= (busy & ~write_enable) | read_enable;
      if (write_go && candidate_tag.last) begin
        rows_written <= rows_written + 10'd1;
      end
    end
  end

endmodule
