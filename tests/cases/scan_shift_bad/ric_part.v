// Partition stand-in whose chain 2 hangs behind a clock gate with its test enable tied low
module ric_part (clk, rst_n, sp_in_valid, sp_in_data, sp_in_side, sp_out_valid, sp_out_data,
    ch_in_valid, ch_in_data, ch_out_valid, ch_out_data, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input sp_in_valid;
 input [47:0] sp_in_data;
 input [39:0] sp_in_side;
 output sp_out_valid;
 output [47:0] sp_out_data;
 input ch_in_valid;
 input [47:0] ch_in_data;
 output ch_out_valid;
 output [47:0] ch_out_data;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;
 wire gated_clk;
 wire tie_high;
 wire tie_low;

 sg13g2_tiehi u_tie_high (.L_HI(tie_high));
 sg13g2_tielo u_tie_low (.L_LO(tie_low));
 sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(tie_low), .SCE(tie_low), .GCLK(gated_clk));
 sg13g2_sdfrbpq_1 chain0_flop0 (.Q(chain0_q0), .CLK(clk), .RESET_B(tie_high), .SCD(scan_in[0]), .D(tie_low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_flop1 (.Q(chain0_q1), .CLK(clk), .RESET_B(tie_high), .SCD(chain0_q0), .D(tie_low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_flop2 (.Q(chain0_q2), .CLK(clk), .RESET_B(tie_high), .SCD(chain0_q1), .D(tie_low), .SCE(scan_en));
 sg13g2_buf_1 scan_out_buffer_0 (.A(chain0_q2), .X(scan_out[0]));
 sg13g2_sdfrbpq_1 chain1_flop0 (.Q(chain1_q0), .CLK(clk), .RESET_B(tie_high), .SCD(scan_in[1]), .D(tie_low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_flop1 (.Q(chain1_q1), .CLK(clk), .RESET_B(tie_high), .SCD(chain1_q0), .D(tie_low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_flop2 (.Q(chain1_q2), .CLK(clk), .RESET_B(tie_high), .SCD(chain1_q1), .D(tie_low), .SCE(scan_en));
 sg13g2_buf_1 scan_out_buffer_1 (.A(chain1_q2), .X(scan_out[1]));
 sg13g2_sdfrbpq_1 chain2_flop0 (.Q(chain2_q0), .CLK(gated_clk), .RESET_B(tie_high), .SCD(scan_in[2]), .D(tie_low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain2_flop1 (.Q(chain2_q1), .CLK(gated_clk), .RESET_B(tie_high), .SCD(chain2_q0), .D(tie_low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain2_flop2 (.Q(chain2_q2), .CLK(gated_clk), .RESET_B(tie_high), .SCD(chain2_q1), .D(tie_low), .SCE(scan_en));
 sg13g2_buf_1 scan_out_buffer_2 (.A(chain2_q2), .X(scan_out[2]));
 sg13g2_sdfrbpq_1 chain3_flop0 (.Q(chain3_q0), .CLK(clk), .RESET_B(tie_high), .SCD(scan_in[3]), .D(tie_low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain3_flop1 (.Q(chain3_q1), .CLK(clk), .RESET_B(tie_high), .SCD(chain3_q0), .D(tie_low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain3_flop2 (.Q(chain3_q2), .CLK(clk), .RESET_B(tie_high), .SCD(chain3_q1), .D(tie_low), .SCE(scan_en));
 sg13g2_buf_1 scan_out_buffer_3 (.A(chain3_q2), .X(scan_out[3]));
 assign sp_out_valid = 1'b0;
 assign sp_out_data = 48'd0;
 assign ch_out_valid = 1'b0;
 assign ch_out_data = 48'd0;
endmodule
