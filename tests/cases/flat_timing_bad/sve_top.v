// ============================================================================
// sve_top.v : divider and four slices, one phase delayed
// ============================================================================

// The Johnson counter gives the four phases. Eight buffers delay the third
// one, which moves slice 2 off its quarter period.
module sve_top (test_clk, data_in, data_out);
 input test_clk;
 input data_in;
 output data_out;

 wire state_a_n, state_b_n, state_a, state_b;
 wire [7:0] late;
 wire [3:0] chain;

 DFFHQNx1_ASAP7_75t_R divider_a (.CLK(test_clk), .D(state_b_n), .QN(state_a_n));
 DFFHQNx1_ASAP7_75t_R divider_b (.CLK(test_clk), .D(state_a), .QN(state_b_n));
 INVx2_ASAP7_75t_R phase_a (.A(state_a_n), .Y(state_a));
 INVx2_ASAP7_75t_R phase_b (.A(state_b_n), .Y(state_b));

 BUFx2_ASAP7_75t_R delay_0 (.A(state_a_n), .Y(late[0]));
 BUFx2_ASAP7_75t_R delay_1 (.A(late[0]), .Y(late[1]));
 BUFx2_ASAP7_75t_R delay_2 (.A(late[1]), .Y(late[2]));
 BUFx2_ASAP7_75t_R delay_3 (.A(late[2]), .Y(late[3]));
 BUFx2_ASAP7_75t_R delay_4 (.A(late[3]), .Y(late[4]));
 BUFx2_ASAP7_75t_R delay_5 (.A(late[4]), .Y(late[5]));
 BUFx2_ASAP7_75t_R delay_6 (.A(late[5]), .Y(late[6]));
 BUFx2_ASAP7_75t_R delay_7 (.A(late[6]), .Y(late[7]));

 sve_slice u_slice0 (.shift_clk(state_a), .data_in(data_in), .data_out(chain[0]));
 sve_slice u_slice1 (.shift_clk(state_b), .data_in(chain[0]), .data_out(chain[1]));
 sve_slice u_slice2 (.shift_clk(late[7]), .data_in(chain[1]), .data_out(chain[2]));
 sve_slice u_slice3 (.shift_clk(state_b_n), .data_in(chain[2]), .data_out(chain[3]));

 assign data_out = chain[3];

endmodule
