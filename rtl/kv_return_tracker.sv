module kv_return_tracker #(
  parameter int CONTEXTS = 4,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    phase_odd,

  input  logic                    r_valid,
  input  logic [3:0]              r_id,
  input  logic [511:0]            r_data,
  input  logic [1:0]              r_resp,
  input  logic                    r_last,
  output logic                    r_credit,

  input  logic                    iss_valid,
  input  logic [3:0]              iss_id,
  input  logic [6:0]              iss_slot,
  input  logic [CONTEXT_BITS-1:0] iss_ctx,
  output logic                    id_free_valid,
  output logic [3:0]              id_free_id,

  output logic                    walk_rvalid,
  output logic [511:0]            walk_rdata,
  output logic [1:0]              walk_rresp,
  output logic                    list_rvalid,
  output logic [511:0]            list_rdata,
  output logic [1:0]              list_rresp,

  output logic                    write_valid,
  output logic [7:0]              write_row,
  output logic [255:0]            write_data,

  output logic                    read_error_beat,
  output logic [CONTEXT_BITS-1:0] read_error_ctx
);

  assign r_credit = 1'b0;
  assign id_free_valid = 1'b0;
  assign id_free_id = '0;
  assign walk_rvalid = 1'b0;
  assign walk_rdata = r_data;
  assign walk_rresp = r_resp;
  assign list_rvalid = 1'b0;
  assign list_rdata = r_data;
  assign list_rresp = r_resp;
  assign write_valid = 1'b0;
  assign write_row = '0;
  assign write_data = '0;
  assign read_error_beat = 1'b0;
  assign read_error_ctx = '0;

endmodule
