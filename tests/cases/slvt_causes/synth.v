// synth.v  slvt_causes case: synthesized netlist of layout.def
module rdoq (core_clk, in_a, scan_en, out_q);
 input core_clk;
 input in_a;
 input scan_en;
 output out_q;
 wire q_n;
 NAND2xp5_ASAP7_75t_R _000001_ (.A(in_a), .B(q_n), .Y(d));
 SDFHx1_ASAP7_75t_R \u_trellis.u_core.window[0]$_DFF_P_  (.CLK(core_clk), .D(d), .SE(scan_en), .SI(in_a), .QN(q_n));
endmodule
