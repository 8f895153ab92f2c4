// ---------------------------------------------------------------------
// scan_proof_cluster_se_gated.v   u_node3 scan_en through an AND gate
// ---------------------------------------------------------------------

module prec_cluster (clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [7:0] data_in;
 output [3:0] data_out;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire se_top;
 wire se_node0;
 wire se_node1;
 wire se_node2_n;
 wire se_node2;
 wire se_node3;
 wire \scan_chain[7] ;
 wire \scan_chain[6] ;
 wire \scan_chain[5] ;
 wire \scan_chain[4] ;
 wire \scan_chain[3] ;
 wire \scan_chain[2] ;
 wire \scan_chain[1] ;
 wire \scan_chain[0] ;
 wire \scan_chain[15] ;
 wire \scan_chain[14] ;
 wire \scan_chain[13] ;
 wire \scan_chain[12] ;
 wire \scan_chain[11] ;
 wire \scan_chain[10] ;
 wire \scan_chain[9] ;
 wire \scan_chain[8] ;
 wire \scan_chain[23] ;
 wire \scan_chain[22] ;
 wire \scan_chain[21] ;
 wire \scan_chain[20] ;
 wire \scan_chain[19] ;
 wire \scan_chain[18] ;
 wire \scan_chain[17] ;
 wire \scan_chain[16] ;

 // Enable feed
 BUFx12f_ASAP7_75t_R wire1 (.A(scan_en),
    .Y(se_top));
 BUFx6f_ASAP7_75t_L load_slew2 (.A(se_top),
    .Y(se_node0));
 BUFx6f_ASAP7_75t_L load_slew3 (.A(se_top),
    .Y(se_node1));
 INVx3_ASAP7_75t_R load_slew4 (.A(se_top),
    .Y(se_node2_n));
 INVx3_ASAP7_75t_R load_slew5 (.A(se_node2_n),
    .Y(se_node2));
 AND2x2_ASAP7_75t_R \u_sequencer/_7_  (.A(se_node1),
    .B(data_in[3]),
    .Y(se_node3));

 // Nodes
 prec_node u_node0 (.clk(clk),
    .scan_en(se_node0),
    .data_in(data_in),
    .data_out(data_out[0]),
    .scan_in(scan_in),
    .scan_out({\scan_chain[7] ,
    \scan_chain[6] ,
    \scan_chain[5] ,
    \scan_chain[4] ,
    \scan_chain[3] ,
    \scan_chain[2] ,
    \scan_chain[1] ,
    \scan_chain[0] }));
 prec_node u_node1 (.clk(clk),
    .scan_en(se_node1),
    .data_in(data_in),
    .data_out(data_out[1]),
    .scan_in({\scan_chain[7] ,
    \scan_chain[6] ,
    \scan_chain[5] ,
    \scan_chain[4] ,
    \scan_chain[3] ,
    \scan_chain[2] ,
    \scan_chain[1] ,
    \scan_chain[0] }),
    .scan_out({\scan_chain[15] ,
    \scan_chain[14] ,
    \scan_chain[13] ,
    \scan_chain[12] ,
    \scan_chain[11] ,
    \scan_chain[10] ,
    \scan_chain[9] ,
    \scan_chain[8] }));
 prec_node u_node2 (.clk(clk),
    .scan_en(se_node2),
    .data_in(data_in),
    .data_out(data_out[2]),
    .scan_in({\scan_chain[15] ,
    \scan_chain[14] ,
    \scan_chain[13] ,
    \scan_chain[12] ,
    \scan_chain[11] ,
    \scan_chain[10] ,
    \scan_chain[9] ,
    \scan_chain[8] }),
    .scan_out({\scan_chain[23] ,
    \scan_chain[22] ,
    \scan_chain[21] ,
    \scan_chain[20] ,
    \scan_chain[19] ,
    \scan_chain[18] ,
    \scan_chain[17] ,
    \scan_chain[16] }));
 prec_node u_node3 (.clk(clk),
    .scan_en(se_node3),
    .data_in(data_in),
    .data_out(data_out[3]),
    .scan_in({\scan_chain[23] ,
    \scan_chain[22] ,
    \scan_chain[21] ,
    \scan_chain[20] ,
    \scan_chain[19] ,
    \scan_chain[18] ,
    \scan_chain[17] ,
    \scan_chain[16] }),
    .scan_out(scan_out));
endmodule
