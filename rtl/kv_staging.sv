module kv_staging (
  input  logic         clk,
  input  logic         rst,
  input  logic         phase_odd,

  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,

  input  logic         read_valid,
  input  logic [7:0]   read_row,
  output logic [255:0] read_data,

  output logic [127:0] slot_complete
);

  assign read_data = '0;
  assign slot_complete = '0;

endmodule
