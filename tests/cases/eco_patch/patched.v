/* Resynthesised form with the change: y_q takes a AND b AND c, w_q takes NAND(a, d) */
module ffe(clk, scan_en, scan_in, a_in, b_in, c_in, d_in, en_in, q_out, scan_out, mem_out);
  input clk;
  input scan_en;
  input scan_in;
  input a_in;
  input b_in;
  input c_in;
  input d_in;
  input en_in;
  output q_out;
  output scan_out;
  output [1:0] mem_out;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _11_;
  wire _12_;
  wire _13_;
  wire _14_;
  wire _31_;
  wire _33_;
  wire _35_;
  wire _gclk_;
  wire [1:0] wdata;
  ICGx1_ASAP7_75t_R \u_core.u_icg  (
    .GCLK(_gclk_),
    .CLK(clk),
    .ENA(en_in),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.a_q$_DFF_P_  (
    .QN(_01_),
    .CLK(_gclk_),
    .D(a_in)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.b_q$_DFF_P_  (
    .QN(_02_),
    .CLK(_gclk_),
    .D(b_in)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.c_q$_DFF_P_  (
    .QN(_03_),
    .CLK(_gclk_),
    .D(c_in)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.d_q$_DFF_P_  (
    .QN(_04_),
    .CLK(_gclk_),
    .D(d_in)
  );
  INVx1_ASAP7_75t_R _20_ (
    .Y(_11_),
    .A(_01_)
  );
  INVx1_ASAP7_75t_R _21_ (
    .Y(_12_),
    .A(_02_)
  );
  INVx1_ASAP7_75t_R _22_ (
    .Y(_13_),
    .A(_03_)
  );
  INVx1_ASAP7_75t_R _23_ (
    .Y(_14_),
    .A(_04_)
  );
  AND3x1_ASAP7_75t_R _30_ (
    .Y(_31_),
    .A(_11_),
    .B(_12_),
    .C(_13_)
  );
  NAND2x1_ASAP7_75t_R _32_ (
    .Y(_33_),
    .A(_11_),
    .B(_14_)
  );
  XOR2x1_ASAP7_75t_R _34_ (
    .Y(_35_),
    .A(_13_),
    .B(_04_)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.y_q$_DFF_P_  (
    .QN(_05_),
    .CLK(_gclk_),
    .D(_31_)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.w_q$_DFF_P_  (
    .QN(_06_),
    .CLK(_gclk_),
    .D(_33_)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.z_q$_DFF_P_  (
    .QN(_07_),
    .CLK(_gclk_),
    .D(_35_)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.extra_q$_DFF_P_  (
    .QN(_08_),
    .CLK(_gclk_),
    .D(_13_)
  );
  INVx1_ASAP7_75t_R _40_ (
    .Y(q_out),
    .A(_05_)
  );
  assign wdata = { _12_, _11_ };
  tiny_ram \u_core.u_ram  (
    .clk(_gclk_),
    .we_in(en_in),
    .wd_in(wdata),
    .rd_out(mem_out)
  );
  TIELOx1_ASAP7_75t_R _50_ (
    .L(scan_out)
  );
endmodule
