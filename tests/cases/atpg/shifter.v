// Scan enables on two buffers, and data inputs that read their own chain
module shifter (core_clk,
    core_rst_n,
    test_mode,
    scan_en,
    a,
    b,
    scan_in,
    scan_out,
    y);
 input core_clk;
 input core_rst_n;
 input test_mode;
 input scan_en;
 input a;
 input b;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output y;

 wire se0;
 wire se1;
 wire rst;
 wire ck;
 wire d0;
 wire d1;
 wire d2;
 wire d3;
 wire d4;
 wire d5;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;

 sg13g2_buf_1 u_se0 (.A(scan_en),
    .X(se0));
 sg13g2_buf_1 u_se1 (.A(scan_en),
    .X(se1));
 sg13g2_buf_1 u_rst (.A(core_rst_n),
    .X(rst));
 sg13g2_buf_1 u_ck (.A(core_clk),
    .X(ck));
 sg13g2_nand2_1 u_d0 (.A(a),
    .B(q3),
    .Y(d0));
 sg13g2_xor2_1 u_d1 (.A(q1),
    .B(q2),
    .X(d1));
 sg13g2_mux2_1 u_d2 (.A0(q2),
    .A1(q0),
    .S(b),
    .X(d2));
 sg13g2_nor2_1 u_d3 (.A(q1),
    .B(q5),
    .Y(d3));
 sg13g2_a21oi_1 u_d4 (.A1(q4),
    .A2(a),
    .B1(q3),
    .Y(d4));
 sg13g2_xor2_1 u_d5 (.A(q4),
    .B(q0),
    .X(d5));
 sg13g2_and2_1 u_y (.A(q2),
    .B(q5),
    .X(y));
 sg13g2_sdfrbpq_1 \f0$reg  (.Q(q0),
    .CLK(ck),
    .RESET_B(rst),
    .SCD(scan_in[0]),
    .D(d0),
    .SCE(se0));
 sg13g2_sdfrbpq_1 \f1$reg  (.Q(q1),
    .CLK(ck),
    .RESET_B(rst),
    .SCD(q0),
    .D(d1),
    .SCE(se0));
 sg13g2_sdfrbpq_1 \f2$reg  (.Q(q2),
    .CLK(ck),
    .RESET_B(rst),
    .SCD(q1),
    .D(d2),
    .SCE(se0));
 sg13g2_sdfrbpq_1 \f3$reg  (.Q(q3),
    .CLK(ck),
    .RESET_B(rst),
    .SCD(q2),
    .D(d3),
    .SCE(se1));
 sg13g2_sdfrbpq_1 \f4$reg  (.Q(q4),
    .CLK(ck),
    .RESET_B(rst),
    .SCD(scan_in[1]),
    .D(d4),
    .SCE(se1));
 sg13g2_sdfrbpq_1 \f5$reg  (.Q(q5),
    .CLK(ck),
    .RESET_B(rst),
    .SCD(q4),
    .D(d5),
    .SCE(se1));
 sg13g2_buf_1 u_so0 (.A(q3),
    .X(scan_out[0]));
 sg13g2_buf_1 u_so1 (.A(q5),
    .X(scan_out[1]));
endmodule
