module kv_tx_slice #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 port_clear,
  input  logic                 scan_enable,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [128*LANES-1:0] in_data,
  input  logic [LANES-1:0]     in_lane_valid,
  input  logic [LANES-1:0]     in_lane_last,
  input  logic [44*LANES-1:0]  in_lane_addr,
  output logic [LANES-1:0]     lane_done,

  output logic                 tx_valid,
  input  logic                 tx_ready,
  output logic [128*LANES-1:0] tx_data,
  output logic [LANES-1:0]     tx_lane_valid,
  output logic [LANES-1:0]     tx_lane_last,
  output logic [44*LANES-1:0]  tx_lane_addr
);

  localparam int WORD_WIDTH = 173 * LANES;

  logic                  skid_valid;
  logic [WORD_WIDTH-1:0] skid;
  logic [LANES-1:0]      skid_lane_valid;
  logic                  clk_skid;
  logic                  accept;
  logic                  load;
  logic                  taken;
  logic [WORD_WIDTH-1:0] word_in;
  logic [WORD_WIDTH-1:0] word;
  logic [WORD_WIDTH-1:0] word_next;
  logic                  clk_word;

  assign in_ready = ~skid_valid;
  assign accept = in_valid & ~skid_valid;
  assign load = ~tx_valid | tx_ready;
  assign taken = tx_valid & tx_ready;
  assign word_in = {in_lane_last, in_lane_addr, in_data};

  // handshake and lane valids, cleared straight from the reset pin
  always_ff @(posedge clk) begin
    if (port_clear) begin
      tx_valid <= 1'b0;
      tx_lane_valid <= '0;
      skid_valid <= 1'b0;
    end else begin
      if (load && skid_valid) begin
        tx_valid <= 1'b1;
        tx_lane_valid <= skid_lane_valid;
      end else if (load) begin
        tx_valid <= accept;
        tx_lane_valid <= in_lane_valid;
      end
      if (skid_valid) begin
        skid_valid <= ~tx_ready;
      end else begin
        skid_valid <= accept & ~load;
      end
    end
  end

  // a completion may leave only after its last beat is taken at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_done <= '0;
    end else begin
      lane_done <= taken ? (tx_lane_valid & tx_lane_last) : '0;
    end
  end

  // skid word, loaded on every offered word while it is free, so tx_ready never reaches its gate
  kv_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clk   (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    skid <= word_in;
    skid_lane_valid <= in_lane_valid;
  end

  // output word at the pins
  kv_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (accept | skid_valid),
    .test_enable (scan_enable),
    .gated_clk   (clk_word)
  );

  // tx_ready reaches only the load enable, never the data select
  assign word_next = skid_valid ? skid : word_in;

  always_ff @(posedge clk_word) begin
    if (load) begin
      word <= word_next;
    end
  end

  // Each lane's word leaves through an AND with its valid, so that a lane without a beat shows zeros from the
  // first edge of a reset. Clearing the word itself would take the reset pin to 1,400 flops at the far edge.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign tx_data[128*l +: 128] = word[128*l +: 128] & {128{tx_lane_valid[l]}};
    assign tx_lane_addr[44*l +: 44] = word[128*LANES + 44*l +: 44] & {44{tx_lane_valid[l]}};
    assign tx_lane_last[l] = word[172*LANES + l] & tx_lane_valid[l];
  end

endmodule
