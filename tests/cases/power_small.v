// Small netlist for power_report.py's own tests: a clock buffer and gate,
// two registers of two units, logic between them and port buffers
module power_small (clk,
    en,
    d,
    q);
 input clk;
 input en;
 input [1:0] d;
 output q;

 wire clk_buf;
 wire clk_gated;
 wire net1;
 wire net2;
 wire _01_;
 wire _02_;
 wire q_reg;
 wire \u_b.state ;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clk_buf));
 ICGx1_ASAP7_75t_L \u_a.u_gate.u_icg  (.CLK(clk_buf),
    .ENA(en),
    .SE(1'b0),
    .GCLK(clk_gated));
 BUFx2_ASAP7_75t_R input1 (.A(d[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(d[1]),
    .Y(net2));
 NAND2xp5_ASAP7_75t_R _10_ (.A(net1),
    .B(net2),
    .Y(_01_));
 DFFHQNx1_ASAP7_75t_R \u_a.value$_DFF_P_  (.CLK(clk_gated),
    .D(_01_),
    .QN(\u_b.state ));
 INVx1_ASAP7_75t_R _11_ (.A(\u_b.state ),
    .Y(_02_));
 DFFHQNx1_ASAP7_75t_R \u_b.flag$_DFF_P_  (.CLK(clk_buf),
    .D(_02_),
    .QN(q_reg));
 BUFx2_ASAP7_75t_R output1 (.A(q_reg),
    .Y(q));
 FILLER_ASAP7_75t_L FILLER_0_0 ();
endmodule
