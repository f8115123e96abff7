// Reset synchronizer: the output falls on the second clock edge after the pin falls and rises on
// the fourth after it rises, so it only ever changes just after an edge
module qrd_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic reset_in_n,
  output logic reset_sync_n
);

  logic [1:0] stage_q;
  logic [1:0] assert_q;

  // These are the only flops with an asynchronous clear, and they stay off the scan chains.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // The pin's fall reaches stage_q[1] in mid-cycle, so the first of these flops can go
  // metastable and gets a full cycle to settle. They stay off the scan chains as well.
  always_ff @(posedge clk) begin
    assert_q <= {assert_q[0], stage_q[1]};
  end

  // In scan mode the pin drives the domain's reset directly, so the tester controls it. The
  // select is two fixed kit cells, because synthesis built the inferred mux with a consensus
  // term that kept an arc from the raw reset to every synchronous reset with scan_mode at 0.
  logic scan_mode_n;

  INVx2_ASAP7_75t_L u_mode_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (reset_in_n),
    .A2 (scan_mode),
    .B1 (assert_q[1]),
    .B2 (scan_mode_n),
    .Y  (reset_sync_n)
  );

endmodule
