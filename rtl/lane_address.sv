// ============================================================================
// lane_address.sv : bank addresses and crossbar selects per pass
// ============================================================================

// Point p lives in bank {p[2]^p[10], p[1]^p[9], p[0]} at address p[10:3].
// Butterfly port k = 2j + port. A read select holds the load flag, the set
// and the bank for one butterfly input; a write select names the butterfly
// output that a bank stores.
module lane_address (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            issue_valid,
  input  logic [8:0]      issue_step,
  input  logic [7:0]      stage_valid,
  input  logic [7:0][8:0] stage_step,
  input  logic            mode_load,
  input  logic            mode_forward,
  input  logic            mode_kernel,
  input  logic            mode_inverse,
  input  logic            mode_unload,
  input  logic            read_set,
  output logic [7:0][7:0] read_address,
  output logic [7:0]      read_enable,
  output logic [7:0][7:0] write_address,
  output logic [7:0]      write_enable,
  output logic [1:0]      write_port_valid,
  output logic [7:0][4:0] read_select,
  output logic [7:0][2:0] write_select
);

  logic [8:0] read_step;
  logic [7:0] read_mirror;
  logic [8:0] select_step;
  logic [7:0] select_mirror;
  logic [8:0] route_step;
  logic [7:0] route_mirror;
  logic [8:0] write_step;
  logic [7:0] write_mirror;
  logic [1:0] read_port_valid;
  logic       select_clk;
  logic       route_clk;

  // The kernel pass takes bins 4t+j and 2048-4t+j; u = 512-t indexes the
  // second group, and only its low eight bits are needed.
  assign read_step = issue_step;
  assign read_mirror = 8'd0 - issue_step[7:0];
  assign select_step = stage_step[1];
  assign select_mirror = 8'd0 - select_step[7:0];
  assign route_step = stage_step[6];
  assign route_mirror = 8'd0 - route_step[7:0];
  assign write_step = stage_step[7];
  assign write_mirror = 8'd0 - write_step[7:0];

  // --------------------------------------------------------------------------
  // Read addresses
  // --------------------------------------------------------------------------

  assign read_port_valid[0] = ~mode_kernel | ~read_step[8];
  assign read_port_valid[1] = ~mode_kernel | (read_step != 9'd0);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (mode_kernel) begin
        if (b % 2 == 0) begin
          read_address[b] = {1'(b / 4) ^ read_step[6], 1'((b / 2) % 2) ^ read_step[7], read_step[0], read_step[1],
                             read_step[2], read_step[3], read_step[4], read_step[5]};
        end else begin
          read_address[b] = {1'(b / 4) ^ read_mirror[6], 1'((b / 2) % 2) ^ read_mirror[7], read_mirror[0],
                             read_mirror[1], read_mirror[2], read_mirror[3], read_mirror[4], read_mirror[5]};
        end
      end else if (mode_forward) begin
        read_address[b] = {1'(b / 4) ^ read_step[0], read_step[7:1]};
      end else begin
        read_address[b] = read_step[7:0];
      end
      read_enable[b] = issue_valid & ~mode_load & read_port_valid[b % 2];
    end
  end

  // --------------------------------------------------------------------------
  // Write addresses
  // --------------------------------------------------------------------------

  assign write_port_valid[0] = ~mode_kernel | ~write_step[8];
  assign write_port_valid[1] = ~mode_kernel | (write_step != 9'd0);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (mode_kernel) begin
        if (b % 2 == 0) begin
          write_address[b] = {1'(b / 4) ^ write_step[6], 1'((b / 2) % 2) ^ write_step[7], write_step[0],
                              write_step[1], write_step[2], write_step[3], write_step[4], write_step[5]};
        end else begin
          write_address[b] = {1'(b / 4) ^ write_mirror[6], 1'((b / 2) % 2) ^ write_mirror[7], write_mirror[0],
                              write_mirror[1], write_mirror[2], write_mirror[3], write_mirror[4], write_mirror[5]};
        end
      end else if (mode_inverse) begin
        write_address[b] = {1'(b / 4) ^ write_step[0], write_step[7:1]};
      end else begin
        write_address[b] = write_step[7:0];
      end
      write_enable[b] = stage_valid[7] & ~mode_unload & write_port_valid[b % 2];
    end
  end

  // --------------------------------------------------------------------------
  // Read crossbar selects, used in stage 2
  // --------------------------------------------------------------------------

  clock_gate u_select_gate (
    .clk          (clk),
    .enable       (stage_valid[1]),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int j = 0; j < 4; j++) begin
      if (mode_kernel) begin
        read_select[2 * j] <= {1'b0, read_set, 1'(j % 2) ^ select_step[6], 1'(j / 2) ^ select_step[7], 1'b0};
        read_select[2 * j + 1] <= {1'b0, read_set, 1'(j % 2) ^ select_mirror[6], 1'(j / 2) ^ select_mirror[7], 1'b1};
      end else if (mode_forward) begin
        read_select[2 * j] <= {mode_load, read_set, select_step[0], 1'(j / 2) ^ select_step[7], 1'(j % 2)};
        read_select[2 * j + 1] <= {mode_load, read_set, ~select_step[0], 1'(j / 2) ^ select_step[7], 1'(j % 2)};
      end else begin
        read_select[2 * j] <= {1'b0, read_set, 1'(j / 2) ^ select_step[7], 1'(j % 2) ^ select_step[6], 1'b0};
        read_select[2 * j + 1] <= {1'b0, read_set, 1'(j / 2) ^ select_step[7], 1'(j % 2) ^ select_step[6], 1'b1};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write crossbar selects, used in stage 7
  // --------------------------------------------------------------------------

  clock_gate u_route_gate (
    .clk          (clk),
    .enable       (stage_valid[6]),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (route_clk)
  );

  always_ff @(posedge route_clk) begin
    for (int b = 0; b < 8; b++) begin
      if (mode_kernel) begin
        if (b % 2 == 0) begin
          write_select[b] <= {1'((b / 2) % 2) ^ route_step[7], 1'(b / 4) ^ route_step[6], 1'b0};
        end else begin
          write_select[b] <= {1'((b / 2) % 2) ^ route_mirror[7], 1'(b / 4) ^ route_mirror[6], 1'b1};
        end
      end else if (mode_inverse) begin
        write_select[b] <= {1'((b / 2) % 2) ^ route_step[7], 1'(b % 2), 1'(b / 4) ^ route_step[0]};
      end else begin
        write_select[b] <= {1'(b / 4) ^ route_step[7], 1'((b / 2) % 2) ^ route_step[6], 1'(b % 2)};
      end
    end
  end

endmodule
