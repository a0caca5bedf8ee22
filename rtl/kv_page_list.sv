module kv_page_list #(
  parameter int CONTEXTS = 4,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    ctx_start_valid,
  input  logic [CONTEXT_BITS-1:0] ctx_start_ctx,
  input  logic [47:6]             ctx_start_page_list,
  input  logic [2:0]              ctx_start_page_code,
  input  logic [2:0]              ctx_start_offset,
  input  logic [22:0]             ctx_start_tiles,

  output logic                    pl_ar_req,
  output logic [47:0]             pl_ar_addr,
  input  logic                    pl_ar_grant,

  input  logic                    list_rvalid,
  input  logic [511:0]            list_rdata,
  input  logic [1:0]              list_rresp,

  output logic [CONTEXTS-1:0]     page_valid,
  output logic [CONTEXTS*44-1:0]  page_addr,
  input  logic [CONTEXTS-1:0]     page_pop,

  output logic                    list_error_valid,
  output logic [CONTEXT_BITS-1:0] list_error_ctx
);

  assign pl_ar_req = 1'b0;
  assign pl_ar_addr = '0;
  assign page_valid = '0;
  assign page_addr = '0;
  assign list_error_valid = 1'b0;
  assign list_error_ctx = '0;

endmodule
