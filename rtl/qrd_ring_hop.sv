// One hop of the register ring, in the ring clock domain.
// Every packet is decoded as it arrives and leaves from the output registers one ring_clk
// later: requests for other hops with the hop count decremented, responses unchanged,
// and a request with a hop count of zero answered in place. CONFIG lives here. The clk-side
// registers are reached through a four-phase handshake that runs continuously: each round
// carries CONFIG and any posted STATUS clear to clk and brings back a copy of the readable
// registers, which is what reads return.
module qrd_ring_hop #(
  parameter int ROTATION_CELLS = 1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_sync_n,
  input  logic        scan_en,
  input  logic        compute_reset_n,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output logic        handshake_request,
  input  logic        handshake_acknowledge,
  output logic [5:0]  posted_config,
  output logic [5:0]  posted_clear,
  input  logic [6:0]  readback_status,
  input  logic [15:0] readback_tones_done,
  input  logic [15:0] readback_last_tone,
  input  logic [15:0] readback_local_cycles
);

  // The low digit of ID gives the rotation cell count, so software and the testbench can read it.
  localparam logic [31:0] ID_VALUE = 32'h5152_D000 | 32'(ROTATION_CELLS);

  localparam logic [7:0] ADDRESS_ID           = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG       = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS       = 8'h02;
  localparam logic [7:0] ADDRESS_TONES_DONE   = 8'h03;
  localparam logic [7:0] ADDRESS_LAST_TONE    = 8'h04;
  localparam logic [7:0] ADDRESS_LOCAL_CYCLES = 8'h05;

  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_BUSY        = 2'd1;
  localparam logic [1:0] STATUS_IN_RESET    = 2'd2;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd3;

  // Packet as it arrives. The hop has one register stage, the output registers beside the
  // ring pins, because a packet must leave exactly one ring_clk after it arrives.
  logic        packet_valid;
  logic [47:0] packet_data;

  assign packet_valid = ring_in_valid;
  assign packet_data  = ring_in_data;

  // Packet fields
  logic        is_response;
  logic        is_write;
  logic [3:0]  hop_count;
  logic [7:0]  address;
  logic [31:0] data;
  logic        for_us;

  assign is_response = packet_data[47];
  assign is_write    = packet_data[44];
  assign hop_count   = packet_data[43:40];
  assign address     = packet_data[39:32];
  assign data        = packet_data[31:0];
  assign for_us      = packet_valid & ~is_response & (hop_count == 4'd0);

  // Compute domain state seen from the ring
  logic compute_running;
  logic acknowledge_sync;

  qrd_sync #(.WIDTH(1), .STAGES(2)) u_compute_reset_sync (
    .clk (ring_clk),
    .d   (compute_reset_n),
    .q   (compute_running)
  );

  qrd_sync #(.WIDTH(1), .STAGES(2)) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (handshake_acknowledge),
    .q   (acknowledge_sync)
  );

  // Registers held on the ring side
  logic [5:0]  config_q;
  logic        write_pending_q;
  logic [5:0]  clear_mask_q;
  logic [6:0]  status_copy_q;
  logic [15:0] tones_done_copy_q;
  logic [15:0] last_tone_copy_q;
  logic [15:0] local_cycles_copy_q;

  // Request decode
  logic [1:0]  answer_status;
  logic [31:0] answer_data;
  logic        config_write;
  logic        clear_post;

  always_comb begin
    answer_status = STATUS_OK;
    answer_data   = data;
    config_write  = 1'b0;
    clear_post    = 1'b0;

    unique case (address)
      ADDRESS_ID: begin
        if (is_write) begin
          answer_status = STATUS_BAD_ADDRESS;
        end else begin
          answer_data = ID_VALUE;
        end
      end

      ADDRESS_CONFIG: begin
        if (is_write) begin
          config_write = for_us;
        end else begin
          answer_data = {25'd0, config_q[5:3], 1'b0, config_q[2:0]};
        end
      end

      ADDRESS_STATUS: begin
        if (~compute_running) begin
          answer_status = STATUS_IN_RESET;
        end else if (is_write & write_pending_q) begin
          answer_status = STATUS_BUSY;
        end else if (is_write) begin
          clear_post = for_us;
        end
        if (~is_write) begin
          answer_data = {22'd0, ~compute_running, status_copy_q[6], 2'd0, status_copy_q[5:0]};
        end
      end

      ADDRESS_TONES_DONE: begin
        answer_status = is_write ? STATUS_BAD_ADDRESS : (compute_running ? STATUS_OK : STATUS_IN_RESET);
        if (~is_write) begin
          answer_data = {16'd0, tones_done_copy_q};
        end
      end

      ADDRESS_LAST_TONE: begin
        answer_status = is_write ? STATUS_BAD_ADDRESS : (compute_running ? STATUS_OK : STATUS_IN_RESET);
        if (~is_write) begin
          answer_data = {16'd0, last_tone_copy_q};
        end
      end

      ADDRESS_LOCAL_CYCLES: begin
        answer_status = is_write ? STATUS_BAD_ADDRESS : (compute_running ? STATUS_OK : STATUS_IN_RESET);
        if (~is_write) begin
          answer_data = {16'd0, local_cycles_copy_q};
        end
      end

      default: begin
        answer_status = STATUS_BAD_ADDRESS;
        if (~is_write) begin
          answer_data = '0;
        end
      end
    endcase
  end

  // Output registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= packet_valid;
      if (~packet_valid) begin
        ring_out_data <= '0;
      end else if (is_response) begin
        ring_out_data <= packet_data;
      end else if (for_us) begin
        ring_out_data <= {1'b1, answer_status, is_write, 4'd0, address, answer_data};
      end else begin
        ring_out_data <= {packet_data[47:44], hop_count - 4'd1, packet_data[39:0]};
      end
    end
  end

  // Configuration, written in place and kept through a compute reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      config_q <= '0;
    end else if (config_write) begin
      config_q <= {data[6:4], data[2:0]};
    end
  end

  // Handshake rounds. A round starts only with both request and acknowledge low, and what it
  // carries is frozen at its start, so clk samples stable values. A compute reset abandons the
  // round and drops any posted clear.
  logic request_q;
  logic round_clear_q;
  logic round_start;
  logic round_end;

  assign round_start = compute_running & ~request_q & ~acknowledge_sync;
  assign round_end   = compute_running & request_q & acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      request_q       <= 1'b0;
      round_clear_q   <= 1'b0;
      write_pending_q <= 1'b0;
      clear_mask_q    <= '0;
      posted_config   <= '0;
      posted_clear    <= '0;
    end else if (~compute_running) begin
      request_q       <= 1'b0;
      round_clear_q   <= 1'b0;
      write_pending_q <= 1'b0;
    end else begin
      if (round_start) begin
        request_q     <= 1'b1;
        round_clear_q <= write_pending_q;
        posted_config <= config_q;
        posted_clear  <= write_pending_q ? clear_mask_q : 6'd0;
      end else if (round_end) begin
        request_q     <= 1'b0;
        round_clear_q <= 1'b0;
      end

      if (clear_post) begin
        write_pending_q <= 1'b1;
        clear_mask_q    <= data[5:0];
      end else if (round_end & round_clear_q) begin
        write_pending_q <= 1'b0;
      end
    end
  end

  assign handshake_request = request_q;

  // Read copies, loaded at the end of each round
  logic copy_clk;

  qrd_clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      (round_end | ~ring_rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!ring_rst_sync_n) begin
      status_copy_q       <= '0;
      tones_done_copy_q   <= '0;
      last_tone_copy_q    <= '0;
      local_cycles_copy_q <= '0;
    end else begin
      status_copy_q       <= readback_status;
      tones_done_copy_q   <= readback_tones_done;
      last_tone_copy_q    <= readback_last_tone;
      local_cycles_copy_q <= readback_local_cycles;
    end
  end

endmodule
