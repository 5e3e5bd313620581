module btf (clk,
    rst_n,
    enable,
    din,
    dout);
 input clk;
 input rst_n;
 input enable;
 input [1:0] din;
 output dout;

 wire clk_root;
 wire gated;
 wire low;
 wire net1;
 wire _000_;
 wire \u_seq.state[0] ;
 wire \u_seq.state[1] ;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clk_root));
 sg13g2_inv_1 clkload0 (.A(clk_root));
 sg13g2_slgcp_1 \u_seq.u_gate.u_cell  (.GATE(enable),
    .SCE(low),
    .CLK(clk_root),
    .GCLK(gated));
 sg13g2_tielo \u_seq.state[0]_1  (.L_LO(low));
 sg13g2_nand2_1 _101_ (.A(din[0]),
    .B(din[1]),
    .Y(_000_));
 sg13g2_sdfrbpq_1 \u_seq.state[0]  (.D(_000_),
    .SCD(low),
    .SCE(low),
    .RESET_B(rst_n),
    .CLK(gated),
    .Q(\u_seq.state[0] ));
 sg13g2_sdfrbpq_1 \u_seq.state[1]  (.D(\u_seq.state[0] ),
    .SCD(low),
    .SCE(low),
    .RESET_B(rst_n),
    .CLK(clk_root),
    .Q(\u_seq.state[1] ));
 sg13g2_buf_1 output1 (.A(\u_seq.state[1] ),
    .X(net1));
 assign dout = net1;
endmodule
