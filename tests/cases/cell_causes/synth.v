// synth.v  cell_causes case: a netlist that is not the layout's synthesis
module rdoq (core_clk);
 input core_clk;
 NAND2x1_ASAP7_75t_R _000001_ (.A(core_clk), .B(core_clk));
 SDFHx1_ASAP7_75t_R \u_core.state[0]$_DFF_P_  (.CLK(core_clk));
endmodule
