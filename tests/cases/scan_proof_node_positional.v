// ---------------------------------------------------------------------
// scan_proof_node_positional.v   a hold buffer connected by position
// ---------------------------------------------------------------------

module prec_node (clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [7:0] data_in;
 output data_out;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire se_root;
 wire se_low_n;
 wire se_low;
 wire se_high;
 wire gated_clk;
 wire hold_0;
 wire hold_1;
 wire hold_4;
 wire hold_4_n;
 wire hold_4_p;
 wire input_7;
 wire \u_chain/d_5 ;
 wire \u_chain/q_all ;

 // Enable tree
 BUFx4f_ASAP7_75t_R load_slew1 (.A(scan_en),
    .Y(se_root));
 INVx2_ASAP7_75t_R se_invert1 (.A(se_root),
    .Y(se_low_n));
 INVx2_ASAP7_75t_L se_invert2 (.A(se_low_n),
    .Y(se_low));
 HB1xp67_ASAP7_75t_R hold20 (.A(se_root),
    .Y(se_high));
 ICGx1_ASAP7_75t_R \u_gate/u_cell  (.CLK(clk),
    .ENA(data_in[0]),
    .SE(se_root),
    .GCLK(gated_clk));

 // Scan entries
 BUFx2_ASAP7_75t_R hold10 (.A(scan_in[0]),
    .Y(hold_0));
 HB1xp67_ASAP7_75t_R hold11 (scan_in[1],
    hold_1);
 BUFx2_ASAP7_75t_R hold12 (.A(scan_in[4]),
    .Y(hold_4));
 INVx1_ASAP7_75t_R hold13 (.A(hold_4),
    .Y(hold_4_n));
 INVx1_ASAP7_75t_R hold14 (.A(hold_4_n),
    .Y(hold_4_p));
 BUFx2_ASAP7_75t_L input7 (.A(scan_in[7]),
    .Y(input_7));

 // Chain heads
 SDFHx1_ASAP7_75t_R \u_chain/q[0]$_DFF_P_  (.CLK(clk),
    .D(data_in[0]),
    .QN(scan_out[0]),
    .SE(se_root),
    .SI(hold_0));
 SDFHx1_ASAP7_75t_R \u_chain/q[1]$_DFF_P_  (.CLK(clk),
    .D(data_in[1]),
    .QN(scan_out[1]),
    .SE(se_low),
    .SI(hold_1));
 SDFHx1_ASAP7_75t_R \u_chain/q[2]$_DFF_P_  (.CLK(clk),
    .D(data_in[2]),
    .QN(scan_out[2]),
    .SE(se_high),
    .SI(scan_in[2]));
 SDFHx2_ASAP7_75t_L \u_chain/q[3]$_DFF_P_  (.CLK(gated_clk),
    .D(data_in[3]),
    .QN(scan_out[3]),
    .SE(se_low),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \u_chain/q[4]$_DFF_P_  (.CLK(clk),
    .D(data_in[4]),
    .QN(scan_out[4]),
    .SE(se_root),
    .SI(hold_4_p));
 SDFHx1_ASAP7_75t_R \u_chain/q[5]$_DFF_P_  (.CLK(clk),
    .D(\u_chain/d_5 ),
    .QN(scan_out[5]),
    .SE(se_high),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \u_chain/q[6]$_DFF_P_  (.CLK(clk),
    .D(data_in[6]),
    .QN(scan_out[6]),
    .SE(se_low),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \u_chain/q[7]$_DFF_P_  (.CLK(clk),
    .D(data_in[7]),
    .QN(scan_out[7]),
    .SE(se_root),
    .SI(input_7));

 // Functional logic
 NAND2xp5_ASAP7_75t_R \u_chain/_12_  (.A(data_in[5]),
    .B(scan_out[0]),
    .Y(\u_chain/d_5 ));
 AND2x2_ASAP7_75t_R \u_chain/_13_  (.A(scan_out[6]),
    .B(scan_out[7]),
    .Y(\u_chain/q_all ));
 assign data_out = \u_chain/q_all ;
endmodule
