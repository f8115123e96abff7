// Clock-domain registers behind the ring hop, and the clk end of its handshake.
// When a new round's request arrives we take CONFIG and the posted STATUS clear, capture a copy
// of the readable registers for the ring side and raise the acknowledge. The copy and the
// configuration outputs then hold until the next round.
module qrd_regs (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        handshake_request,
  output logic        handshake_acknowledge,
  input  logic [5:0]  posted_config,
  input  logic [5:0]  posted_clear,
  output logic [6:0]  readback_status,
  output logic [15:0] readback_tones_done,
  output logic [15:0] readback_last_tone,
  output logic [15:0] readback_local_cycles,

  output logic        cfg_enable,
  output logic        cfg_merge,
  output logic        cfg_forward,
  output logic [2:0]  cfg_vectors,

  input  logic        evt_saturation,
  input  logic        evt_input_clamped,
  input  logic        evt_tone_mismatch,
  input  logic        evt_stream_malformed,
  input  logic        evt_link_malformed,
  input  logic        evt_vector_dropped,
  input  logic        evt_zero_pivot,
  input  logic        busy,
  input  logic        tone_done_pulse,
  input  logic [15:0] tone_done_number,
  input  logic [15:0] local_cycles
);

  // Handshake
  logic request_sync;
  logic acknowledge_q;
  logic take;

  qrd_sync #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk (clk),
    .d   (handshake_request),
    .q   (request_sync)
  );

  assign take = request_sync & ~acknowledge_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      acknowledge_q <= 1'b0;
    end else if (take) begin
      acknowledge_q <= 1'b1;
    end else if (~request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  assign handshake_acknowledge = acknowledge_q;

  // Configuration copy. It is 0 after a compute reset until the first round brings CONFIG,
  // so the engine takes no transfer before it sees the enable bit.
  logic [5:0] config_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      config_q <= '0;
    end else if (take) begin
      config_q <= posted_config;
    end
  end

  assign cfg_enable  = config_q[0];
  assign cfg_merge   = config_q[1];
  assign cfg_forward = config_q[2];
  assign cfg_vectors = config_q[5:3];

  // Inputs from the core, registered so their paths end here
  logic [5:0]  events_q;
  logic        busy_q;
  logic        tone_done_q;
  logic [15:0] tone_done_number_q;
  logic [15:0] local_cycles_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      events_q           <= '0;
      busy_q             <= 1'b0;
      tone_done_q        <= 1'b0;
      tone_done_number_q <= '0;
      local_cycles_q     <= '0;
    end else begin
      events_q           <= {evt_zero_pivot, evt_vector_dropped, evt_link_malformed,
                             evt_stream_malformed, evt_tone_mismatch, evt_saturation | evt_input_clamped};
      busy_q             <= busy;
      tone_done_q        <= tone_done_pulse;
      tone_done_number_q <= tone_done_number;
      local_cycles_q     <= local_cycles;
    end
  end

  // Sticky status. An event in the same cycle as a clear of its bit wins.
  logic [5:0] sticky_q;
  logic [5:0] sticky_next;

  assign sticky_next = (sticky_q & ~(take ? posted_clear : 6'd0)) | events_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sticky_q <= '0;
    end else begin
      sticky_q <= sticky_next;
    end
  end

  // Tone counters
  logic [15:0] tones_done_q;
  logic [15:0] last_tone_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tones_done_q <= '0;
      last_tone_q  <= '0;
    end else if (tone_done_q) begin
      tones_done_q <= tones_done_q + 16'd1;
      last_tone_q  <= tone_done_number_q;
    end
  end

  // Copy for the ring side, held while the acknowledge is high
  logic        copy_clk;
  logic [6:0]  status_copy_q;
  logic [15:0] tones_done_copy_q;
  logic [15:0] last_tone_copy_q;
  logic [15:0] local_cycles_copy_q;

  qrd_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_sync_n) begin
      status_copy_q       <= '0;
      tones_done_copy_q   <= '0;
      last_tone_copy_q    <= '0;
      local_cycles_copy_q <= '0;
    end else begin
      status_copy_q       <= {busy_q, sticky_next};
      tones_done_copy_q   <= tones_done_q;
      last_tone_copy_q    <= last_tone_q;
      local_cycles_copy_q <= local_cycles_q;
    end
  end

  assign readback_status       = status_copy_q;
  assign readback_tones_done   = tones_done_copy_q;
  assign readback_last_tone    = last_tone_copy_q;
  assign readback_local_cycles = local_cycles_copy_q;

endmodule
