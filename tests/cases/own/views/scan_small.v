module scan_small (clk,
    data_out,
    data_in,
    ring_clk,
    ring_rst_n,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 output data_out;
 input data_in;
 input ring_clk;
 input ring_rst_n;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_gated;
 wire clk_gated_leaf;
 wire clk_leaf;
 wire clk_root;
 wire \core.state[0] ;
 wire \core.state[1] ;
 wire \core.state[2] ;
 wire \core.state[3] ;
 wire enable;
 wire link0;
 wire link1;
 wire link2;
 wire next0;
 wire next1;
 wire next2;
 wire next3;
 wire reset;
 wire \ring.state[0] ;
 wire \ring.state[1] ;
 wire \ring.state[2] ;
 wire ring_clk_leaf;

 sg13g2_slgcp_1 clock_gate (.GATE(enable),
    .SCE(scan_en),
    .CLK(clk_root),
    .GCLK(clk_gated));
 sg13g2_buf_2 clock_gated_leaf (.A(clk_gated),
    .X(clk_gated_leaf));
 sg13g2_buf_1 clock_leaf (.A(clk_root),
    .X(clk_leaf));
 sg13g2_buf_4 clock_root (.X(clk_root),
    .A(clk));
 sg13g2_sdfrbpq_1 \core.state[0]$_DFF_PN0_  (.Q(\core.state[0] ),
    .CLK(clk_leaf),
    .RESET_B(reset),
    .SCD(scan_in[0]),
    .D(next0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \core.state[1]$_DFF_PN0_  (.Q(\core.state[1] ),
    .CLK(clk_root),
    .RESET_B(reset),
    .SCD(link0),
    .D(next1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \core.state[2]$_DFF_PN0_  (.Q(\core.state[2] ),
    .CLK(clk_gated_leaf),
    .RESET_B(reset),
    .SCD(link1),
    .D(next2),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \core.state[3]$_DFF_PN0_  (.Q(\core.state[3] ),
    .CLK(clk_gated),
    .RESET_B(reset),
    .SCD(\core.state[2] ),
    .D(next3),
    .SCE(scan_en));
 sg13g2_tielo gate_tie (.L_LO(enable));
 sg13g2_buf_1 link0_buffer (.A(\core.state[0] ),
    .X(link0));
 sg13g2_dlygate4sd3_1 link1_delay (.A(\core.state[1] ),
    .X(link1));
 sg13g2_buf_1 link2_buffer (.A(\ring.state[0] ),
    .X(link2));
 sg13g2_xor2_1 logic0 (.B(\core.state[3] ),
    .A(data_in),
    .X(next0));
 sg13g2_nand2_1 logic1 (.Y(next1),
    .A(\core.state[0] ),
    .B(data_in));
 sg13g2_inv_1 logic2 (.Y(next2),
    .A(\core.state[1] ));
 sg13g2_nor2_1 logic3 (.A(\core.state[2] ),
    .B(\ring.state[2] ),
    .Y(next3));
 sg13g2_buf_2 reset_buffer (.A(rst_n),
    .X(reset));
 sg13g2_sdfrbpq_1 \ring.state[0]$_DFF_PN0_  (.Q(\ring.state[0] ),
    .CLK(ring_clk_leaf),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[1]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \ring.state[1]$_DFF_PN0_  (.Q(\ring.state[1] ),
    .CLK(ring_clk_leaf),
    .RESET_B(ring_rst_n),
    .SCD(link2),
    .D(\ring.state[0] ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \ring.state[2]$_DFF_PN0_  (.Q(\ring.state[2] ),
    .CLK(ring_clk),
    .RESET_B(ring_rst_n),
    .SCD(\ring.state[1] ),
    .D(\ring.state[1] ),
    .SCE(scan_en));
 sg13g2_buf_1 ring_clock_leaf (.A(ring_clk),
    .X(ring_clk_leaf));
 sg13g2_buf_2 scan_out0_buffer (.A(\core.state[3] ),
    .X(scan_out[0]));
 assign data_out = \core.state[3] ;
 assign scan_out[1] = \ring.state[2] ;
endmodule
