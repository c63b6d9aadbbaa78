// ============================================================================
// top_config_reg.sv : register port, ID and CTRL, request to core
// ============================================================================

module top_config_reg (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        port_active,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        hold,
  output logic        request,
  output logic        request_write,
  output logic [2:0]  request_target,
  output logic [9:0]  request_index,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        core_ready
);

  localparam logic [31:0] ID_VALUE        = 32'h5352_4601;
  localparam logic [2:0]  TARGET_OFFSET   = 3'd1;
  localparam logic [2:0]  TARGET_KERNEL   = 3'd2;
  localparam logic [2:0]  TARGET_TWIDDLE  = 3'd3;
  localparam logic [2:0]  TARGET_STATUS   = 3'd4;
  localparam logic [2:0]  TARGET_VIEWS    = 3'd5;
  localparam logic [2:0]  TARGET_PAIRTIME = 3'd6;

  typedef enum logic [1:0] {
    IDLE,
    CROSSING,
    DONE
  } state_t;

  state_t      state;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        taken;
  logic [1:0]  wait_count;
  logic        acknowledge_sync;
  logic        core_ready_sync;

  logic        is_id;
  logic        is_ctrl;
  logic        is_status;
  logic        is_views;
  logic        is_pairtime;
  logic        is_offset;
  logic        is_kernel;
  logic        is_twiddle;
  logic        needs_core;
  logic [2:0]  target;
  logic [31:0] local_data;
  logic        new_access;
  logic        serve_local;
  logic        start_crossing;
  logic        crossing_done;
  logic        crossing_abort;

  // Crossing from the core side
  sync_cell u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_cell u_core_ready_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // Address decode
  assign is_id       = reg_addr == 16'h0000;
  assign is_ctrl     = reg_addr == 16'h0001;
  assign is_status   = reg_addr == 16'h0002;
  assign is_views    = reg_addr == 16'h0003;
  assign is_pairtime = reg_addr == 16'h0004;
  assign is_offset   = reg_addr[15:9] == 7'h08;
  assign is_kernel   = (reg_addr[15:12] == 4'h2) & (reg_addr[11:0] <= 12'h200);
  assign is_twiddle  = (reg_addr[15:12] == 4'h3) & (reg_addr[11:0] <= 12'h100);
  assign needs_core  = is_status | is_views | is_pairtime | is_offset | is_kernel | is_twiddle;

  always_comb begin
    if (is_offset) begin
      target = TARGET_OFFSET;
    end else if (is_kernel) begin
      target = TARGET_KERNEL;
    end else if (is_twiddle) begin
      target = TARGET_TWIDDLE;
    end else if (is_status) begin
      target = TARGET_STATUS;
    end else if (is_views) begin
      target = TARGET_VIEWS;
    end else begin
      target = TARGET_PAIRTIME;
    end
  end

  always_comb begin
    if (reg_write) begin
      local_data = '0;
    end else if (is_id) begin
      local_data = ID_VALUE;
    end else if (is_ctrl) begin
      local_data = {31'd0, hold};
    end else begin
      local_data = '0;
    end
  end

  // Access control
  assign new_access     = rst_n & (state == IDLE) & reg_req & !taken;
  assign serve_local    = new_access & !needs_core;
  assign start_crossing = new_access & needs_core & !acknowledge_sync;
  assign crossing_done  = (state == CROSSING) & acknowledge_sync;
  assign crossing_abort = (state == CROSSING) & !acknowledge_sync & (wait_count == 2'd3) & !core_ready_sync;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      ack_q      <= 1'b0;
      rdata_q    <= '0;
      request    <= 1'b0;
      wait_count <= '0;
      hold       <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          if (serve_local) begin
            state   <= DONE;
            ack_q   <= 1'b1;
            rdata_q <= local_data;
            if (reg_write && is_ctrl) begin
              hold <= reg_wdata[0];
            end
          end else if (start_crossing) begin
            state      <= CROSSING;
            request    <= 1'b1;
            wait_count <= '0;
          end
        end
        CROSSING: begin
          if (crossing_done) begin
            state   <= DONE;
            ack_q   <= 1'b1;
            rdata_q <= response_data;
            request <= 1'b0;
          end else if (crossing_abort) begin
            state   <= DONE;
            ack_q   <= 1'b1;
            rdata_q <= '0;
            request <= 1'b0;
          end else if (wait_count != 2'd3) begin
            wait_count <= wait_count + 2'd1;
          end
        end
        default: begin
          if (!reg_req) begin
            state   <= IDLE;
            ack_q   <= 1'b0;
            rdata_q <= '0;
          end
        end
      endcase
    end
  end

  // The request fields are not reset. After a register-port reset the core
  // side may still be taking the last request, so they must not move until a
  // new request starts.
  always_ff @(posedge reg_clk) begin
    if (start_crossing) begin
      request_write  <= reg_write;
      request_target <= target;
      request_index  <= reg_addr[9:0];
      request_wdata  <= reg_wdata;
    end
  end

  // Kept through a register-port reset, so that an access taken before the
  // reset is not taken again while the host still holds reg_req.
  always_ff @(posedge reg_clk) begin
    if (!reg_req) begin
      taken <= 1'b0;
    end else if (serve_local || start_crossing) begin
      taken <= 1'b1;
    end
  end

  // Port outputs, held low while the domain is in reset
  assign reg_ack   = ack_q & port_active;
  assign reg_rdata = rdata_q & {32{port_active}};

endmodule
