// Entry queue on the array side: takes one bank word (one or two entries) a cycle and gives up
// to POP_MAX entries a cycle from its head.
module qrd_entry_fifo #(
  parameter int DEPTH   = 16,
  parameter int POP_MAX = 2
) (
  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic                     scan_en,
  input  logic                     push_low,
  input  logic                     push_high,
  input  logic [63:0]              push_data,
  input  logic [1:0]               pop_count,
  output logic [$clog2(DEPTH):0]   count,
  output logic [31:0]              head [POP_MAX]
);

  localparam int AW = $clog2(DEPTH);

  logic [31:0]   entry_q [DEPTH];
  logic [AW-1:0] write_pointer_q;
  logic [AW-1:0] read_pointer_q;
  logic [AW:0]   count_q;
  logic [AW-1:0] high_pointer;
  logic [1:0]    push_count;

  assign push_count = {1'b0, push_low} + {1'b0, push_high};
  assign high_pointer = write_pointer_q + AW'(push_low);

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + AW'(push_count);
      read_pointer_q  <= read_pointer_q + AW'(pop_count);
      count_q         <= count_q + (AW+1)'(push_count) - (AW+1)'(pop_count);
    end
  end

  // storage
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic write_low;
    logic write_high;
    logic entry_clk;

    assign write_low  = push_low && write_pointer_q == AW'(e);
    assign write_high = push_high && high_pointer == AW'(e);

    qrd_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_low | write_high | ~rst_sync_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [31:0] value_q;

    always_ff @(posedge entry_clk) begin
      if (write_low) begin
        value_q <= push_data[31:0];
      end else if (write_high) begin
        value_q <= push_data[63:32];
      end
    end

    assign entry_q[e] = value_q;
  end

  for (genvar l = 0; l < POP_MAX; l++) begin : g_head
    assign head[l] = entry_q[read_pointer_q + AW'(l)];
  end

  assign count = count_q;

  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (count_q + (AW+1)'(push_count) <= (AW+1)'(DEPTH))
        else $error("qrd_entry_fifo: overflow");
      assert ({1'b0, count_q} >= (AW+2)'(pop_count))
        else $error("qrd_entry_fifo: underflow");
    end
  end

endmodule
