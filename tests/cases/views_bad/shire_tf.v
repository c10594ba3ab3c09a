// ====================================================================
// shire_tf.v
// Netlist with planted faults
// ====================================================================

// Faults: req_tag lacks its top bit, and the scan outputs are still
// tied low.

module shire_tf (tex_clk, rst_n, req_valid, req_ready, req_config, req_x, req_y, req_z, req_tag,
    res_valid, res_ready, res_value, res_tag, miss_valid, miss_ready, miss_addr,
    fill_valid, fill_ready, fill_data, scan_en, scan_in, scan_out);
  input tex_clk;
  input rst_n;
  input req_valid;
  output req_ready;
  input req_config;
  input [19:0] req_x;
  input [19:0] req_y;
  input [19:0] req_z;
  input [6:0] req_tag;
  output res_valid;
  input res_ready;
  output [15:0] res_value;
  output [7:0] res_tag;
  output miss_valid;
  input miss_ready;
  output [31:0] miss_addr;
  input fill_valid;
  output fill_ready;
  input [255:0] fill_data;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  SDFHx1_ASAP7_75t_L req_ready_reg (.CLK(tex_clk), .D(req_valid), .SE(scan_en), .SI(scan_in[0]), .QN(req_ready));
  TIELOx1_ASAP7_75t_R scan_tie_0 (.L(scan_out[0]));
  TIELOx1_ASAP7_75t_R scan_tie_1 (.L(scan_out[1]));
  TIELOx1_ASAP7_75t_R scan_tie_2 (.L(scan_out[2]));
  TIELOx1_ASAP7_75t_R scan_tie_3 (.L(scan_out[3]));
  TIELOx1_ASAP7_75t_R scan_tie_4 (.L(scan_out[4]));
  TIELOx1_ASAP7_75t_R scan_tie_5 (.L(scan_out[5]));
  TIELOx1_ASAP7_75t_R scan_tie_6 (.L(scan_out[6]));
  TIELOx1_ASAP7_75t_R scan_tie_7 (.L(scan_out[7]));
  TIELOx1_ASAP7_75t_R scan_tie_8 (.L(scan_out[8]));
  TIELOx1_ASAP7_75t_R scan_tie_9 (.L(scan_out[9]));
  TIELOx1_ASAP7_75t_R scan_tie_10 (.L(scan_out[10]));
  TIELOx1_ASAP7_75t_R scan_tie_11 (.L(scan_out[11]));
  TIELOx1_ASAP7_75t_R scan_tie_12 (.L(scan_out[12]));
  TIELOx1_ASAP7_75t_R scan_tie_13 (.L(scan_out[13]));
  TIELOx1_ASAP7_75t_R scan_tie_14 (.L(scan_out[14]));
  TIELOx1_ASAP7_75t_R scan_tie_15 (.L(scan_out[15]));
endmodule
