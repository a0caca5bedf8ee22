module kv_rotator (
  input  logic [127:0] data,
  input  logic [2:0]   offset,
  input  logic [111:0] carry_in,
  output logic [127:0] beat,
  output logic [111:0] carry_out
);

  assign beat = '0;
  assign carry_out = '0;

endmodule
