// ============================================================================
// scan_shift_bad.v : three chains, two of them broken
// ============================================================================

// Chain 0 shifts. In chain 1 the middle flop's scan enable is tied low, so it
// loads its data input. Chain 2 ends on a flop clocked by core_clk.
module scan_shift_bad (shift_clk, core_clk, test_mode, scan_en, scan_in, scan_out);
 input shift_clk;
 input core_clk;
 input test_mode;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire a0, a1, b0, b1, c0, c1;

 SDFHx1_ASAP7_75t_R a_0 (.CLK(shift_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_R a_1 (.CLK(shift_clk), .D(1'b0), .SE(scan_en), .SI(a0), .QN(a1));
 SDFHx1_ASAP7_75t_R a_2 (.CLK(shift_clk), .D(1'b0), .SE(scan_en), .SI(a1), .QN(scan_out[0]));

 SDFHx1_ASAP7_75t_R b_0 (.CLK(shift_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R b_1 (.CLK(shift_clk), .D(1'b0), .SE(1'b0), .SI(b0), .QN(b1));
 SDFHx1_ASAP7_75t_R b_2 (.CLK(shift_clk), .D(1'b0), .SE(scan_en), .SI(b1), .QN(scan_out[1]));

 SDFHx1_ASAP7_75t_R c_0 (.CLK(shift_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(c0));
 SDFHx1_ASAP7_75t_R c_1 (.CLK(shift_clk), .D(1'b0), .SE(scan_en), .SI(c0), .QN(c1));
 SDFHx1_ASAP7_75t_R c_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(c1), .QN(scan_out[2]));

endmodule
