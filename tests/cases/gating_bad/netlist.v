// ====================================================================
// netlist.v
// Gate netlist with most flops off the clock gates
// ====================================================================

module shire_tf (tex_clk, rst_n, scan_en, data_in, data_out);
 input tex_clk;
 input rst_n;
 input scan_en;
 input [3:0] data_in;
 output [3:0] data_out;

 wire gated_clock;
 wire buffered_clock;
 wire inverted_clock;
 wire restored_clock;
 wire logic_clock;
 wire open_clock;
 wire [3:0] held;

 // Gate and its buffered branch
 ICGx1_ASAP7_75t_L \u_request.unit_gate  (.CLK(tex_clk), .ENA(rst_n), .SE(scan_en), .GCLK(gated_clock));
 BUFx2_ASAP7_75t_L clock_buffer (.A(gated_clock), .Y(buffered_clock));
 INVx1_ASAP7_75t_L clock_inverter (.A(buffered_clock), .Y(inverted_clock));
 INVx1_ASAP7_75t_L clock_restore (.A(inverted_clock), .Y(restored_clock));

 // A gate held open is no clock gate either
 ICGx1_ASAP7_75t_L \u_result.open_gate  (.CLK(tex_clk), .ENA(1'b1), .SE(scan_en), .GCLK(open_clock));

 // A gate made of logic is no clock gate
 AND2x2_ASAP7_75t_L logic_gate (.A(tex_clk), .B(rst_n), .Y(logic_clock));

 SDFHx1_ASAP7_75t_L \u_request.held[0]$_DFF_P_  (.CLK(gated_clock), .D(data_in[0]), .SE(scan_en), .SI(scan_en), .QN(held[0]));
 SDFHx1_ASAP7_75t_L \u_request.held[1]$_DFF_P_  (.CLK(restored_clock), .D(data_in[1]), .SE(scan_en), .SI(scan_en), .QN(held[1]));
 SDFHx1_ASAP7_75t_L \u_result.held[0]$_DFF_P_  (.CLK(tex_clk), .D(held[0]), .SE(scan_en), .SI(scan_en), .QN(data_out[0]));
 SDFHx1_ASAP7_75t_L \u_result.held[1]$_DFF_P_  (.CLK(tex_clk), .D(held[1]), .SE(scan_en), .SI(scan_en), .QN(data_out[1]));
 SDFHx1_ASAP7_75t_L \u_result.held[2]$_DFF_P_  (.CLK(logic_clock), .D(data_in[2]), .SE(scan_en), .SI(scan_en), .QN(data_out[2]));
 SDFHx1_ASAP7_75t_L \u_result.held[3]$_DFF_P_  (.CLK(open_clock), .D(data_in[3]), .SE(scan_en), .SI(scan_en), .QN());
 DFFHQNx1_ASAP7_75t_L \u_stall.stall_copy[0]$_DFF_P_  (.CLK(tex_clk), .D(data_in[3]), .QN(data_out[3]));
endmodule
