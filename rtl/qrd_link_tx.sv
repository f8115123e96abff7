// Downstream link sender: credit tracking and a two-entry skid buffer beside the dn_ pins.
// dn_credit is a level. We start one block for each rise of it (a credit already high when we
// leave reset counts as a rise) by pulsing tx_start, and the core then streams the block from
// its header. A rise while a block is still going out means the receiver went away and came
// back, so we flush the buffer and pulse tx_start again for a restart from the header.
module qrd_link_tx (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  output logic [63:0] dn_data,
  output logic        dn_valid,
  input  logic        dn_ready,
  output logic        dn_last,
  input  logic        dn_credit,

  input  logic        tx_block_available,
  output logic        tx_start,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [63:0] tx_data,
  input  logic        tx_last,
  output logic        tx_done
);

  logic        credit_q;
  logic        credit_previous_q;
  logic        armed_q;
  logic        sending_q;
  logic        closed_q;
  logic        start_q;
  logic        done_q;
  logic        ready_q;
  logic        port_valid_q;
  logic [64:0] port_word_q;
  logic        skid_valid_q;
  logic [64:0] skid_word_q;

  logic        credit_rise;
  logic        credit_fall;
  logic        start;
  logic        restart;
  logic        restart_now;
  logic        last_sent;
  logic        accept;
  logic        port_free;
  logic        port_load;
  logic        skid_load;
  logic        skid_valid_next;
  logic        sending_next;
  logic        closed_next;
  logic [64:0] incoming_word;
  logic        port_clk;
  logic        skid_clk;

  // Credit pin register and edges
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit_q          <= 1'b0;
      credit_previous_q <= 1'b0;
    end else begin
      credit_q          <= dn_credit;
      credit_previous_q <= credit_q;
    end
  end

  assign credit_rise = credit_q & ~credit_previous_q;
  assign credit_fall = ~credit_q & credit_previous_q;

  // Block sequencing. The core frees the block that ended in the cycle of tx_done, so no block
  // starts in that cycle.
  assign start       = ~sending_q & ~done_q & (armed_q | credit_rise) & credit_q & tx_block_available;
  assign restart     = sending_q & credit_rise;
  assign restart_now = restart & tx_block_available;
  assign last_sent   = port_valid_q & dn_ready & port_word_q[64];

  always_comb begin
    sending_next = sending_q;
    closed_next  = closed_q;
    if (start | restart_now) begin
      sending_next = 1'b1;
      closed_next  = 1'b0;
    end else if (restart | last_sent) begin
      sending_next = 1'b0;
    end
    if (accept & tx_last & ~restart) begin
      closed_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      armed_q   <= 1'b0;
      sending_q <= 1'b0;
      closed_q  <= 1'b0;
      start_q   <= 1'b0;
      done_q    <= 1'b0;
    end else begin
      sending_q <= sending_next;
      closed_q  <= closed_next;
      start_q   <= start | restart_now;
      done_q    <= last_sent & ~restart;
      if (start) begin
        armed_q <= 1'b0;
      end else if (restart) begin
        armed_q <= ~tx_block_available;
      end else if (credit_rise) begin
        armed_q <= 1'b1;
      end else if (credit_fall) begin
        armed_q <= 1'b0;
      end
    end
  end

  // Skid buffer load enables
  assign accept          = tx_valid & ready_q;
  assign port_free       = ~port_valid_q | dn_ready;
  assign port_load       = port_free & (skid_valid_q | accept);
  assign skid_load       = accept & ~port_free;
  assign skid_valid_next = ~port_free & (skid_valid_q | accept);
  assign incoming_word   = {tx_last, tx_data};

  // A restart drops whatever is queued. tx_ready stays low in the cycle that shows tx_start, so
  // no word from the abandoned pass is taken after it.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q      <= 1'b0;
      port_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (restart) begin
      ready_q      <= 1'b0;
      port_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= sending_next & ~closed_next & ~skid_valid_next & ~start;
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

  assign tx_start = start_q;
  assign tx_ready = ready_q;
  assign tx_done  = done_q;
  assign dn_valid = port_valid_q;
  assign dn_data  = port_word_q[63:0];
  assign dn_last  = port_word_q[64];

endmodule
