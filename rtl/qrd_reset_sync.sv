// Reset synchronizer: asserts at once, releases on the second clock edge
module qrd_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic reset_in_n,
  output logic reset_sync_n
);

  logic [1:0] stage_q;

  // These are the only flops with an asynchronous clear, and they stay off the scan chains.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // In scan mode the pin drives the domain's reset directly, so the tester controls it.
  assign reset_sync_n = scan_mode ? reset_in_n : stage_q[1];

endmodule
