// Shift testbench for the scan-stitched qrd netlist
`timescale 1ns/10ps

module scan_sim_tb;

  `include "scan_sim_setup.svh"

  logic        clk = 1'b0;
  logic [15:0] scan_in = '1;
  wire  [15:0] scan_out;

  qrd dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .up_data       (64'd0),
    .up_valid      (1'b0),
    .up_ready      (),
    .up_last       (1'b0),
    .up_credit     (),
    .dn_data       (),
    .dn_valid      (),
    .dn_ready      (1'b0),
    .dn_last       (),
    .dn_credit     (1'b0),
    .ring_clk      (1'b0),
    .ring_rst_n    (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_data  (48'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Rising edges at a quarter period after each sample, so flop outputs have settled when they are read.
  initial begin
    #(PERIOD / 2);
    forever begin
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // Chain k shifts ones for PRELOAD + k cycles and then 0011 repeated.
  function automatic logic pattern_bit(int chain, int cycle);
    int start;
    start = PRELOAD + chain;
    if (cycle < start)
      return 1'b1;
    return ((cycle - start) % 4) >= 2;
  endfunction

  initial begin
    #(PERIOD / 4);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $display("SHIFT %0d %b", cycle, scan_out);
      for (int chain = 0; chain < 16; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
      #(PERIOD);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
