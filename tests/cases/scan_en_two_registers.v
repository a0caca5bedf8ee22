// scan_en taken by the synchronizer and, past it, by a sequencer register as well
module kv_array (clk, scan_en, scan_out);
  input clk;
  input scan_en;
  output scan_out;
  wire stage1;
  wire state;

  DFFHQNx1_ASAP7_75t_L \u_clock_unit.u_scan_en_sync.stage1$_DFF_P_  (.CLK(clk), .D(scan_en), .QN(stage1));
  DFFHQNx1_ASAP7_75t_L \u_clock_unit.state[0]$_DFF_P_  (.CLK(clk), .D(scan_en), .QN(state));
  AND2x2_ASAP7_75t_L scan_out_gate (.A(state), .B(stage1), .Y(scan_out));
endmodule
