// ============================================================================
// sve_slice.v : two registers of a small slice for the flat timing case
// ============================================================================

module sve_slice (shift_clk, data_in, data_out);
 input shift_clk;
 input data_in;
 output data_out;

 wire first;

 DFFHQNx1_ASAP7_75t_R first_reg (.CLK(shift_clk), .D(data_in), .QN(first));
 DFFHQNx1_ASAP7_75t_R second_reg (.CLK(shift_clk), .D(first), .QN(data_out));

endmodule
