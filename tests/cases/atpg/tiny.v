// Two clocks, two chains, a clock gate and a redundant consensus term (u_t3)
module tiny (core_clk,
    apb_pclk,
    core_rst_n,
    apb_presetn,
    test_mode,
    mbist_mode,
    scan_en,
    a,
    b,
    c,
    en,
    scan_in,
    scan_out,
    y,
    z);
 input core_clk;
 input apb_pclk;
 input core_rst_n;
 input apb_presetn;
 input test_mode;
 input mbist_mode;
 input scan_en;
 input a;
 input b;
 input c;
 input en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output y;
 output z;

 wire t1;
 wire t2;
 wire t3;
 wire na;
 wire r;
 wire n1;
 wire d1;
 wire d2;
 wire d3;
 wire d4;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire rst;
 wire hi1;
 wire hi2;
 wire hi3;
 wire se;
 wire cclk;
 wire gclk;
 wire quiet;

 sg13g2_and2_1 u_t1 (.A(a),
    .B(b),
    .X(t1));
 sg13g2_inv_1 u_na (.A(a),
    .Y(na));
 sg13g2_and2_1 u_t2 (.A(na),
    .B(c),
    .X(t2));
 sg13g2_and2_1 u_t3 (.A(b),
    .B(c),
    .X(t3));
 sg13g2_or3_1 u_r (.A(t1),
    .B(t2),
    .C(t3),
    .X(r));
 sg13g2_nand2_1 u_n1 (.A(q0),
    .B(c),
    .Y(n1));
 sg13g2_xor2_1 u_d1 (.A(n1),
    .B(q1),
    .X(d1));
 sg13g2_mux2_1 u_d2 (.A0(q2),
    .A1(r),
    .S(en),
    .X(d2));
 sg13g2_nor2_1 u_d3 (.A(q3),
    .B(b),
    .Y(d3));
 sg13g2_nor2_1 u_quiet (.A(mbist_mode),
    .B(q2),
    .Y(quiet));
 sg13g2_a21oi_1 u_d4 (.A1(quiet),
    .A2(q1),
    .B1(q4),
    .Y(d4));
 sg13g2_and2_1 u_y (.A(q2),
    .B(b),
    .X(y));
 sg13g2_a21oi_1 u_z (.A1(q0),
    .A2(a),
    .B1(q3),
    .Y(z));
 sg13g2_buf_1 u_rst (.A(core_rst_n),
    .X(rst));
 sg13g2_buf_1 u_se (.A(scan_en),
    .X(se));
 sg13g2_buf_1 u_cclk (.A(core_clk),
    .X(cclk));
 sg13g2_slgcp_1 u_gate (.GATE(en),
    .SCE(test_mode),
    .CLK(cclk),
    .GCLK(gclk));
 sg13g2_tiehi u_hi1 (.L_HI(hi1));
 sg13g2_tiehi u_hi2 (.L_HI(hi2));
 sg13g2_tiehi u_hi3 (.L_HI(hi3));
 sg13g2_antennanp u_diode (.A(a));
 sg13g2_sdfrbpq_1 \f0$reg  (.Q(q0),
    .CLK(cclk),
    .RESET_B(rst),
    .SCD(scan_in[0]),
    .D(r),
    .SCE(se));
 sg13g2_sdfrbpq_1 \f1$reg  (.Q(q1),
    .CLK(cclk),
    .RESET_B(hi1),
    .SCD(q0),
    .D(d1),
    .SCE(se));
 sg13g2_buf_1 u_so0 (.A(q1),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 \f2$reg  (.Q(q2),
    .CLK(gclk),
    .RESET_B(hi2),
    .SCD(scan_in[1]),
    .D(d2),
    .SCE(se));
 sg13g2_sdfrbpq_1 \f3$reg  (.Q(q3),
    .CLK(apb_pclk),
    .RESET_B(apb_presetn),
    .SCD(q2),
    .D(d3),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \f4$reg  (.Q(q4),
    .CLK(cclk),
    .RESET_B(hi3),
    .SCD(q3),
    .D(d4),
    .SCE(se));
 assign scan_out[1] = q4;
endmodule
