// Four-state testbench that looks for unknown control outputs of qrd after each reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD  = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam int  SETTLE_CLK  = 8;
  localparam int  SETTLE_RING = 4;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;

  wire s_axis_tready;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire up_ready;
  wire up_credit;
  wire dn_valid;
  wire dn_last;
  wire ring_out_valid;

  // Every input is driven from time 0, and m_axis_tready stays low throughout, so an output register
  // behind a clock gate opened by the ready gets no edge unless its reset opens the gate.
  qrd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .up_data       (64'd0),
    .up_valid      (1'b0),
    .up_ready      (up_ready),
    .up_last       (1'b0),
    .up_credit     (up_credit),
    .dn_data       (),
    .dn_valid      (dn_valid),
    .dn_ready      (1'b0),
    .dn_last       (dn_last),
    .dn_credit     (1'b0),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      ()
  );

  // Clocks, unrelated in phase
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Unknown outputs
  bit check_compute = 1'b0;
  bit check_ring = 1'b0;
  int errors = 0;
  int compute_samples = 0;
  int ring_samples = 0;

  always @(negedge clk) begin
    if (check_compute) begin
      compute_samples++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, up_ready, up_credit, dn_valid, dn_last})) begin
        errors++;
        $error("unknown control output at %.1f ns: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b up_ready %b up_credit %b dn_valid %b dn_last %b",
               $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, up_ready, up_credit, dn_valid, dn_last);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (check_ring) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        errors++;
        $error("unknown ring_out_valid at %.1f ns", $realtime);
      end
    end
  end

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b0, 2'd0, 1'b1, 4'd0, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  initial begin
    // Power-up with both resets, released apart and off the clock edges
    #23.7;
    ring_rst_n = 1'b1;
    #7.6;
    rst_n = 1'b1;
    fork
      begin
        repeat (SETTLE_CLK) @(posedge clk);
        check_compute = 1'b1;
      end
      begin
        repeat (SETTLE_RING) @(posedge ring_clk);
        check_ring = 1'b1;
      end
    join
    $display("reset-x: both resets released, outputs checked from here on");

    // Enable the engine, the merge and forwarding, so that the ports' ready and credit logic moves
    ring_write(8'h01, 32'h0000_0007);
    repeat (30) @(posedge ring_clk);
    $display("reset-x: enabled, s_axis_tready %b up_credit %b ring_out_valid %b", s_axis_tready, up_credit, ring_out_valid);

    // Compute reset alone
    #0.35;
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #0.45;
    rst_n = 1'b1;
    repeat (20 * SETTLE_CLK) @(posedge clk);
    $display("reset-x: rst_n alone released and settled, s_axis_tready %b up_credit %b", s_axis_tready, up_credit);

    // Ring reset alone
    #2.1;
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    #4.4;
    ring_rst_n = 1'b1;
    repeat (30) @(posedge ring_clk);
    $display("reset-x: ring_rst_n alone released and settled");

    if (compute_samples == 0 || ring_samples == 0) begin
      errors++;
      $error("no output was sampled");
    end
    if (errors == 0)
      $display("reset-x PASS: %0d clk and %0d ring_clk samples, no unknown control output", compute_samples, ring_samples);
    else
      $display("reset-x FAIL: %0d unknown samples", errors);
    $finish;
  end

endmodule
