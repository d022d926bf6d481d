// Bad input for scripts/signoff/scan_inputs.py: scan_in[1] reaches the SI pin
// of its first flop and, through a buffer, the D pin of a flop of chain 0, so
// it carries a functional path while scan_en is 0. scan_in[0] is clean.
module scan_leak (core_clk,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire q2;
 wire leak;

 SDFHx1_ASAP7_75t_R chain0_0 (.CLK(core_clk),
    .D(leak),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q0));
 SDFHx1_ASAP7_75t_R chain0_1 (.CLK(core_clk),
    .D(q0),
    .SE(scan_en),
    .SI(q0),
    .QN(scan_out[0]));
 BUFx2_ASAP7_75t_R leak_buffer (.A(scan_in[1]),
    .Y(leak));
 SDFHx1_ASAP7_75t_R chain1_0 (.CLK(core_clk),
    .D(q1),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(q2));
 SDFHx1_ASAP7_75t_R chain1_1 (.CLK(core_clk),
    .D(q2),
    .SE(scan_en),
    .SI(q2),
    .QN(scan_out[1]));
endmodule
