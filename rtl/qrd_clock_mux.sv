// Ring domain clock: ring_clk in function, clk while scan_mode is 1
module qrd_clock_mux (
  input  logic ring_clk,
  input  logic clk,
  input  logic scan_mode,
  output logic ring_domain_clk
);

  logic scan_mode_n;

  // Two fixed kit cells rather than inferred logic, so the clock path keeps one AND-OR arc per
  // clock and case analysis on scan_mode removes the clk arc in func. scan_mode only changes
  // with both clocks stopped, so no glitch-free switching is needed.
  INVx2_ASAP7_75t_L u_mode_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (clk),
    .A2 (scan_mode),
    .B1 (ring_clk),
    .B2 (scan_mode_n),
    .Y  (ring_domain_clk)
  );

endmodule
