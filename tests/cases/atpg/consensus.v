// One clock, a clock gate and a redundant consensus term (u_t3)
module consensus (core_clk,
    core_rst_n,
    test_mode,
    scan_en,
    a,
    b,
    c,
    en,
    scan_in,
    scan_out,
    y);
 input core_clk;
 input core_rst_n;
 input test_mode;
 input scan_en;
 input a;
 input b;
 input c;
 input en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output y;

 wire t1;
 wire t2;
 wire t3;
 wire na;
 wire r;
 wire n1;
 wire d1;
 wire d2;
 wire q0;
 wire q1;
 wire q2;
 wire rst;
 wire hi1;
 wire hi2;
 wire se;
 wire cclk;
 wire gclk;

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
 sg13g2_and2_1 u_y (.A(q2),
    .B(b),
    .X(y));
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
 sg13g2_sdfrbpq_1 \f2$reg  (.Q(q2),
    .CLK(gclk),
    .RESET_B(hi2),
    .SCD(q1),
    .D(d2),
    .SCE(se));
 sg13g2_buf_1 u_so (.A(q2),
    .X(scan_out[0]));
endmodule
