// Logic that metal revision 1 adds to the base netlist, written over the base's own signals.
// Each input is a net that the base layout already has: a register's inverted output (every scan flop of the
// base has only QN), a register's next-state net, the load term of a register, a synchronized reset or a ring
// input. The two outputs replace the next-state nets of the two registers whose value changes, and the four
// flops are the flags of eco/rtl.patch. The layout stage maps this module onto spare cells and wires it to those
// nets, and the equivalence checker proves the result equal to the patched RTL.
module qrd_revision1 (
  input  logic       clk,

  // resets, synchronized
  input  logic       rst_sync_n,
  input  logic       ring_rst_sync_n,

  // input stream, by inverted register outputs
  input  logic       clamped_n,
  input  logic [1:0] stream_state_n,
  input  logic       stream_slot_n,
  input  logic       load_begin_n,
  input  logic       vector_begin_n,

  // steps and solves
  input  logic       step_saturated_n,
  input  logic       solve_saturated_n,
  input  logic       step_slot_n,
  input  logic       step_active_n,
  input  logic [1:0] step_kind_n,

  // finished-row store
  input  logic       rows_ready_n,
  input  logic       rows_sent_n,
  input  logic       results_ready_n,

  // header register bit 17: load term and base next state
  input  logic       header_load,
  input  logic       header_flag_base,

  // ring request and ring output bit 4's base next state
  input  logic       ring_in_valid,
  input  logic [47:32] ring_in_data,
  input  logic       ring_bit_base,

  output logic       header_flag_next,
  output logic       ring_bit_next
);

  localparam logic [1:0] TAKE_ROWS   = 2'd1;
  localparam logic [1:0] TAKE_VECTOR = 2'd2;
  localparam logic [1:0] STEP_LOCAL  = 2'd0;

  // Base register values
  logic       clamped;
  logic [1:0] stream_state;
  logic       stream_slot;
  logic       load_begin;
  logic       vector_begin;
  logic       step_saturated;
  logic       solve_saturated;
  logic       step_slot;
  logic       step_active;
  logic [1:0] step_kind;
  logic       rows_ready;
  logic       rows_sent;
  logic       results_ready;

  assign clamped         = ~clamped_n;
  assign stream_state    = ~stream_state_n;
  assign stream_slot     = ~stream_slot_n;
  assign load_begin      = ~load_begin_n;
  assign vector_begin    = ~vector_begin_n;
  assign step_saturated  = ~step_saturated_n;
  assign solve_saturated = ~solve_saturated_n;
  assign step_slot       = ~step_slot_n;
  assign step_active     = ~step_active_n;
  assign step_kind       = ~step_kind_n;
  assign rows_ready      = ~rows_ready_n;
  assign rows_sent       = ~rows_sent_n;
  assign results_ready   = ~results_ready_n;

  // Clamps by block
  logic load_clamped;
  logic vector_clamped;

  assign load_clamped   = clamped && stream_state == TAKE_ROWS;
  assign vector_clamped = clamped && stream_state == TAKE_VECTOR;

  // Slot flags
  logic [1:0] slot_saturated_q;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        slot_saturated_q[s] <= 1'b0;
      end else if ((load_clamped && stream_slot == 1'(s)) || (step_saturated && step_slot == 1'(s))) begin
        slot_saturated_q[s] <= 1'b1;
      end else if (load_begin && stream_slot == 1'(s)) begin
        slot_saturated_q[s] <= 1'b0;
      end
    end
  end

  // Store flag
  logic store_saturated_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      store_saturated_q <= 1'b0;
    end else if (step_active && step_kind != STEP_LOCAL) begin
      store_saturated_q <= slot_saturated_q[step_slot];
    end
  end

  // Vector flag
  logic vector_saturated_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      vector_saturated_q <= 1'b0;
    end else if (vector_clamped || solve_saturated) begin
      vector_saturated_q <= 1'b1;
    end else if (vector_begin) begin
      vector_saturated_q <= 1'b0;
    end
  end

  // Header bit 17
  // The base loads the header register, bit 17 included, while its load term is high, which is a command's
  // start or the reset. Bit 17 then takes the command's flag where the base took 0.
  logic command_saturated;

  assign command_saturated = rows_sent ? results_ready && vector_saturated_q : rows_ready && store_saturated_q;
  assign header_flag_next  = header_flag_base | (header_load & rst_sync_n & command_saturated);

  // ID bit 4
  // A read of the ID register that is for this hop answers with bit 4 set, where the base answered 0.
  logic id_read;

  assign id_read       = ring_in_valid & ~ring_in_data[47] & ~ring_in_data[44] & ring_in_data[43:40] == 4'd0
                         & ring_in_data[39:32] == 8'd0;
  assign ring_bit_next = ring_bit_base | (id_read & ring_rst_sync_n);

endmodule
