module scan_pair (core_clk,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clock_a;
 wire clock_b;
 wire clock_c;
 wire gated;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire held;
 wire q6;

 BUFx4_ASAP7_75t_R clock_root (.A(core_clk),
    .Y(clock_a));
 BUFx4_ASAP7_75t_R clock_leaf0 (.A(clock_a),
    .Y(clock_b));
 BUFx4_ASAP7_75t_R clock_leaf1 (.A(clock_b),
    .Y(clock_c));
 ICGx1_ASAP7_75t_R gate (.CLK(clock_a),
    .ENA(1'b0),
    .SE(scan_en),
    .GCLK(gated));
 SDFHx1_ASAP7_75t_R chain0_0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q0));
 SDFHx1_ASAP7_75t_R chain0_1 (.CLK(clock_c),
    .D(q0),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));
 SDFHx1_ASAP7_75t_R chain0_2 (.CLK(gated),
    .D(q1),
    .SE(scan_en),
    .SI(q1),
    .QN(q2));
 INVx1_ASAP7_75t_R chain0_out (.A(q2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_0 (.CLK(clock_b),
    .D(q2),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(q3));
 BUFx2_ASAP7_75t_R hold1 (.A(q3),
    .Y(held));
 SDFHx1_ASAP7_75t_R chain1_1 (.CLK(core_clk),
    .D(1'b1),
    .SE(1'b0),
    .SI(held),
    .QN(q4));
 SDFHx1_ASAP7_75t_R chain1_2 (.CLK(clock_c),
    .D(q4),
    .SE(scan_en),
    .SI(q4),
    .QN(q5));
 assign scan_out[1] = q5;
endmodule
