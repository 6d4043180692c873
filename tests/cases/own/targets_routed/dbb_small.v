module dbb_small (clk, rst_n, rx_i, rx_q, rx_valid, agc_gain, byte_data, byte_valid, byte_ready, ring_clk, ring_rst_n,
  ring_in, ring_shift, ring_capture, ring_update, ring_out, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input [5:0] rx_i;
  input [5:0] rx_q;
  input rx_valid;
  output [5:0] agc_gain;
  output [7:0] byte_data;
  output byte_valid;
  input byte_ready;
  input ring_clk;
  input ring_rst_n;
  input ring_in;
  input ring_shift;
  input ring_capture;
  input ring_update;
  output ring_out;
  input scan_en;
  input test_mode;
  input [8:0] scan_in;
  output [8:0] scan_out;
  wire clk_root;
  wire reset;
  wire \core.valid ;
  wire \core.ready ;
  wire scan_out0_gated;
  wire ring_enable;
  wire ring_next;

  sg13g2_buf_4 clock_root (.A(clk), .X(clk_root));
  sg13g2_or2_1 reset_gate (.A(rst_n), .B(test_mode), .X(reset));

  sg13g2_sdfrbpq_1 \core.valid$_DFF_PN0_  (.Q(\core.valid ), .CLK(clk_root), .RESET_B(reset), .SCD(scan_in[0]), .D(rx_valid), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \core.ready$_DFF_PN0_  (.Q(\core.ready ), .CLK(clk_root), .RESET_B(reset), .SCD(\core.valid ), .D(byte_ready), .SCE(scan_en));
  sg13g2_and2_1 scan_out0_gate (.A(\core.ready ), .B(scan_en), .X(scan_out0_gated));
  sg13g2_buf_2 scan_out0_buffer (.A(scan_out0_gated), .X(scan_out[0]));

  sg13g2_xor2_1 gain0 (.A(rx_i[0]), .B(rx_q[0]), .X(agc_gain[0]));
  sg13g2_xor2_1 gain1 (.A(rx_i[1]), .B(rx_q[1]), .X(agc_gain[1]));
  sg13g2_xor2_1 gain2 (.A(rx_i[2]), .B(rx_q[2]), .X(agc_gain[2]));
  sg13g2_xor2_1 gain3 (.A(rx_i[3]), .B(rx_q[3]), .X(agc_gain[3]));
  sg13g2_xor2_1 gain4 (.A(rx_i[4]), .B(rx_q[4]), .X(agc_gain[4]));
  sg13g2_xor2_1 gain5 (.A(rx_i[5]), .B(rx_q[5]), .X(agc_gain[5]));

  sg13g2_nand2_1 data0 (.A(rx_i[0]), .B(\core.valid ), .Y(byte_data[0]));
  sg13g2_nand2_1 data1 (.A(rx_i[1]), .B(\core.valid ), .Y(byte_data[1]));
  sg13g2_nand2_1 data2 (.A(rx_i[2]), .B(\core.valid ), .Y(byte_data[2]));
  sg13g2_nand2_1 data3 (.A(rx_i[3]), .B(\core.valid ), .Y(byte_data[3]));
  sg13g2_nand2_1 data4 (.A(rx_i[4]), .B(\core.valid ), .Y(byte_data[4]));
  sg13g2_nand2_1 data5 (.A(rx_i[5]), .B(\core.valid ), .Y(byte_data[5]));
  sg13g2_nand2_1 data6 (.A(rx_q[0]), .B(\core.ready ), .Y(byte_data[6]));
  sg13g2_nand2_1 data7 (.A(rx_q[1]), .B(\core.ready ), .Y(byte_data[7]));
  sg13g2_and2_1 valid_gate (.A(\core.valid ), .B(\core.ready ), .X(byte_valid));

  sg13g2_buf_1 scan_link1 (.A(scan_in[1]), .X(scan_out[1]));
  sg13g2_buf_1 scan_link2 (.A(scan_in[2]), .X(scan_out[2]));
  sg13g2_buf_1 scan_link3 (.A(scan_in[3]), .X(scan_out[3]));
  sg13g2_buf_1 scan_link4 (.A(scan_in[4]), .X(scan_out[4]));
  sg13g2_buf_1 scan_link5 (.A(scan_in[5]), .X(scan_out[5]));
  sg13g2_buf_1 scan_link6 (.A(scan_in[6]), .X(scan_out[6]));
  sg13g2_buf_1 scan_link7 (.A(scan_in[7]), .X(scan_out[7]));

  sg13g2_or3_1 ring_select (.A(ring_shift), .B(ring_capture), .C(ring_update), .X(ring_enable));
  sg13g2_and2_1 ring_gate (.A(ring_in), .B(ring_enable), .X(ring_next));
  sg13g2_sdfrbpq_1 \ring.state$_DFF_PN0_  (.Q(ring_out), .CLK(ring_clk), .RESET_B(ring_rst_n), .SCD(scan_in[8]), .D(ring_next), .SCE(scan_en));
  sg13g2_and2_1 scan_out8_gate (.A(ring_out), .B(scan_en), .X(scan_out[8]));
endmodule
