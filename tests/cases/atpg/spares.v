// A spare cluster beside two scan flops, one spare inverter put to use, and a register held in reset
module spares (core_clk,
    core_rst_n,
    test_mode,
    scan_en,
    a,
    b,
    scan_in,
    scan_out,
    y,
    z);
 input core_clk;
 input core_rst_n;
 input test_mode;
 input scan_en;
 input a;
 input b;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output y;
 output z;

 wire cclk;
 wire rst;
 wire se;
 wire x;
 wire nx;
 wire n;
 wire q0;
 wire q1;
 wire lo;
 wire h;
 wire spare_x0y0_tielo_0_net;
 wire spare_x0y0_tielo_1_net;
 wire spare_x0y0_tiehi_0_net;

 sg13g2_buf_1 u_cclk (.A(core_clk),
    .X(cclk));
 sg13g2_buf_1 u_rst (.A(core_rst_n),
    .X(rst));
 sg13g2_buf_1 u_se (.A(scan_en),
    .X(se));
 sg13g2_xor2_1 u_x (.A(a),
    .B(q1),
    .X(x));
 sg13g2_inv_1 spare_x0y0_inv_1 (.A(x),
    .Y(nx));
 sg13g2_sdfrbpq_1 \f0$reg  (.Q(q0),
    .CLK(cclk),
    .RESET_B(rst),
    .SCD(scan_in[0]),
    .D(nx),
    .SCE(se));
 sg13g2_nand2_1 u_n (.A(q0),
    .B(b),
    .Y(n));
 sg13g2_sdfrbpq_1 \f1$reg  (.Q(q1),
    .CLK(cclk),
    .RESET_B(rst),
    .SCD(q0),
    .D(n),
    .SCE(se));
 sg13g2_and2_1 u_y (.A(q1),
    .B(a),
    .X(y));
 sg13g2_buf_1 u_so (.A(q1),
    .X(scan_out[0]));
 sg13g2_tielo u_lo (.L_LO(lo));
 sg13g2_dfrbp_1 u_held (.Q(h),
    .CLK(cclk),
    .RESET_B(lo),
    .D(a));
 sg13g2_nor2_1 u_z (.A(h),
    .B(b),
    .Y(z));
 sg13g2_dfrbp_1 spare_x0y0_dff_0 (.CLK(cclk),
    .RESET_B(spare_x0y0_tielo_0_net),
    .D(spare_x0y0_tielo_0_net));
 sg13g2_mux2_1 spare_x0y0_mux2_0 (.A0(spare_x0y0_tielo_0_net),
    .A1(spare_x0y0_tielo_0_net),
    .S(spare_x0y0_tielo_0_net));
 sg13g2_buf_2 spare_x0y0_buf_0 (.A(spare_x0y0_tielo_0_net));
 sg13g2_nand2_1 spare_x0y0_nand2_0 (.A(spare_x0y0_tiehi_0_net),
    .B(spare_x0y0_tiehi_0_net));
 sg13g2_nand2_1 spare_x0y0_nand2_1 (.A(spare_x0y0_tiehi_0_net),
    .B(spare_x0y0_tiehi_0_net));
 sg13g2_nor2_1 spare_x0y0_nor2_0 (.A(spare_x0y0_tielo_0_net),
    .B(spare_x0y0_tielo_0_net));
 sg13g2_nor2_1 spare_x0y0_nor2_1 (.A(spare_x0y0_tielo_1_net),
    .B(spare_x0y0_tielo_1_net));
 sg13g2_inv_1 spare_x0y0_inv_0 (.A(spare_x0y0_tielo_1_net));
 sg13g2_a21oi_1 spare_x0y0_aoi21_0 (.A1(spare_x0y0_tielo_1_net),
    .A2(spare_x0y0_tielo_1_net),
    .B1(spare_x0y0_tielo_1_net));
 sg13g2_o21ai_1 spare_x0y0_oai21_0 (.A1(spare_x0y0_tiehi_0_net),
    .A2(spare_x0y0_tiehi_0_net),
    .B1(spare_x0y0_tiehi_0_net));
 sg13g2_tielo spare_x0y0_tielo_0 (.L_LO(spare_x0y0_tielo_0_net));
 sg13g2_tielo spare_x0y0_tielo_1 (.L_LO(spare_x0y0_tielo_1_net));
 sg13g2_tiehi spare_x0y0_tiehi_0 (.L_HI(spare_x0y0_tiehi_0_net));
endmodule
