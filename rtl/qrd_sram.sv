// One 256x64 bank: kit macro, read data register beside its pins, collision check
module qrd_sram (
  input  logic        clk,
  input  logic        read_request,
  input  logic        write_request,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_read_data;
  logic        read_pending_q;
  logic [63:0] read_data_q;

  fakeram_256x64 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (address),
    .we_in   (write_request),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read_request | write_request)
  );

  // The macro's output is only defined after a read, so the register loads only then and holds
  // the word until the next read.
  always_ff @(posedge clk) begin
    read_pending_q <= read_request;
    if (read_pending_q) begin
      read_data_q <= macro_read_data;
    end
  end

  assign read_data = read_data_q;

  // The schedule gives every bank fixed read and write cycles. Unknown requests before the
  // first reset are let through.
  always_ff @(posedge clk) begin
    assert (!(read_request === 1'b1 && write_request === 1'b1))
      else $error("qrd_sram: read and write requested in one cycle");
  end

endmodule
