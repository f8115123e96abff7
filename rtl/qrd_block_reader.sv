// Block reader for the output stream and the downstream link: a header word, then the payload
// read from consecutive words of one bank pair (or zeros), through an eight-word queue that
// keeps the port's back-pressure away from the banks. A new start drops the block in progress,
// including reads still on their way back.
module qrd_block_reader (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [63:0] start_header,
  input  logic [1:0]  start_pair,
  input  logic [8:0]  start_base,
  input  logic [9:0]  start_count,
  input  logic        start_zero,
  output logic        busy,

  output logic        read_valid,
  output logic [1:0]  read_pair,
  output logic        read_bank,
  output logic [7:0]  read_address,
  output logic [7:0]  read_tag,
  input  logic        read_grant,
  input  logic        return_valid,
  input  logic [7:0]  return_tag,
  input  logic [63:0] return_data,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last,
  input  logic        out_ready,
  output logic        done
);

  localparam int DEPTH = 8;

  logic        active_q;
  logic        generation_q;
  logic        header_pending_q;
  logic [63:0] header_q;
  logic [1:0]  pair_q;
  logic [8:0]  next_q;
  logic [9:0]  reads_left_q;
  logic [9:0]  out_left_q;
  logic        zero_q;
  logic [3:0]  in_flight_q;
  logic [3:0]  count_q;
  logic [2:0]  write_pointer_q;
  logic [2:0]  read_pointer_q;
  logic [63:0] entry_q [DEPTH];

  logic        push;
  logic [63:0] push_data;
  logic        pop;
  logic        room;
  logic        return_push;

  assign room = 5'(count_q) + 5'(in_flight_q) < 5'(DEPTH);
  assign return_push = return_valid && return_tag[0] == generation_q && active_q;

  // Read requests
  assign read_valid   = active_q && !header_pending_q && !zero_q && reads_left_q != '0 && room;
  assign read_pair    = pair_q;
  assign read_bank    = next_q[0];
  assign read_address = next_q[8:1];
  assign read_tag     = {7'd0, generation_q};

  always_comb begin
    push      = 1'b0;
    push_data = return_data;
    if (active_q && header_pending_q && count_q == '0) begin
      push      = 1'b1;
      push_data = header_q;
    end else if (return_push) begin
      push = 1'b1;
    end else if (active_q && !header_pending_q && zero_q && reads_left_q != '0 && room) begin
      push      = 1'b1;
      push_data = '0;
    end
  end

  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      active_q         <= 1'b0;
      generation_q     <= 1'b0;
      header_pending_q <= 1'b0;
      header_q         <= '0;
      pair_q           <= '0;
      next_q           <= '0;
      reads_left_q     <= '0;
      out_left_q       <= '0;
      zero_q           <= 1'b0;
      in_flight_q      <= '0;
      count_q          <= '0;
      write_pointer_q  <= '0;
      read_pointer_q   <= '0;
      done             <= 1'b0;
    end else begin
      done <= 1'b0;
      in_flight_q <= in_flight_q + (read_valid && read_grant ? 4'd1 : 4'd0) - (return_valid ? 4'd1 : 4'd0);
      if (start) begin
        active_q         <= 1'b1;
        generation_q     <= !generation_q;
        header_pending_q <= 1'b1;
        header_q         <= start_header;
        pair_q           <= start_pair;
        next_q           <= start_base;
        reads_left_q     <= start_count;
        out_left_q       <= start_count + 10'd1;
        zero_q           <= start_zero;
        count_q          <= '0;
        write_pointer_q  <= '0;
        read_pointer_q   <= '0;
      end else begin
        if (push && header_pending_q) begin
          header_pending_q <= 1'b0;
        end
        if ((read_valid && read_grant) || (push && !header_pending_q && zero_q)) begin
          next_q       <= next_q + 9'd1;
          reads_left_q <= reads_left_q - 10'd1;
        end
        if (push) begin
          write_pointer_q <= write_pointer_q + 3'd1;
        end
        if (pop) begin
          read_pointer_q <= read_pointer_q + 3'd1;
          out_left_q     <= out_left_q - 10'd1;
          if (out_left_q == 10'd1) begin
            active_q <= 1'b0;
            done     <= 1'b1;
          end
        end
        count_q <= count_q + (push ? 4'd1 : 4'd0) - (pop ? 4'd1 : 4'd0);
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic        entry_load;
    logic [63:0] data_q;

    assign entry_load = push && write_pointer_q == 3'(e);

    qrd_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load | ~rst_sync_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign entry_q[e] = data_q;
  end

  assign out_valid = active_q && count_q != '0;
  assign out_data  = entry_q[read_pointer_q];
  assign out_last  = out_left_q == 10'd1;
  assign busy      = active_q;

endmodule
