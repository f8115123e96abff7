// Output stream port: a two-entry skid buffer beside the m_axis pins.
// The port register drives the pins. m_axis_tready only steers the load enables: a word that
// arrives while the port register is stalled waits in the skid register, and out_ready comes
// from a register that falls as soon as the skid register is taken.
module qrd_stream_out (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        out_valid,
  output logic        out_ready,
  input  logic [63:0] out_data,
  input  logic        out_last,
  input  logic        out_user,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser
);

  logic        ready_q;
  logic        port_valid_q;
  logic [65:0] port_word_q;
  logic        skid_valid_q;
  logic [65:0] skid_word_q;

  logic        accept;
  logic        port_free;
  logic        port_load;
  logic        skid_load;
  logic        skid_valid_next;
  logic [65:0] incoming_word;
  logic        port_clk;
  logic        skid_clk;

  // Load enables
  assign accept          = out_valid & ready_q;
  assign port_free       = ~port_valid_q | m_axis_tready;
  assign port_load       = port_free & (skid_valid_q | accept);
  assign skid_load       = accept & ~port_free;
  assign skid_valid_next = ~port_free & (skid_valid_q | accept);
  assign incoming_word   = {out_user, out_last, out_data};

  // Control
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q      <= 1'b0;
      port_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= ~skid_valid_next;
      skid_valid_q <= skid_valid_next;
      if (port_free) begin
        port_valid_q <= skid_valid_q | accept;
      end
    end
  end

  // Port register
  qrd_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_sync_n) begin
      port_word_q <= '0;
    end else if (skid_valid_q) begin
      port_word_q <= skid_word_q;
    end else begin
      port_word_q <= incoming_word;
    end
  end

  // Skid register
  qrd_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word_q <= incoming_word;
  end

  assign out_ready     = ready_q;
  assign m_axis_tvalid = port_valid_q;
  assign m_axis_tdata  = port_word_q[63:0];
  assign m_axis_tlast  = port_word_q[64];
  assign m_axis_tuser  = port_word_q[65];

endmodule
