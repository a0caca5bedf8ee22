module kv_completion #(
  parameter int CONTEXTS = 4,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    ctx_start_valid,
  input  logic [CONTEXT_BITS-1:0] ctx_start_ctx,
  input  logic [15:0]             ctx_start_seq,
  input  logic [7:0]              ctx_start_tag,

  input  logic                    tile_valid,
  input  logic [CONTEXT_BITS-1:0] tile_ctx,
  input  logic                    tile_zero,

  input  logic                    read_error_beat,
  input  logic [CONTEXT_BITS-1:0] read_error_ctx,
  input  logic                    list_error_valid,
  input  logic [CONTEXT_BITS-1:0] list_error_ctx,

  input  logic                    finish_valid,
  input  logic [CONTEXT_BITS-1:0] finish_ctx,
  input  logic                    finish_beat,
  input  logic                    tx_done,

  output logic                    cpl_valid,
  output logic [31:0]             cpl_data,
  input  logic                    cpl_credit,

  output logic                    ctx_done_valid,
  output logic [CONTEXT_BITS-1:0] ctx_done_ctx
);

  assign cpl_valid = 1'b0;
  assign cpl_data = '0;
  assign ctx_done_valid = 1'b0;
  assign ctx_done_ctx = '0;

endmodule
