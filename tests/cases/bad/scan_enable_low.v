// Two flops a chain, and the second flop of chain 5 has its scan enable tied low
module qrd (clk,
    rst_n,
    s_axis_tdata,
    s_axis_tvalid,
    s_axis_tready,
    s_axis_tlast,
    s_axis_tuser,
    m_axis_tdata,
    m_axis_tvalid,
    m_axis_tready,
    m_axis_tlast,
    m_axis_tuser,
    up_data,
    up_valid,
    up_ready,
    up_last,
    up_credit,
    dn_data,
    dn_valid,
    dn_ready,
    dn_last,
    dn_credit,
    ring_clk,
    ring_rst_n,
    ring_in_valid,
    ring_in_data,
    ring_out_valid,
    ring_out_data,
    scan_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input [63:0] s_axis_tdata;
 input s_axis_tvalid;
 output s_axis_tready;
 input s_axis_tlast;
 input s_axis_tuser;
 output [63:0] m_axis_tdata;
 output m_axis_tvalid;
 input m_axis_tready;
 output m_axis_tlast;
 output m_axis_tuser;
 input [63:0] up_data;
 input up_valid;
 output up_ready;
 input up_last;
 output up_credit;
 output [63:0] dn_data;
 output dn_valid;
 input dn_ready;
 output dn_last;
 input dn_credit;
 input ring_clk;
 input ring_rst_n;
 input ring_in_valid;
 input [47:0] ring_in_data;
 output ring_out_valid;
 output [47:0] ring_out_data;
 input scan_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire chain0_first;
 wire chain0_second;
 wire chain1_first;
 wire chain1_second;
 wire chain2_first;
 wire chain2_second;
 wire chain3_first;
 wire chain3_second;
 wire chain4_first;
 wire chain4_second;
 wire chain5_first;
 wire chain5_second;
 wire chain6_first;
 wire chain6_second;
 wire chain7_first;
 wire chain7_second;
 wire chain8_first;
 wire chain8_second;
 wire chain9_first;
 wire chain9_second;
 wire chain10_first;
 wire chain10_second;
 wire chain11_first;
 wire chain11_second;
 wire chain12_first;
 wire chain12_second;
 wire chain13_first;
 wire chain13_second;
 wire chain14_first;
 wire chain14_second;
 wire chain15_first;
 wire chain15_second;
 SDFHx1_ASAP7_75t_L chain0_first_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_first));
 SDFHx1_ASAP7_75t_SL chain0_second_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_first), .QN(chain0_second));
 BUFx2_ASAP7_75t_L chain0_out (.A(chain0_second), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L chain1_first_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_first));
 SDFHx1_ASAP7_75t_SL chain1_second_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_first), .QN(chain1_second));
 BUFx2_ASAP7_75t_L chain1_out (.A(chain1_second), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L chain2_first_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_first));
 SDFHx1_ASAP7_75t_SL chain2_second_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_first), .QN(chain2_second));
 BUFx2_ASAP7_75t_L chain2_out (.A(chain2_second), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_L chain3_first_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_first));
 SDFHx1_ASAP7_75t_SL chain3_second_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_first), .QN(chain3_second));
 BUFx2_ASAP7_75t_L chain3_out (.A(chain3_second), .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_L chain4_first_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_first));
 SDFHx1_ASAP7_75t_SL chain4_second_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_first), .QN(chain4_second));
 BUFx2_ASAP7_75t_L chain4_out (.A(chain4_second), .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_L chain5_first_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_first));
 SDFHx1_ASAP7_75t_SL chain5_second_q (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(chain5_first), .QN(chain5_second));
 BUFx2_ASAP7_75t_L chain5_out (.A(chain5_second), .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_L chain6_first_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_first));
 SDFHx1_ASAP7_75t_SL chain6_second_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_first), .QN(chain6_second));
 BUFx2_ASAP7_75t_L chain6_out (.A(chain6_second), .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_L chain7_first_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_first));
 SDFHx1_ASAP7_75t_SL chain7_second_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain7_first), .QN(chain7_second));
 BUFx2_ASAP7_75t_L chain7_out (.A(chain7_second), .Y(scan_out[7]));
 SDFHx1_ASAP7_75t_L chain8_first_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_first));
 SDFHx1_ASAP7_75t_SL chain8_second_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain8_first), .QN(chain8_second));
 BUFx2_ASAP7_75t_L chain8_out (.A(chain8_second), .Y(scan_out[8]));
 SDFHx1_ASAP7_75t_L chain9_first_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_first));
 SDFHx1_ASAP7_75t_SL chain9_second_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain9_first), .QN(chain9_second));
 BUFx2_ASAP7_75t_L chain9_out (.A(chain9_second), .Y(scan_out[9]));
 SDFHx1_ASAP7_75t_L chain10_first_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_first));
 SDFHx1_ASAP7_75t_SL chain10_second_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain10_first), .QN(chain10_second));
 BUFx2_ASAP7_75t_L chain10_out (.A(chain10_second), .Y(scan_out[10]));
 SDFHx1_ASAP7_75t_L chain11_first_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_first));
 SDFHx1_ASAP7_75t_SL chain11_second_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain11_first), .QN(chain11_second));
 BUFx2_ASAP7_75t_L chain11_out (.A(chain11_second), .Y(scan_out[11]));
 SDFHx1_ASAP7_75t_L chain12_first_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_first));
 SDFHx1_ASAP7_75t_SL chain12_second_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain12_first), .QN(chain12_second));
 BUFx2_ASAP7_75t_L chain12_out (.A(chain12_second), .Y(scan_out[12]));
 SDFHx1_ASAP7_75t_L chain13_first_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_first));
 SDFHx1_ASAP7_75t_SL chain13_second_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain13_first), .QN(chain13_second));
 BUFx2_ASAP7_75t_L chain13_out (.A(chain13_second), .Y(scan_out[13]));
 SDFHx1_ASAP7_75t_L chain14_first_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_first));
 SDFHx1_ASAP7_75t_SL chain14_second_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain14_first), .QN(chain14_second));
 BUFx2_ASAP7_75t_L chain14_out (.A(chain14_second), .Y(scan_out[14]));
 SDFHx1_ASAP7_75t_L chain15_first_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_first));
 SDFHx1_ASAP7_75t_SL chain15_second_q (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain15_first), .QN(chain15_second));
 BUFx2_ASAP7_75t_L chain15_out (.A(chain15_second), .Y(scan_out[15]));
endmodule
