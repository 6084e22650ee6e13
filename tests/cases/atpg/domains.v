// Two clocks, two chains of unequal length, a port reset and a mode input held at 0
module domains (core_clk,
    apb_pclk,
    core_rst_n,
    apb_presetn,
    test_mode,
    mbist_mode,
    scan_en,
    a,
    b,
    scan_in,
    scan_out,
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
 input [1:0] scan_in;
 output [1:0] scan_out;
 output z;

 wire d0;
 wire d1;
 wire d2;
 wire q0;
 wire q1;
 wire q2;
 wire quiet;
 wire hi;
 wire se;

 sg13g2_nor2_1 u_d0 (.A(q1),
    .B(a),
    .Y(d0));
 sg13g2_nor2_1 u_d1 (.A(q1),
    .B(b),
    .Y(d1));
 sg13g2_nor2_1 u_quiet (.A(mbist_mode),
    .B(q1),
    .Y(quiet));
 sg13g2_a21oi_1 u_d2 (.A1(quiet),
    .A2(q0),
    .B1(q2),
    .Y(d2));
 sg13g2_a21oi_1 u_z (.A1(q0),
    .A2(a),
    .B1(q1),
    .Y(z));
 sg13g2_buf_1 u_se (.A(scan_en),
    .X(se));
 sg13g2_tiehi u_hi (.L_HI(hi));
 sg13g2_antennanp u_diode (.A(a));
 sg13g2_sdfrbpq_1 \g0$reg  (.Q(q0),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(scan_in[0]),
    .D(d0),
    .SCE(se));
 sg13g2_sdfrbpq_1 \g1$reg  (.Q(q1),
    .CLK(apb_pclk),
    .RESET_B(apb_presetn),
    .SCD(scan_in[1]),
    .D(d1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \g2$reg  (.Q(q2),
    .CLK(core_clk),
    .RESET_B(hi),
    .SCD(q1),
    .D(d2),
    .SCE(se));
 assign scan_out[0] = q0;
 assign scan_out[1] = q2;
endmodule
