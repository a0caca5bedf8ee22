module kv_drain #(
  parameter int CONTEXTS = 4,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    phase_odd,

  input  logic                    ctx_start_valid,
  input  logic [CONTEXT_BITS-1:0] ctx_start_ctx,
  input  logic [2:0]              ctx_start_offset,

  input  logic                    tile_valid,
  input  logic [CONTEXT_BITS-1:0] tile_ctx,
  input  logic                    tile_half,
  input  logic                    tile_zero,
  input  logic                    tile_last,
  input  logic                    tile_empty,
  output logic                    tile_done,

  output logic                    read_valid,
  output logic [7:0]              read_row,
  input  logic [255:0]            read_data,
  input  logic [127:0]            slot_complete,

  output logic [1:0]              beat_valid,
  output logic [255:0]            beat_data,
  output logic [1:0]              beat_last,
  output logic                    empty_valid,
  output logic [CONTEXT_BITS-1:0] beat_ctx,
  input  logic                    beat_taken
);

  assign tile_done = 1'b0;
  assign read_valid = 1'b0;
  assign read_row = '0;
  assign beat_valid = '0;
  assign beat_data = '0;
  assign beat_last = '0;
  assign empty_valid = 1'b0;
  assign beat_ctx = '0;

endmodule
