// Routed form: scan flops on one chain, a clock gate and its copy, a spare flop and spare gate
module ffe (a_in,
    b_in,
    c_in,
    clk,
    d_in,
    en_in,
    scan_en,
    scan_in,
    q_out,
    scan_out,
    mem_out);
 input a_in;
 input b_in;
 input c_in;
 input clk;
 input d_in;
 input en_in;
 input scan_en;
 input scan_in;
 output q_out;
 output scan_out;
 output [1:0] mem_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire gclk;
 wire \u_core.u_icg_copy1_clock ;
 wire qn_a;
 wire qn_b;
 wire qn_c;
 wire qn_d;
 wire qn_y;
 wire qn_w;
 wire qn_z;
 wire a_q;
 wire b_q;
 wire c_q;
 wire y_d;
 wire z_d;
 wire mem0;
 wire mem1;
 wire tie_lo;
 wire spare_nand_0_y;

 BUFx2_ASAP7_75t_R input1 (.A(a_in),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(b_in),
    .Y(net2));
 BUFx2_ASAP7_75t_R input3 (.A(c_in),
    .Y(net3));
 BUFx2_ASAP7_75t_R input4 (.A(d_in),
    .Y(net4));
 BUFx2_ASAP7_75t_R input5 (.A(en_in),
    .Y(net5));
 BUFx2_ASAP7_75t_R input6 (.A(scan_en),
    .Y(net6));
 ICGx1_ASAP7_75t_R \u_core.u_icg  (.GCLK(gclk),
    .CLK(clk),
    .ENA(net5),
    .SE(net6));
 ICGx1_ASAP7_75t_R \u_core.u_icg_copy1  (.GCLK(\u_core.u_icg_copy1_clock ),
    .CLK(clk),
    .ENA(net5),
    .SE(net6));
 SDFHx1_ASAP7_75t_R \u_core.a_q$_DFF_P_  (.CLK(gclk),
    .QN(qn_a),
    .D(net1),
    .SE(net6),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \u_core.b_q$_DFF_P_  (.CLK(gclk),
    .QN(qn_b),
    .D(net2),
    .SE(net6),
    .SI(qn_a));
 SDFHx1_ASAP7_75t_R \u_core.c_q$_DFF_P_  (.CLK(gclk),
    .QN(qn_c),
    .D(net3),
    .SE(net6),
    .SI(qn_b));
 SDFHx1_ASAP7_75t_R \u_core.d_q$_DFF_P_  (.CLK(gclk),
    .QN(qn_d),
    .D(net4),
    .SE(net6),
    .SI(qn_c));
 INVx1_ASAP7_75t_R _10_ (.A(qn_a),
    .Y(a_q));
 INVx1_ASAP7_75t_R _11_ (.A(qn_b),
    .Y(b_q));
 INVx1_ASAP7_75t_R _12_ (.A(qn_c),
    .Y(c_q));
 OR2x2_ASAP7_75t_R _13_ (.A(a_q),
    .B(b_q),
    .Y(y_d));
 XOR2x1_ASAP7_75t_R _14_ (.A(c_q),
    .B(qn_d),
    .Y(z_d));
 SDFHx1_ASAP7_75t_R \u_core.y_q$_DFF_P_  (.CLK(gclk),
    .QN(qn_y),
    .D(y_d),
    .SE(net6),
    .SI(qn_d));
 SDFHx1_ASAP7_75t_R \u_core.w_q$_DFF_P_  (.CLK(gclk),
    .QN(qn_w),
    .D(a_q),
    .SE(net6),
    .SI(qn_y));
 SDFHx1_ASAP7_75t_R \u_core.z_q$_DFF_P_  (.CLK(\u_core.u_icg_copy1_clock ),
    .QN(qn_z),
    .D(z_d),
    .SE(net6),
    .SI(qn_w));
 INVx1_ASAP7_75t_R output1 (.A(qn_y),
    .Y(q_out));
 BUFx2_ASAP7_75t_R output2 (.A(qn_z),
    .Y(scan_out));
 tiny_ram \u_core.u_ram  (.clk(gclk),
    .we_in(net5),
    .wd_in({b_q,
    a_q}),
    .rd_out({mem1,
    mem0}));
 BUFx2_ASAP7_75t_R output3 (.A(mem0),
    .Y(mem_out[0]));
 BUFx2_ASAP7_75t_R output4 (.A(mem1),
    .Y(mem_out[1]));
 TIELOx1_ASAP7_75t_R tie_lo_0 (.L(tie_lo));
 SDFHx1_ASAP7_75t_R spare_0 (.CLK(clk),
    .D(tie_lo),
    .SE(tie_lo),
    .SI(tie_lo));
 NAND2x1_ASAP7_75t_R spare_nand_0 (.A(tie_lo),
    .B(tie_lo),
    .Y(spare_nand_0_y));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
