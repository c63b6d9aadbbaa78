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
  output logic [3:0]        read_group,
  output logic [7:0]        read_address,
  output logic [3:0]        write_group,
  output logic [7:0]        write_address,
  output logic [3:0]        merge_group,
  output logic [15:0][63:0] merge_data,
  output logic [9:0]        rows_written
);

  // The macros form four groups of four (group g holds macros 4g to 4g+3).
  // Beat q of row G covers groups quarter and quarter+1, where quarter =
  // (2 x (q mod 2) + slot) mod 4 and slot = (G / 4) mod 4 is also the low
  // part of the word address. The groups are kept as two code bits, quarter
  // bit 1 and the parity of the quarter, from which they follow by inversion.
  typedef struct packed {
    logic high;
    logic parity;
  } group_code_t;

  function automatic group_code_t group_code(input logic odd, input logic [1:0] slot);
    group_code_t code;
    code.high   = odd ^ slot[1];
    code.parity = odd ^ slot[1] ^ slot[0];
    return code;
  endfunction

  function automatic logic [3:0] code_groups(input group_code_t code);
    return {code.high, code.parity, !code.high, !code.parity};
  endfunction

  typedef struct packed {
    group_code_t code;
    logic [1:0]  lane;
    logic [7:0]  address;
    logic        last;
  } beat_tag_t;

  typedef struct packed {
    group_code_t code;
    logic [7:0]  address;
    logic        last;
  } write_tag_t;

  // Groups that the forward interpolator holds this cycle
  logic [3:0] forward_groups;

  for (genvar g = 0; g < 4; g++) begin : g_forward
    assign forward_groups[g] = |forward_enable[4 * g +: 4];
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic [9:0]  issue_row;
  logic [6:0]  issue_beat;
  group_code_t issue_code;
  logic [3:0]  issue_groups;
  logic        issue_last;
  logic [9:0]  next_row;
  logic [6:0]  next_beat;
  logic [3:0]  busy;
  logic [9:0]  row_margin;
  logic        row_allowed;
  logic        read_go;

  // The group code and end-of-row flag of the next beat are kept in
  // registers beside its counters, so that the issue decision starts from
  // them.
  assign next_beat    = issue_beat + 7'd1;
  assign next_row     = issue_last ? issue_row + 10'd1 : issue_row;
  assign issue_groups = code_groups(issue_code);

  assign read_go = beat_pending && row_allowed && !(|(issue_groups & forward_groups)) && !(|(issue_groups & busy));

  assign beat_issue   = read_go;
  assign read_group   = read_go ? issue_groups : 4'b0000;
  assign read_address = {issue_beat[6:1], issue_row[3:2]};

  // Row G may be written once row G-16 is below every row that a pair still
  // to be forwarded reads. The check is registered and skips the cycle
  // after a row change, when it still describes the previous row.
  assign row_margin = row_low - issue_row + 10'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_row   <= '0;
      issue_beat  <= '0;
      issue_code  <= group_code(1'b0, 2'd0);
      issue_last  <= 1'b0;
      row_allowed <= 1'b0;
    end else begin
      if (read_go) begin
        issue_row  <= next_row;
        issue_beat <= next_beat;
        issue_code <= group_code(next_beat[0], next_row[3:2]);
        issue_last <= (next_beat == 7'd127);
      end
      row_allowed <= (row_margin != 10'd0) && !row_margin[9] && !(read_go && issue_last);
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
      stage_valid[1]       <= read_go;
      stage_tag[1].code    <= issue_code;
      stage_tag[1].lane    <= issue_row[1:0];
      stage_tag[1].address <= read_address;
      stage_tag[1].last    <= issue_last;
      stage_valid[2]       <= stage_valid[1];
      stage_tag[2]         <= stage_tag[1];
      stage_valid[3]       <= stage_valid[2];
      stage_tag[3]         <= stage_tag[2];
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  logic [1:0] merge_quarter;

  assign beat_free     = stage_valid[3];
  assign merge_quarter = {stage_tag[3].code.high, stage_tag[3].address[0]};
  assign merge_group   = stage_valid[3] ? code_groups(stage_tag[3].code) : 4'b0000;

  for (genvar m = 0; m < 16; m++) begin : g_merge
    logic [1:0]  relative;
    logic [15:0] sample;

    // Channel j of the beat sits in group quarter + j / 4
    assign relative = 2'(m / 4) - merge_quarter;
    assign sample   = relative[0] ? head_data[16 * (4 + m % 4) +: 16] : head_data[16 * (m % 4) +: 16];

    // Each lane of the word is chosen by its own compare. A part-select
    // written at a variable offset is netlisted as a select with a negative
    // base, which Verilator reads as zero.
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        merge_data[m][16 * k +: 16] = (stage_tag[3].lane == 2'(k)) ? sample : capture[m][16 * k +: 16];
      end
    end
  end

  // ==========================================================================
  // Write issue
  // ==========================================================================

  // Merged beats wait here while the forward interpolator holds one of
  // their macros. Their data waits in the bank write registers.
  logic [1:0]       queue_valid;
  write_tag_t [1:0] queue_tag;
  write_tag_t       merged_tag;
  logic             candidate_valid;
  write_tag_t       candidate_tag;
  logic [3:0]       candidate_groups;
  logic             write_go;
  logic             queue_pop;
  logic             queue_push;
  logic [1:0]       next_valid;
  write_tag_t [1:0] next_tag;

  assign merged_tag.code    = stage_tag[3].code;
  assign merged_tag.address = stage_tag[3].address;
  assign merged_tag.last    = stage_tag[3].last;

  assign candidate_valid  = queue_valid[0] || stage_valid[3];
  assign candidate_tag    = queue_valid[0] ? queue_tag[0] : merged_tag;
  assign candidate_groups = code_groups(candidate_tag.code);
  assign write_go         = candidate_valid && !(|(candidate_groups & forward_groups));

  assign write_group   = write_go ? candidate_groups : 4'b0000;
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
        next_tag[0]   = merged_tag;
      end else begin
        next_valid[1] = 1'b1;
        next_tag[1]   = merged_tag;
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
      busy        <= (busy & ~write_group) | read_group;
      if (write_go && candidate_tag.last) begin
        rows_written <= rows_written + 10'd1;
      end
    end
  end

endmodule
