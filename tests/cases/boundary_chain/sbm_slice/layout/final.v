module sbm_slice (clk, scan_en, test_mode, req_valid, res_valid);
  input clk;
  input scan_en;
  input test_mode;
  input req_valid;
  output res_valid;
  wire request_q;
  DFFHQNx1_ASAP7_75t_L request (.CLK(clk), .D(req_valid), .QN(request_q));
  INVx1_ASAP7_75t_L result (.A(request_q), .Y(res_valid));
endmodule
