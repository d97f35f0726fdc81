module pea_cluster (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire gated_clk;
 wire low;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q6;
 wire q7;
 wire si2;
 wire si3;
 wire \scan_out[3]_buffered ;

 TIELOx1_ASAP7_75t_L tie_low (.L(low));
 ICGx1_ASAP7_75t_R clock_gate (.GCLK(gated_clk),
    .ENA(low),
    .SE(scan_en),
    .CLK(clk));
 SDFHx1_ASAP7_75t_L \flop[0]  (.CLK(clk),
    .QN(q0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \flop[1]  (.CLK(clk),
    .QN(scan_out[0]),
    .D(q0),
    .SE(scan_en),
    .SI(q0));
 BUFx2_ASAP7_75t_R chain_buffer (.A(scan_in[1]),
    .Y(si2));
 SDFHx1_ASAP7_75t_L \flop[2]  (.CLK(clk),
    .QN(q2),
    .D(q0),
    .SE(scan_en),
    .SI(si2));
 INVx1_ASAP7_75t_R chain_inverter (.A(q2),
    .Y(si3));
 SDFHx1_ASAP7_75t_L \flop[3]  (.CLK(clk),
    .QN(q3),
    .D(q2),
    .SE(scan_en),
    .SI(si3));
 SDFHx1_ASAP7_75t_R \flop[4]  (.CLK(clk),
    .QN(scan_out[1]),
    .D(q3),
    .SE(scan_en),
    .SI(q3));
 SDFHx1_ASAP7_75t_L \flop[5]  (.CLK(gated_clk),
    .QN(q5),
    .D(q3),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \flop[6]  (.CLK(clk),
    .QN(scan_out[2]),
    .D(q3),
    .SE(scan_en),
    .SI(q5));
 SDFHx1_ASAP7_75t_L \flop[7]  (.CLK(gated_clk),
    .QN(q7),
    .D(q5),
    .SE(scan_en),
    .SI(scan_in[3]));
 BUFx2_ASAP7_75t_L output_buffer (.A(q7),
    .Y(\scan_out[3]_buffered ));
 assign scan_out[3] = \scan_out[3]_buffered ;
endmodule
