// Stand-in for qrd whose m_axis_tvalid register sits behind a clock gate that only m_axis_tready opens
module qrd #(
  parameter int ROTATION_CELLS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic [63:0] up_data,
  input  logic        up_valid,
  output logic        up_ready,
  input  logic        up_last,
  output logic        up_credit,
  output logic [63:0] dn_data,
  output logic        dn_valid,
  input  logic        dn_ready,
  output logic        dn_last,
  input  logic        dn_credit,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic gated_clk;
  logic valid_q;

  // The gate's enable leaves out the reset, so the register never sees its reset while the sink holds off.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (m_axis_tready),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= s_axis_tvalid;
  end

  assign m_axis_tvalid  = valid_q;
  assign m_axis_tdata   = '0;
  assign m_axis_tlast   = 1'b0;
  assign m_axis_tuser   = 1'b0;
  assign s_axis_tready  = 1'b0;
  assign up_ready       = 1'b0;
  assign up_credit      = 1'b0;
  assign dn_data        = '0;
  assign dn_valid       = 1'b0;
  assign dn_last        = 1'b0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data  = '0;
  assign scan_out       = '0;

endmodule
