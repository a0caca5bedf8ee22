module kv_out_packer #(
  parameter int CONTEXTS = 4,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    ctx_start_valid,
  input  logic [CONTEXT_BITS-1:0] ctx_start_ctx,
  input  logic [2:0]              ctx_start_page_code,

  input  logic [1:0]              beat_valid,
  input  logic [255:0]            beat_data,
  input  logic [1:0]              beat_last,
  input  logic                    empty_valid,
  input  logic [CONTEXT_BITS-1:0] beat_ctx,
  output logic                    beat_taken,

  input  logic [CONTEXTS-1:0]     page_valid,
  input  logic [CONTEXTS*44-1:0]  page_addr,
  output logic [CONTEXTS-1:0]     page_pop,

  output logic                    tx_valid,
  output logic [127:0]            tx_data,
  output logic [43:0]             tx_addr,
  output logic                    tx_last,
  input  logic                    tx_credit,
  output logic                    beat_sent,

  output logic                    finish_valid,
  output logic [CONTEXT_BITS-1:0] finish_ctx,
  output logic                    finish_beat
);

  assign beat_taken = 1'b0;
  assign page_pop = '0;
  assign tx_valid = 1'b0;
  assign tx_data = '0;
  assign tx_addr = '0;
  assign tx_last = 1'b0;
  assign beat_sent = 1'b0;
  assign finish_valid = 1'b0;
  assign finish_ctx = '0;
  assign finish_beat = 1'b0;

endmodule
