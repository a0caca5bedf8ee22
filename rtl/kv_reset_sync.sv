module kv_reset_sync #(
  parameter int ENGINES = 8,
  parameter int HOP_STAGES = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               lite_rst_n,
  input  logic               test_mode,
  output logic               core_rst,
  output logic               lite_rst,
  output logic [ENGINES-1:0] engine_rst_n
);

  logic core_sync;
  logic lite_sync;
  logic [ENGINES-1:0] engine_hop;

  // the pins are asynchronous
  kv_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_core (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (~rst_n),
    .sync_out (core_sync)
  );

  kv_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_lite (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (~lite_rst_n),
    .sync_out (lite_sync)
  );

  // test mode bypass
  assign core_rst = test_mode ? ~rst_n : core_sync;
  assign lite_rst = test_mode ? ~lite_rst_n : lite_sync;

  // engine reset hops, same depth as every other engine-facing signal
  kv_pipe #(
    .WIDTH  (ENGINES),
    .STAGES (HOP_STAGES)
  ) u_engine_hop (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  ({ENGINES{core_sync}}),
    .data_out (engine_hop)
  );

  // the bypass sits after the hops, because a hop flop shifts scan data
  assign engine_rst_n = test_mode ? {ENGINES{rst_n}} : ~engine_hop;

endmodule
